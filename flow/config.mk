# ORFS settings for ackee_dir on asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME = ackee_dir
export PLATFORM = asap7

# Design inputs
# The netlist and its copy of the SDC are put in place by flow/flow.mk.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/synth/ackee_dir.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ackee_dir_func.sdc
export SENSOR_VIEWS = $(PROJECT_ROOT)/views

# Cells
# RVT comes first, so flops, clock buffers, taps and fill are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(SENSOR_VIEWS)/thermal_sensor.lef
export GDS_ALLOW_EMPTY = fake.*|thermal_sensor

# Corners
# Both corners carry the macros. The SRAMs have one typical view, which the
# SDC derates by 10%.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(SENSOR_VIEWS)/thermal_sensor_SS.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(SENSOR_VIEWS)/thermal_sensor_FF.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LIBS = $(SENSOR_VIEWS)/thermal_sensor_SS.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# Floorplan
# The outline is frozen with the RTL: 52% of the frozen netlist's 35,302.5 um2
# in a core twice as tall as wide, on the row and site grid (Plan, RTL freeze
# and outline). The bottom and top margins are twice the side ones, so the
# die keeps the core's 2:1.
export DIE_AREA = 0 0 186.401 372.802
export CORE_AREA = 1.080 2.160 185.274 370.440
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_SYNTH_TCL = $(FLOW_DIR)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# Routing layers
# Signals stay on M2 to M7 (M1 only inside cells); M8 and M9 carry power.
# The reserved M7 tracks are left out of the track pattern (MAKE_TRACKS, on
# the command line in flow.mk) and blocked before detailed routing.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/reserve_m7.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/check_placed.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/write_placed_def.tcl

# Clock tree
# The SDC is read again once the tree exists (cts_post.tcl), and timing is
# repaired there against the real latencies.
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export CTS_ARGS = -max_skew 40 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# Repair
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

# Post-route ECO
# Each mode is timed at each corner on extracted wires, with the cut
# resistances that sign-off's extraction sets. A missed target is repaired,
# legalized and routed incrementally (eco.tcl). Slacks are in ps.
export ECO_MODES = func $(PROJECT_ROOT)/constraints/ackee_dir_func.sdc \
                   shift $(PROJECT_ROOT)/constraints/ackee_dir_shift.sdc
export ECO_CUT_RESISTANCE = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
# The stage read hold up to 3.6 ps better than sign-off and setup 0.5 to
# 12.7 ps worse, on two layouts (run record on the ECO stage's correlation
# with sign-off, Targets). A hold target of 5 ps keeps sign-off's hold
# positive, and setup needs no margin.
export ECO_SETUP_SLACK_MARGIN = 0
export ECO_HOLD_SLACK_MARGIN = 5
export ECO_SLEW_MARGIN = 0
export ECO_CAP_MARGIN = 0
export ECO_MAX_ROUNDS = 2
