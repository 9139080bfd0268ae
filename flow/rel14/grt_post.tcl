# Repair after global route, then threshold-voltage recovery (release 1.4)
source $::env(REL12_DIR)/grt_post.tcl
source $::env(REL14_DIR)/vt_recovery.tcl

repair_timing_helper -setup
unset_dont_use $::env(HOLD_REPAIR_CELLS)
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
hold_classes "global route, after threshold recovery" $::env(HOLD_SLACK_MARGIN)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
