# Flow variant rel12, from the synthesized 1.1 RTL
FLOW_CONFIG := flow/rel12/config.mk
FLOW_NETLIST := build/eco/synth/$(DESIGN_NAME).v
FLOW_RTL := $(addprefix build/eco/src/,$(RTL_SOURCES))
FLOW_STAGES_DIR := build/eco/synth/stages
FLOW_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)-rel12.toml
EQUIVALENCE_DIR := $(FLOW_BUILD)/equivalence-rel12
# Hold repair pads only the ends under its margin
FLOW_HOLD_REPAIR_ARGS := $(PNR_HOLD_MISSED_ONLY)
variant_stage_2_1_floorplan := flow/rel12/config.mk flow/rel12/variant.mk
variant_stage_4_1_cts := flow/rel12/cts_post.tcl flow/rel12/sram_clock.tcl flow/rel12/port_clocks.tcl flow/rel12/port_clocks_procs.tcl flow/rel12/scan_order.tcl \
  flow/rel12/hold_classes.tcl
variant_stage_5_1_grt := flow/rel12/grt_post.tcl
