# Release 1.5 (FLOW_VARIANT=rel15): the 1.3 flow on the 1.5 RTL (Plan, Release 1.5)
export CLK_PERIOD_PS := 832
FUNC_SDC := constraints/rel13/ackee_dir_func.sdc
FLOW_CONFIG := flow/rel15/config.mk
FLOW_NETLIST := build/rel15/synth/$(DESIGN_NAME).v
FLOW_RTL := $(addprefix build/rel15/src/,$(RTL_SOURCES))
FLOW_STAGES_DIR := build/rel15/synth/stages
FLOW_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)-rel15.toml
EQUIVALENCE_DIR := $(FLOW_BUILD)/equivalence-rel15
FLOW_HOLD_REPAIR_ARGS := $(PNR_HOLD_MISSED_ONLY)
variant_stage_2_1_floorplan := flow/rel12/config.mk flow/rel13/config.mk flow/rel15/config.mk flow/rel15/variant.mk
variant_stage_4_1_cts := flow/rel13/cts_post.tcl flow/rel13/root_delay.tcl flow/rel12/cts_post.tcl flow/rel12/sram_clock.tcl \
  flow/rel12/port_clocks.tcl flow/rel12/port_clocks_procs.tcl flow/rel12/scan_order.tcl flow/rel12/hold_classes.tcl
variant_stage_5_1_grt := flow/rel12/grt_post.tcl flow/rel14/grt_post.tcl flow/rel14/vt_recovery.tcl
variant_stage_5_4_eco := flow/rel13/port_clocks_eco.tcl flow/rel12/port_clocks_procs.tcl
