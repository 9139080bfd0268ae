# Release 1.3: the 1.2 GHz speed grade of 1.2, in flow variant rel13
# make rel13-synth        the 1.1 RTL synthesized for the 832 ps clock
# make rel13-layout       the flow to GDS
# make rel13-signoff      the layout, its views, the whole sign-off run and
#                         every own check on it
# make rel13-handoff-views, rel13-handoff-update, rel13-picture
# Include from the top Makefile, after flow/rel12/release.mk.

REL13_NAME := $(DESIGN_NAME)-rel13
REL13_CONFIG := signoff/$(REL13_NAME).toml
REL13_VARIANT := rel13
REL13_SDC := constraints/rel13/ackee_dir_func.sdc
REL13_PERIOD_PS := 832
REL13_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/$(REL13_VARIANT)
REL13_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/$(REL13_VARIANT)
REL13_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/$(REL13_VARIANT)
REL13_FLOW := $(MAKE) --no-print-directory -f flow/flow.mk FLOW_VARIANT=$(REL13_VARIANT)
REL13_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(REL13_NAME)
REL13_HANDOFF := HANDOFF_DB=$(REL13_RESULTS)/6_final.odb HANDOFF_DEF=$(REL13_RESULTS)/6_final.def \
  HANDOFF_NETLIST=$(REL13_RESULTS)/6_final.v HANDOFF_GDS=$(REL13_RESULTS)/6_final.gds \
  HANDOFF_DIR=build/handoff-rel13 COMMITTED_VIEWS=views/$(REL13_NAME) HANDOFF_TREE_ARCS=derated-mean \
  SDC_func=$(REL13_SDC) CLK_PERIOD_PS=$(REL13_PERIOD_PS)
REL13_SYNTH_DIR := build/rel13/synth
REL13_SYNTH_NETLIST := $(REL13_SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: rel13-synth rel13-references rel13-layout rel13-place rel13-ci rel13-signoff rel13-own-checks \
  rel13-scan-shift rel13-check-floorplan rel13-checks rel13-hold-cells rel13-model-check rel13-model-check-selftest \
  rel13-handoff-views rel13-handoff-update rel13-picture rel13-timing-excerpt rel13-sensor-reports \
  rel13-record-sensor-reports rel13-hold-correlation rel13-hold-correlation-selftest

# Synthesis
# The RTL is 1.1's (make eco-sources), built again for the shorter clock.
rel13-synth: $(REL13_SYNTH_NETLIST)

$(REL13_SYNTH_NETLIST): $(ECO_STAMP) $(call content,$(REL13_SDC) tools/synth.tcl tools/tools.mk)
	export CLK_PERIOD_PS=$(REL13_PERIOD_PS); $(call synthesize_for_speed,$(ECO_RTL),$(REL13_SDC),$(REL13_SYNTH_DIR))
	@grep -h -E '^(cells|registers|area|worst slack)' $(REL13_SYNTH_DIR)/synth.log

rel13-layout: rel13-synth
	$(REL13_FLOW) final

rel13-place: rel13-synth
	$(REL13_FLOW) place

# What CI runs of 1.3: the bench at 1.2 GHz on the 1.1 RTL, then the flow to
# global placement, its equivalence with the 1.1 RTL, the early sign-off run
# and the floorplan check. Coverage and mutants are 1.1's (make eco-function).
rel13-ci: rel13-synth
	signoff run $(REL13_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/rel13-function
	$(REL13_FLOW) equivalence early check-floorplan

# Every part runs even when an earlier one fails; the target fails if any did.
rel13-signoff: rel13-layout rel13-references
	@failed=""; \
	$(MAKE) --no-print-directory rel13-handoff-views || failed="$$failed handoff"; \
	signoff run $(REL13_CONFIG) --out $(REL13_SIGNOFF_RUN) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory rel13-own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory rel13-timing-excerpt || failed="$$failed timing-excerpt"; \
	$(MAKE) --no-print-directory rel13-sensor-reports || failed="$$failed sensor-reports"; \
	if [ -n "$$failed" ]; then echo "make rel13-signoff: failed:$$failed"; exit 1; fi; \
	echo "make rel13-signoff: the 1.3 views, its sign-off run and every own check passed"

# What the 1.3 run compares against: 1.2's final DEF (the frozen table) and
# what 1.2's own checks read from 1.0 and 1.1 (bad cases)
rel13-references: rel12-references
	@$(MAKE) --no-print-directory rel12-layout
	@test -f build/handoff-rel12/lib/$(DESIGN_NAME)_FF.lib || $(MAKE) --no-print-directory rel12-handoff-views

# Own checks on the 1.3 layout
# The RTL is 1.1's, so the reset run is the ECO's.
REL13_OWN_CHECKS := eco-reset-x rel13-scan-shift scan-shift-selftest rel13-check-floorplan \
  check-floorplan-chains-selftest rel13-checks checks-selftest rel13-check-clocks rel13-check-clocks-selftest \
  rel13-hold-cells check-hold-cells-selftest rel13-model-check rel13-model-check-selftest \
  model-check-violations-selftest rel13-hold-correlation rel13-hold-correlation-selftest

rel13-own-checks:
	@failed=""; \
	for check in $(REL13_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "1.3 own checks failed:$$failed"; exit 1; fi

rel13-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(REL13_RESULTS)/6_final.odb \
	  SCAN_STITCH_REPORT=$(REL13_REPORTS)/scan_chains.rpt

rel13-check-floorplan: $(REL13_RESULTS)/6_final_check.def
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$< CHECK_FLOORPLAN_OPTIONS="--chains flow/rel13/scan_chains.txt"

$(REL13_RESULTS)/6_final_check.def: $(REL13_RESULTS)/6_final.gds $(call content,eco/write_check_def.tcl)
	$(ORFS) FLOW_VARIANT=$(REL13_VARIANT) run RUN_SCRIPT=$(abspath eco/write_check_def.tcl) \
	  RUN_LOG_NAME_STEM=6_check_def > /dev/null || (tail -20 $(REL13_LOGS)/6_check_def.log; exit 1)

rel13-checks:
	$(MAKE) --no-print-directory checks FLOW_VARIANT=$(REL13_VARIANT) CHECK_DEF=$(REL13_RESULTS)/6_final.def \
	  CHECKS_DIR=build/checks-rel13 CHECK_IR_DIR=$(REL13_SIGNOFF_RUN)/ir CHECK_ABSTRACT=views/$(REL13_NAME)/$(DESIGN_NAME).lef \
	  CLOCK_DB=$(REL13_RESULTS)/6_final.odb CLOCK_SDC=$(REL13_RESULTS)/6_final.sdc \
	  CLOCK_SPEF=$(REL13_RESULTS)/6_final.spef

rel13-hold-cells:
	$(MAKE) --no-print-directory check-hold-cells FLOW_VARIANT=$(REL13_VARIANT)

# Views and records
# The model check times the layout flat and through its views at each port
# group, and fails where a model reads a violation that flat timing meets; its
# self-tests give the SS view as the FF one, and 1.2's FF view, which must fail.
rel13-model-check:
	@$(MAKE) --no-print-directory model-check $(REL13_HANDOFF) MODEL_CHECK_DIR=build/model_check-rel13 \
	  MODEL_CHECK_TABLE_OPTIONS=--no-false-violations

rel13-model-check-selftest:
	@$(MAKE) --no-print-directory model-check-selftest $(REL13_HANDOFF) MODEL_CHECK_DIR=build/model_check-rel13-bad

rel13-handoff-views:
	@$(MAKE) --no-print-directory handoff-views $(REL13_HANDOFF)

rel13-handoff-update:
	@$(MAKE) --no-print-directory handoff-update $(REL13_HANDOFF)

rel13-picture: $(REL13_RESULTS)/6_final.def
	$(PICTURE_PYTHON) flow/picture.py --def $< $(CHECK_LEFS) --out doc/ackee_dir.png \
	  > $(FLOW_BUILD)/picture_rel13.log 2>&1 || (tail -20 $(FLOW_BUILD)/picture_rel13.log; exit 1)
	@tail -1 $(FLOW_BUILD)/picture_rel13.log

rel13-timing-excerpt:
	@mkdir -p build/reports-rel13
	python3 scripts/timing_excerpt --run $(REL13_SIGNOFF_RUN) > build/reports-rel13/timing_excerpt.txt
	@head -3 build/reports-rel13/timing_excerpt.txt

rel13-sensor-reports:
	@$(MAKE) --no-print-directory sensor-reports REPORT_RUN_DIR=$(REL13_SIGNOFF_RUN) REPORTS_DIR=build/reports-rel13 \
	  FUNC_SDC=$(REL13_SDC)

# For example make rel13-record-sensor-reports RUN="the whole sign-off run of 1.3 at commit abc1234"
rel13-record-sensor-reports:
	@$(MAKE) --no-print-directory record-sensor-reports REPORT_RUN_DIR=$(REL13_SIGNOFF_RUN) \
	  REPORTS_DIR=build/reports-rel13 RECORD_SUFFIX=-rel13 RUN="$(RUN)" FUNC_SDC=$(REL13_SDC)

# The ECO stage's worst hold at FF against sign-off's, within 1 ps in each
# mode. The bad case is 1.2's stage report and sign-off figures, 2.7 ps apart.
rel13-hold-correlation:
	@mkdir -p $(REL13_CHECKS_DIR)
	@python3 scripts/check_hold_correlation --eco-report $(REL13_REPORTS)/5_4_eco.rpt --signoff-run $(REL13_SIGNOFF_RUN) \
	  > $(REL13_CHECKS_DIR)/check_hold_correlation.txt; status=$$?; cat $(REL13_CHECKS_DIR)/check_hold_correlation.txt; exit $$status

rel13-hold-correlation-selftest:
	@$(call reject,check_hold_correlation,--eco-report tests/cases/check_hold_correlation_bad/5_4_eco.rpt \
	  --signoff-run tests/cases/check_hold_correlation_bad)
