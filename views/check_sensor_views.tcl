# Checks the thermal sensor's views in OpenROAD, one corner a session as
# sign-off times them, and exits 1 on any failure. From the project root:
#   for corner in SS TT FF; do
#     CORNER=$corner openroad -no_init -exit views/check_sensor_views.tcl
#   done
# SENSOR_VIEWS names another folder of views, SENSOR_CHECK_OUT the work folder.

set corner $::env(CORNER)
set views views
if {[info exists ::env(SENSOR_VIEWS)]} {
  set views $::env(SENSOR_VIEWS)
}
set out_dir build/sensor_views/$corner
if {[info exists ::env(SENSOR_CHECK_OUT)]} {
  set out_dir $::env(SENSOR_CHECK_OUT)
}
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc expect {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc near {value target} {
  return [expr {abs($value - $target) < 0.5}]
}

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/thermal_sensor.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $views/thermal_sensor_$corner.lib
read_verilog tests/cases/sensor_probe.v
link_design sensor_probe

# Pins: the LEF's signal pins with the same directions in the Liberty view and the model
set master [[ord::get_db] findMaster thermal_sensor]
set model_ports {}
set model [read [open $views/thermal_sensor.v]]
foreach {match direction name} [regexp -all -inline {(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)} $model] {
  dict set model_ports $name $direction
}
set lef_pins {}
set checked {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    expect {[llength [[lindex [$term getMPins] 0] getGeometry]] > 0} "supply pin $name has shapes"
    continue
  }
  set direction [string tolower [$term getIoType]]
  lappend lef_pins $name
  set port [get_lib_pins -quiet thermal_sensor_$corner/thermal_sensor/$name]
  expect {[llength $port] == 1 && [get_property $port direction] eq $direction} "$corner Liberty has $name as $direction"
  regsub {\[\d+\]$} $name {} base
  if {$base ni $checked} {
    lappend checked $base
    expect {[dict exists $model_ports $base] && [dict get $model_ports $base] eq $direction} "model has $base as $direction"
  }
}
expect {[llength $lef_pins] == 18} "LEF has 18 signal pins"

# Clock arcs and constraints
# Setup sees the latest output change (3.5 ns and more) and hold the earliest
# (0 ns). sel needs 2 ns of setup and 200 ps of hold.
create_clock -name clk_reg -period 10000 [get_ports clk]
foreach {delay low high} {max 3500 3600 min 0 0} {
  set path [lindex [find_timing_paths -through [get_pins u_sensor/code[0]] -path_delay $delay] 0]
  set arrival [get_property [lindex [get_property $path points] 0] arrival]
  expect {$arrival >= $low - 0.5 && $arrival <= $high + 0.5} "$corner $delay clk to code\[0\]: [format %.1f $arrival] ps"
}
foreach {delay required} {max 8000 min 200} {
  set path [lindex [find_timing_paths -to [get_pins u_sensor/sel[0]] -path_delay $delay] 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  set found [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
  expect {[near $found $required]} "$corner $delay required time at sel\[0\]: [format %.1f $found] ps"
}

# Pin access
# The sensor is placed on the 0.048 um grid, the flops to its north, and the
# probe is routed. Every signal pin must be reached with no violation left.
initialize_floorplan -die_area {0 0 60 60} -core_area {0 0 60 60} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sensor [$block findInst u_sensor]
$sensor setOrigin [expr {round(15.024 * $dbu)}] [expr {round(15.024 * $dbu)}]
$sensor setPlacementStatus FIRM
set x 10.0
foreach inst [$block getInsts] {
  if {$inst eq $sensor} {
    continue
  }
  $inst setOrigin [expr {round($x * $dbu)}] [expr {round(48.0 * $dbu)}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + 2.0}]
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement
set_routing_layers -signal M2-M7
global_route
detailed_route -droute_end_iter 10 -output_drc $out_dir/drc.rpt -verbose 0

set violations 0
if {[file exists $out_dir/drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $out_dir/drc.rpt]]]]
}
expect {$violations == 0} "routed probe has $violations violations"
foreach name $lef_pins {
  set iterm [$sensor findITerm $name]
  set net [$iterm getNet]
  expect {[llength [$iterm getAccessPoints]] > 0 && $net ne "NULL" && [$net getWire] ne "NULL"} "pin $name has an access point and is routed"
}

puts "sensor views, $corner: $failures failures"
exit [expr {$failures > 0}]
