# ORFS settings of release 1.4 (FLOW_VARIANT=rel14): those of 1.3, and where
# the 1.4 plan changes them (Plan, Release 1.4)
include $(dir $(lastword $(MAKEFILE_LIST)))../rel13/config.mk

export REL14_DIR = $(FLOW_DIR)/rel14
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/rel14/synth/ackee_dir.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Global route
# Cells of a barred size (DONT_USE_CELLS) keep their threshold voltage in the
# recovery, because a master that repair may not pick must not come in by a
# step of threshold voltage either.
export POST_GLOBAL_ROUTE_TCL = $(REL14_DIR)/grt_post.tcl

# Clock tree
# The 1.4 tree reaches the registers about 35 ps later than 1.3's at SS, so
# the root buffer that 1.3 added to come up to 1.2's insertion is left out
# (Plan, Release 1.4).
export POST_CTS_TCL = $(REL14_DIR)/cts_post.tcl

