# ORFS settings of release 1.5 (FLOW_VARIANT=rel15): those of 1.3, with the
# threshold-voltage recovery of 1.4 and without 1.3's root buffer (Plan,
# Release 1.5)
include $(dir $(lastword $(MAKEFILE_LIST)))../rel13/config.mk

export REL14_DIR = $(FLOW_DIR)/rel14
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/rel15/synth/ackee_dir.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Global route
# Cells of a barred size keep their threshold voltage in the recovery, as in 1.4.
export POST_GLOBAL_ROUTE_TCL = $(REL14_DIR)/grt_post.tcl

# Clock tree
# The 1.5 netlist's tree reaches the registers 16.9 ps later than 1.2's at SS
# with 1.3's root buffer and 2.2 ps earlier without it, so the buffer is left
# out, as in 1.4.
export POST_CTS_TCL = $(REL14_DIR)/cts_post.tcl
