# Abstract and full netlist of the final database
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# The final database still holds the blockages over the reserved M7 tracks
# and over the sensor. Only metal should mark a layer as used in the
# abstract, so they go first.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getType] eq "ROUTING"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# Netlist with taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(HANDOFF_PHYSICAL_NETLIST)

# Physical cells by master, for the manifest
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    dict incr counts $master
  }
}
set stream [open $::env(HANDOFF_PHYSICAL_COUNTS) w]
foreach master [lsort [dict keys $counts]] {
  puts $stream "$master [dict get $counts $master]"
}
close $stream
