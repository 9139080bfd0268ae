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

# Clock tree
# At 832 ps the tree builder picks the SLVT buffer family and a sharper slew
# at the registers on its own, which made the tree 109 ps faster than 1.2's
# and 35% more power. The top is balanced to 1.2's tree, so it keeps 1.2's
# RVT buffers, and a slew of 55 ps at the registers at SS (1.2: up to 46 ps)
# halves the buffers for the power budget.
export CTS_ARGS = -max_skew 40 -repair_clock_nets -max_slew 55 \
  -buf_list {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R \
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R \
  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
export POST_CTS_TCL = $(REL13_DIR)/cts_post.tcl
export CLOCK_ROOT_BUFFER = BUFx6f_ASAP7_75t_R

# Global route: repair as in 1.2, then cells with slack to spare go back to
# higher threshold voltages (vt_recovery.tcl)
export POST_GLOBAL_ROUTE_TCL = $(REL13_DIR)/grt_post.tcl
export VT_RECOVERY_FLOORS_PS = 150 100 70 50 40 30
export VT_RECOVERY_GUARD_PS = 6

# Post-route ECO: the routed layout is extracted as sign-off extracts it, so
# the stage reads setup as sign-off does, and the repair keeps 2 ps in hand
# for the routing that follows it (1.3 layout with floors down to 22 ps:
# -0.02 ps after two rounds with no margin).
export ECO_EXTRACTION = openroad
export ECO_SETUP_SLACK_MARGIN = 2
export ECO_MAX_ROUNDS = 3

# Port registers' leaves moved toward the mean arrival on the extracted
# layout, ahead of the ECO's repair, by a step of threshold voltage or of
# buffer size from the leaf up to two levels (port_clocks_eco.tcl). The tree
# stage's 8 ps band at estimated wires read 19.0 ps at sign-off.
export ECO_PRE_REPAIR_TCL = $(REL13_DIR)/port_clocks_eco.tcl
export ECO_PORT_CLOCKS_STEPS = size
export ECO_PORT_CLOCKS_BAND_PS = 10
export ECO_PORT_CLOCKS_LEVELS = 3
export ECO_PORT_CLOCKS_MAX_SLEW_PS = 60
export ECO_PORT_CLOCKS_ROUNDS = 40
