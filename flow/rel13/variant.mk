# Release 1.3: the 1.2 GHz speed grade of the 1.1 function, read by
# flow/flow.mk when FLOW_VARIANT=rel13. It is the 1.2 flow on a netlist
# synthesized for the 832 ps clock (make rel13-synth), and differs from it
# where the speed-grade plan says (Plan, Release 1.3).
export CLK_PERIOD_PS := 832
FUNC_SDC := constraints/rel13/ackee_dir_func.sdc
FLOW_CONFIG := flow/rel13/config.mk
FLOW_NETLIST := build/rel13/synth/$(DESIGN_NAME).v
FLOW_RTL := $(addprefix build/eco/src/,$(RTL_SOURCES))
FLOW_STAGES_DIR := build/rel13/synth/stages
FLOW_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)-rel13.toml
EQUIVALENCE_DIR := $(FLOW_BUILD)/equivalence-rel13
FLOW_HOLD_REPAIR_ARGS := $(PNR_HOLD_MISSED_ONLY)
variant_stage_2_1_floorplan := flow/rel12/config.mk flow/rel12/variant.mk flow/rel13/config.mk flow/rel13/variant.mk
variant_stage_4_1_cts := flow/rel13/cts_post.tcl flow/rel13/root_delay.tcl flow/rel12/cts_post.tcl flow/rel12/sram_clock.tcl flow/rel12/port_clocks.tcl flow/rel12/port_clocks_procs.tcl flow/rel12/scan_order.tcl \
  flow/rel12/hold_classes.tcl
variant_stage_5_1_grt := flow/rel12/grt_post.tcl flow/rel13/grt_post.tcl flow/rel13/vt_recovery.tcl
variant_stage_5_4_eco := flow/rel13/port_clocks_eco.tcl flow/rel12/port_clocks_procs.tcl
