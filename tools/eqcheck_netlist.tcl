# Writes the netlist for the equivalence check from a placed database (laypnr).
# The scan outputs have no counterpart in the RTL's reference, and taps and
# fill have no function, so both are left out.
# Usage: DATABASE=3_place.odb NETLIST=placed.v laypnr -exit tools/eqcheck_netlist.tcl

set database $::env(DATABASE)
set netlist $::env(NETLIST)
read_db $database
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] \
        || [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
