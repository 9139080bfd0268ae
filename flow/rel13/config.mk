# ORFS settings of release 1.3 (FLOW_VARIANT=rel13): those of 1.2, and where
# the speed-grade plan changes them (Plan, Release 1.3)
include $(dir $(lastword $(MAKEFILE_LIST)))../rel12/config.mk

export REL13_DIR = $(FLOW_DIR)/rel13
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/rel13/synth/ackee_dir.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Constraints at the 832 ps clock
export CLK_PERIOD_PS = 832
export SDC_FILE = $(PROJECT_ROOT)/constraints/rel13/ackee_dir_func.sdc
export ECO_MODES = func $(SDC_FILE) \
                   shift $(PROJECT_ROOT)/constraints/ackee_dir_shift.sdc
