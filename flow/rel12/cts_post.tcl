# Constraints on the built tree, early macro clocks, scan order, then timing
# repair (release 1.2)
# As flow/cts_post.tcl for 1.0, except where the recovery plan changes it
# (Plan, Timing closure): the scan enable's hold budget counts from the mean
# clock arrival, as every other port's does; the SRAMs' and register files'
# clock pins move to earlier taps of the tree (sram_clock.tcl); the port
# registers' leaves are brought near the mean arrival (port_clocks.tcl); the
# chains are ordered on the clock leaves (scan_order.tcl); setup and hold are
# repaired in calls of their own, and only hold repair may use the delay
# cells.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# The layout leaves scan_en free, so that the scan-shift paths from each
# flop's output to the next flop's scan input get hold repair. Sign-off holds
# it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
# The enable switches between shift and capture with the clock stopped, so a
# budget of one core period from the clock is ample and keeps its buffer tree
# timed. Both its budgets count from the mean clock arrival, as every other
# port's do. 1.0 counted them from the clock's edge at the port, a full
# insertion delay before any register, which hold repair paid for on the
# enable's tree; a reference pin on the early budget alone is not taken
# while the late one has none.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# Scan ports
# Mission mode gives them no hold relation, but shifting does: the tester's
# edge may come as early as the mean clock arrival (the shift-mode
# constraints). Hold on the ports is repaired against that here.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set register_scan_input [get_ports {scan_in[16]}]
set register_scan_output [get_ports {scan_out[16]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_scan_outputs
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 $register_scan_input
set_output_delay {*}[at_mean_arrival clk_reg] -min 0 $register_scan_output

source $::env(FLOW_DIR)/checks.tcl
if {[catch {stop_on_unconstrained_endpoints cts} message]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_cts-failed.odb
  orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts-failed.sdc
  error $message
}

source $::env(REL12_DIR)/sram_clock.tcl
source $::env(REL12_DIR)/port_clocks.tcl
source $::env(REL12_DIR)/scan_order.tcl
source $::env(REL12_DIR)/hold_classes.tcl
estimate_parasitics -placement
hold_classes "clock tree, before repair" $::env(CTS_HOLD_SLACK_MARGIN)

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
unset_dont_use $::env(HOLD_REPAIR_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
hold_classes "clock tree, after repair" $::env(CTS_HOLD_SLACK_MARGIN)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
