# Release 1.1: CTRL.ERR_CLEAR, as an ECO on the routed layout of release 1.0
# make eco-sources    the released RTL and bench, patched, in build/eco/src
# make eco-synth      the patched RTL synthesized, for the equivalence checks
# make eco-function   lock, design, bench, coverage and mutants on the patched copy
# make eco-layout     the change made on the released routed database, to GDS
# make eco-own-checks the scan shift run and the own checks on the ECO layout
# Include after flow/flow.mk and flow/checks.mk.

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

$(ECO_STAMP): $(call content,$(RTL_SOURCES) $(wildcard tb/*.sv) eco/rtl.patch eco/tb.patch)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -p1 -s -d $(ECO_SOURCES) < eco/rtl.patch
	if [ -s eco/tb.patch ]; then patch -p1 -s -d $(ECO_SOURCES) < eco/tb.patch; fi
	touch $@

# Synthesis of the patched RTL
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_STAMP) $(call content,$(FUNC_SDC) tools/synth.tcl tools/tools.mk)
	$(call synthesize,$(ECO_RTL),$(FUNC_SDC),$(ECO_SYNTH_DIR))
	@grep -h -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH_DIR)/synth.log

eco-function: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco-function

# Layout
# The ECO starts from the released routed database and runs in a flow variant
# of its own: the netlist edits and their incremental route (eco/err_clear.tcl)
# write that variant's 5_3_fillcell.odb, and the flow's ECO stage, fill, final
# report and GDS merge follow as for 1.0.
ECO_VARIANT := eco1
RELEASED_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base
RELEASED_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/base
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_ORFS := $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-layout eco-own-checks eco-reset-x eco-scan-shift eco-checks eco-check-floorplan

eco-layout: $(ECO_RESULTS)/6_final.gds
	@cat $(ECO_REPORTS)/5_3_err_clear.rpt $(ECO_REPORTS)/5_4_eco.rpt

$(ECO_RESULTS)/5_3_fillcell.odb: $(RELEASED_RESULTS)/6_final.odb $(RELEASED_RESULTS)/5_1_grt.sdc \
  $(RELEASED_REPORTS)/scan_chains.rpt $(call content,eco/err_clear.tcl)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(RELEASED_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/err_clear.tcl) RUN_LOG_NAME_STEM=5_3_err_clear \
	  ECO_START_DATABASE=$(RELEASED_RESULTS)/6_final.odb \
	  ECO_START_CHAINS=$(RELEASED_REPORTS)/scan_chains.rpt > /dev/null || \
	  (tail -30 $(ECO_LOGS)/5_3_err_clear.log; exit 1)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_3_fillcell.odb $(call content,flow/eco.tcl)
	$(MAKE) --no-print-directory -f flow/flow.mk eco FLOW_VARIANT=$(ECO_VARIANT)
	$(ECO_ORFS) do-finish > $(ECO_LOGS)/finish.log 2>&1 || (tail -30 $(ECO_LOGS)/finish.log; exit 1)
	$(ECO_ORFS) do-gds > $(ECO_LOGS)/gds.log 2>&1 || (tail -30 $(ECO_LOGS)/gds.log; exit 1)

$(RELEASED_RESULTS)/6_final.odb $(RELEASED_REPORTS)/scan_chains.rpt:
	@echo "$@ is missing: run make -f flow/flow.mk final first"; exit 1

# Own checks on the ECO layout
# The same targets as for 1.0, pointed at the ECO variant's files and the
# patched RTL. The IR check at the sensor reads the voltage maps of the ECO's
# whole sign-off run (ECO_SIGNOFF_RUN=build/signoff/eco-layout after an --only
# layout run), and the reserved-track check reads the ECO's committed abstract.
ECO_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(ECO_NAME)

eco-own-checks:
	@failed=""; \
	for check in eco-reset-x eco-scan-shift eco-check-floorplan eco-checks; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi

eco-reset-x: $(ECO_STAMP)
	$(MAKE) --no-print-directory reset-x RESET_RTL="$(ECO_RTL)" SIM_BUILD=$(ECO_BUILD)/sims

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(ECO_RESULTS)/6_final.odb \
	  SCAN_STITCH_REPORT=$(ECO_REPORTS)/scan_chains.rpt

# The floorplan check reads the placed design in 1.0. The ECO's final DEF
# has fill cells, which it would count as placed cells, and lacks the routing
# blockages, so the check reads a DEF written from the final database without
# fill.
eco-check-floorplan: $(ECO_RESULTS)/6_final_check.def
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$<

$(ECO_RESULTS)/6_final_check.def: $(ECO_RESULTS)/6_final.gds $(call content,eco/write_check_def.tcl)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/write_check_def.tcl) RUN_LOG_NAME_STEM=6_check_def \
	  > /dev/null || (tail -20 $(ECO_LOGS)/6_check_def.log; exit 1)

eco-checks:
	$(MAKE) --no-print-directory checks FLOW_VARIANT=$(ECO_VARIANT) CHECK_DEF=$(ECO_RESULTS)/6_final.def \
	  CHECK_IR_DIR=$(ECO_SIGNOFF_RUN)/ir CHECK_ABSTRACT=views/$(ECO_NAME)/$(DESIGN_NAME).lef CLOCK_DB=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_SDC=$(ECO_RESULTS)/6_final.sdc CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef
