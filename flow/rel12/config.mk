# ORFS settings of release 1.2 over those of 1.0
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export REL12_DIR = $(FLOW_DIR)/rel12
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/eco/synth/ackee_dir.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Clock tree
export POST_CTS_TCL = $(REL12_DIR)/cts_post.tcl
export SRAM_CLOCK_OFFSET_PS = 25
export SRAM_CLOCK_LEVELS = 2
export SCAN_ORDER_UM_PER_PS = 8
export SCAN_ORDER_END_BAND_PS = 4
export PORT_CLOCKS_BAND_PS = 8
export PORT_CLOCKS_LEVELS = 3
export PORT_CLOCKS_MAX_SLEW_PS = 45
export PORT_CLOCKS_ROUNDS = 40
export CTS_HOLD_SLACK_MARGIN = 10

# Global route, repaired in the variant's hook
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(REL12_DIR)/grt_post.tcl
export HOLD_SLACK_MARGIN = 10

# The kit's delay cells are barred with every *xp* cell. Hold repair alone
# may use them, since they give the most delay for their area.
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
