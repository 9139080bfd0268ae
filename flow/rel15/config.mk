# ORFS settings of release 1.5 (FLOW_VARIANT=rel15): those of 1.3, with the
# threshold-voltage recovery of 1.4 (Plan, Release 1.5)
include $(dir $(lastword $(MAKEFILE_LIST)))../rel13/config.mk

export REL14_DIR = $(FLOW_DIR)/rel14
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/rel15/synth/ackee_dir.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Global route
# Cells of a barred size keep their threshold voltage in the recovery, as in 1.4.
export POST_GLOBAL_ROUTE_TCL = $(REL14_DIR)/grt_post.tcl

# Clock tree
# 1.3's, with its root buffer: on the 1.5 netlist the tree's mean insertion at
# the registers is 3.6 ps under 1.2's at SS with 1.3's BUFx6f and 20.3 ps
# under it without (the 1.5 clock check), and sign-off read a clock latency of
# 320.9 ps, 1.3 ps under its goal. A BUFx3 of the low threshold voltage drives
# the root net 5.0 ps slower at SS on that layout (48 ps of slew at the tree's
# first buffer), between the two bars.
export CLOCK_ROOT_BUFFER = BUFx3_ASAP7_75t_L
