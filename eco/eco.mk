# Release 1.1: CTRL.ERR_CLEAR, as an ECO on the routed layout of release 1.0
# make eco-sources    the released RTL and bench, patched, in build/eco/src
# make eco-synth      the patched RTL synthesized, for the equivalence checks
# make eco-function   lock, design, bench, coverage and mutants on the patched copy
# Include after flow/flow.mk.

ECO_NAME := $(DESIGN_NAME)-eco1
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_STAMP := $(ECO_SOURCES)/.patched
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(RTL_SOURCES))
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: eco-sources eco-synth eco-function

# Patched copy
# The released rtl/ and tb/ are copied whole and patched, so that a patch
# that no longer applies stops here.
eco-sources: $(ECO_STAMP)

$(ECO_STAMP): $(RTL_SOURCES) $(wildcard tb/*.sv) eco/rtl.patch eco/tb.patch
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -p1 -s -d $(ECO_SOURCES) < eco/rtl.patch
	if [ -s eco/tb.patch ]; then patch -p1 -s -d $(ECO_SOURCES) < eco/tb.patch; fi
	touch $@

# Synthesis of the patched RTL
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_STAMP) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize,$(ECO_RTL),$(FUNC_SDC),$(ECO_SYNTH_DIR))
	@grep -h -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH_DIR)/synth.log

eco-function: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco-function
