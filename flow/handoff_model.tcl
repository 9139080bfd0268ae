# Timing model of the block at one corner, in functional mode
source $::env(FLOW_DIR)/handoff_load.tcl
handoff_load $::env(HANDOFF_CORNER) $::env(HANDOFF_SPEF)

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(HANDOFF_CORNER) \
  -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_RAW_LIB)
