# Sensor interface timing at one corner, read by OpenSTA from a sign-off run

if {[catch {

foreach library $::env(SENSOR_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(SENSOR_NETLIST)
link_design $::env(SENSOR_DESIGN)
read_spef $::env(SENSOR_SPEF)

# The port budgets in the SDC count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SENSOR_SDC)
set_propagated_clock [all_clocks]

set sensor $::env(SENSOR_INSTANCE)
set rows [open $::env(SENSOR_ROWS) w]
puts $rows [join {corner pin check far_end arrival_ps required_ps slack_ps} \t]

# Worst path at a sensor pin, as one row
proc row {rows pin direction check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set found [find_timing_paths $direction [get_pins $pin] -path_delay $side]
  if {[llength $found] != 1} {
    error "$pin: [llength $found] $check paths"
  }
  set end [lindex $found 0]
  if {[$end is_unconstrained] || ![$end is_check]} {
    error "$pin: the $check path ends in no timing check"
  }
  if {$direction eq "-from"} {
    set far [get_full_name [get_property $end endpoint]]
  } else {
    set far [get_full_name [get_property $end startpoint]]
  }
  set values [lmap time [list [$end data_arrival_time] [$end data_required_time] [$end slack]] {
    format %.3f [expr {$time * 1e12}]
  }]
  puts $rows [join [list $::env(SENSOR_CORNER) [lindex [split $pin /] end] $check $far {*}$values] \t]
}

# Outputs into their capture registers
set outputs {valid}
for {set bit 11} {$bit >= 0} {incr bit -1} {
  lappend outputs "code\[$bit\]"
}
foreach pin $outputs {
  foreach check {setup hold} {
    row $rows $sensor/$pin -from $check
  }
}

# Channel select into the sensor
for {set bit 3} {$bit >= 0} {incr bit -1} {
  foreach check {setup hold} {
    row $rows "$sensor/sel\[$bit\]" -to $check
  }
}
close $rows

} error]} {
  puts "Error: $error"
  exit 1
}
