# Netlist of a placed or routed database for the scan shift simulation
# Usage: DATABASE=6_final.odb NETLIST=out.v <OpenROAD> -exit write_netlist.tcl

read_db $::env(DATABASE)

# Taps, fill and decaps have no function and no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
