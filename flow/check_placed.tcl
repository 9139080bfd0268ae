# After placement and its repair: every endpoint timed, the scan chains among them
source $::env(FLOW_DIR)/checks.tcl
stop_on_unconstrained_endpoints placement
