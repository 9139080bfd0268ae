# Figures of the placed design: timing at both corners, area and a global
# route for congestion. The database is read, not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) placed_summary.rpt]
set stream [open $report w]
set slow_setup [worst_slack -max -corner slow]
set slow_tns [total_negative_slack -max -corner slow]
set fast_hold [worst_slack -min -corner fast]
puts $stream [format "setup_wns_ps %.1f" [expr {min(0.0, $slow_setup)}]]
puts $stream [format "setup_worst_slack_ps %.1f" $slow_setup]
puts $stream [format "setup_tns_ps %.1f" $slow_tns]
puts $stream [format "hold_worst_slack_ps %.1f" $fast_hold]

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
puts $stream "cells $cells"
puts $stream [format "cell_area_um2 %.1f" $cell_area]
puts $stream [format "macro_area_um2 %.1f" $macro_area]
puts $stream [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $stream

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > [file join $::env(REPORTS_DIR) placed_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 \
  > [file join $::env(REPORTS_DIR) placed_hold.rpt]

# Congestion
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file [file join $::env(REPORTS_DIR) placed_congestion.rpt]
