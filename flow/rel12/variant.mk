# Release 1.2: a new layout of the 1.1 function, read by flow/flow.mk when
# FLOW_VARIANT=rel12. The flow starts from the synthesized 1.1 RTL (the
# released RTL with eco/rtl.patch, make eco-synth) and differs from 1.0's
# where the recovery plan changes it (Plan, Timing closure).
FLOW_CONFIG := flow/rel12/config.mk
FLOW_NETLIST := build/eco/synth/$(DESIGN_NAME).v
FLOW_RTL := $(addprefix build/eco/src/,$(RTL_SOURCES))
FLOW_STAGES_DIR := build/eco/synth/stages
FLOW_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)-rel12.toml
EQUIVALENCE_DIR := $(FLOW_BUILD)/equivalence-rel12
# The kit's list bars every *xp* cell; here the delay cells HB1xp67 to
# HB4xp67 are free for hold repair, which gets the most delay for its area
# from them, and the kit's other *xp* cells stay barred.
FLOW_DONT_USE := *x1p*_ASAP7* *xp33*_ASAP7* *xp25*_ASAP7* *xp5_ASAP7* *xp2_ASAP7* *xp75*_ASAP7* \
  INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* \
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

variant_stage_2_1_floorplan := flow/rel12/config.mk flow/rel12/variant.mk
variant_stage_4_1_cts := flow/rel12/cts_post.tcl flow/rel12/sram_clock.tcl flow/rel12/scan_order.tcl \
  flow/rel12/hold_classes.tcl

$(FLOW_NETLIST):
	@echo "$@ is missing: make eco-synth writes it"; exit 1
