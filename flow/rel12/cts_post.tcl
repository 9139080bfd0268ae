# After the clock tree (release 1.2)
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# scan_en is left free so that the shift paths get hold repair. Sign-off
# holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
# A whole period from the mean arrival is ample, since the enable switches
# with the clock stopped. Both budgets name the reference pin, because the
# timer ignores one given on the early budget alone.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# Scan ports
# In shift mode the tester's edge may come as early as the mean arrival, so
# their hold is repaired against it.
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
