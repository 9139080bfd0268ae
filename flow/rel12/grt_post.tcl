# Repair after global route (release 1.2)
# This replaces the flow's own repair (SKIP_INCREMENTAL_REPAIR), in its order.
source $::env(REL12_DIR)/hold_classes.tcl

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
hold_classes "global route, before repair" $::env(HOLD_SLACK_MARGIN)
repair_timing_helper -setup
unset_dont_use $::env(HOLD_REPAIR_CELLS)
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
hold_classes "global route, after repair" $::env(HOLD_SLACK_MARGIN)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
