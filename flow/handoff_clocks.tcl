# Clock arrivals that a mode's port budgets count from, at one corner
source $::env(FLOW_DIR)/handoff_load.tcl
handoff_load $::env(HANDOFF_CORNER) $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Each budget counts from the register that at_mean_arrival names, early for
# one side of the check and late for the other, so both are written.
set stream [open $::env(HANDOFF_CLOCKS) w]
foreach clock [lsort [lmap each [all_clocks] {get_name $each}]] {
  set reference [lindex [at_mean_arrival $clock] 3]
  if {$reference eq ""} {
    error "$clock has no reference register: no clock tree?"
  }
  with_output_to_variable text {report_arrival -digits 3 $reference}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $reference]"
  }
  puts $stream "$clock $early $late [get_full_name $reference]"
}
close $stream
