# Constraints as written: every object that the SDC names must exist, and
# every endpoint must be timed.

source $::env(FLOW_DIR)/checks.tcl

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename ::$query ::strict_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::strict_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::sdc_unmatched "QUERY $args"
    }
    return $found
  }]
}

set ::sdc_unmatched {}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

foreach query $queries {
  rename ::$query {}
  rename ::strict_$query ::$query
}

if {[llength $::sdc_unmatched] > 0} {
  foreach query $::sdc_unmatched {
    puts "  matches nothing: $query"
  }
  error "SDC: [llength $::sdc_unmatched] constraints match nothing"
}
puts "SDC: every constraint matches"

stop_on_unconstrained_endpoints synthesis
