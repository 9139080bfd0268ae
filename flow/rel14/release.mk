# Release 1.4: the 1.4 RTL in the 1.3 flow, in flow variant rel14
# make rel14-synth        the 1.4 RTL synthesized for the 832 ps clock
# make rel14-layout       the flow to GDS
# make rel14-signoff      the layout, its views, the whole sign-off run and
#                         every own check on it
# make rel14-handoff-views, rel14-handoff-update, rel14-picture
# Include from the top Makefile, after flow/rel13/release.mk and rel14/rel14.mk.

REL14_VARIANT := rel14
REL14_SDC := constraints/rel13/ackee_dir_func.sdc
REL14_PERIOD_PS := 832
REL14_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/$(REL14_VARIANT)
REL14_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/$(REL14_VARIANT)
REL14_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/$(REL14_VARIANT)
REL14_FLOW := $(MAKE) --no-print-directory -f flow/flow.mk FLOW_VARIANT=$(REL14_VARIANT)
REL14_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(REL14_NAME)
REL14_HANDOFF := HANDOFF_DB=$(REL14_RESULTS)/6_final.odb HANDOFF_DEF=$(REL14_RESULTS)/6_final.def \
  HANDOFF_NETLIST=$(REL14_RESULTS)/6_final.v HANDOFF_GDS=$(REL14_RESULTS)/6_final.gds \
  HANDOFF_DIR=build/handoff-rel14 COMMITTED_VIEWS=views/$(REL14_NAME) HANDOFF_TREE_ARCS=derated-mean \
  SDC_func=$(REL14_SDC) CLK_PERIOD_PS=$(REL14_PERIOD_PS)
REL14_SYNTH_DIR := $(REL14_BUILD)/synth
REL14_SYNTH_NETLIST := $(REL14_SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: rel14-synth rel14-references rel14-layout rel14-place rel14-ci rel14-signoff rel14-own-checks \
  rel14-reset-x rel14-reset-x-selftest rel14-scan-shift rel14-check-floorplan rel14-checks rel14-hold-cells \
  rel14-model-check rel14-model-check-selftest rel14-handoff-views rel14-handoff-update rel14-picture \
  rel14-timing-excerpt rel14-sensor-reports rel14-record-sensor-reports rel14-hold-correlation \
  rel14-hold-correlation-selftest

# Synthesis
rel14-synth: $(REL14_SYNTH_NETLIST)

$(REL14_SYNTH_NETLIST): $(REL14_STAMP) $(call content,$(REL14_SDC) tools/synth.tcl tools/tools.mk)
	export CLK_PERIOD_PS=$(REL14_PERIOD_PS); $(call synthesize_for_speed,$(REL14_RTL),$(REL14_SDC),$(REL14_SYNTH_DIR))
	@grep -h -E '^(cells|registers|area|worst slack)' $(REL14_SYNTH_DIR)/synth.log

rel14-layout: rel14-synth
	$(REL14_FLOW) final

rel14-place: rel14-synth
	$(REL14_FLOW) place

# What CI runs of 1.4: the bench at 1.2 GHz on the 1.4 RTL, then the flow to
# global placement, its equivalence with the 1.4 RTL, the early sign-off run
# and the floorplan check. Coverage and mutants are in make rel14-function.
rel14-ci: rel14-synth
	signoff run $(REL14_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/rel14-bench
	$(REL14_FLOW) equivalence early check-floorplan

# Every part runs even when an earlier one fails; the target fails if any did.
rel14-signoff: rel14-layout rel14-references
	@failed=""; \
	$(MAKE) --no-print-directory rel14-handoff-views || failed="$$failed handoff"; \
	signoff run $(REL14_CONFIG) --out $(REL14_SIGNOFF_RUN) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory rel14-own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory rel14-timing-excerpt || failed="$$failed timing-excerpt"; \
	$(MAKE) --no-print-directory rel14-sensor-reports || failed="$$failed sensor-reports"; \
	if [ -n "$$failed" ]; then echo "make rel14-signoff: failed:$$failed"; exit 1; fi; \
	echo "make rel14-signoff: the 1.4 views, its sign-off run and every own check passed"

# What the 1.4 run compares against: 1.3's final DEF (the frozen table) and
# what the bad cases read from 1.0, 1.1 and 1.2
rel14-references: rel13-references
	@$(MAKE) --no-print-directory rel13-layout

# Own checks on the 1.4 layout
REL14_OWN_CHECKS := rel14-reset-x rel14-reset-x-selftest rel14-scan-shift scan-shift-selftest rel14-check-floorplan \
  check-floorplan-chains-selftest rel14-checks checks-selftest rel14-check-clocks rel14-check-clocks-selftest \
  rel14-hold-cells check-hold-cells-selftest rel14-model-check rel14-model-check-selftest \
  model-check-violations-selftest rel14-hold-correlation rel14-hold-correlation-selftest

rel14-own-checks:
	@failed=""; \
	for check in $(REL14_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "1.4 own checks failed:$$failed"; exit 1; fi

rel14-reset-x: $(REL14_STAMP)
	$(MAKE) --no-print-directory reset-x RESET_RTL="$(REL14_RTL)" SIM_BUILD=$(REL14_BUILD)/sims

# The bad edit goes into the 1.4 copy of host_ingress.sv, so an RTL patch
# that drops the line it removes stops the self-test.
rel14-reset-x-selftest: $(REL14_STAMP)
	$(MAKE) --no-print-directory reset-x-selftest RESET_RTL="$(REL14_RTL)" SIM_BUILD=$(REL14_BUILD)/sims \
	  RESET_BAD_FILE=$(REL14_SOURCES)/rtl/host_ingress.sv

rel14-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(REL14_RESULTS)/6_final.odb \
	  SCAN_STITCH_REPORT=$(REL14_REPORTS)/scan_chains.rpt

rel14-check-floorplan: $(REL14_RESULTS)/6_final_check.def
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$< CHECK_FLOORPLAN_OPTIONS="--chains flow/rel14/scan_chains.txt"

$(REL14_RESULTS)/6_final_check.def: $(REL14_RESULTS)/6_final.gds $(call content,eco/write_check_def.tcl)
	$(ORFS) FLOW_VARIANT=$(REL14_VARIANT) run RUN_SCRIPT=$(abspath eco/write_check_def.tcl) \
	  RUN_LOG_NAME_STEM=6_check_def > /dev/null || (tail -20 $(REL14_LOGS)/6_check_def.log; exit 1)

rel14-checks:
	$(MAKE) --no-print-directory checks FLOW_VARIANT=$(REL14_VARIANT) CHECK_DEF=$(REL14_RESULTS)/6_final.def \
	  CHECKS_DIR=$(REL14_CHECKS_DIR) CHECK_IR_DIR=$(REL14_SIGNOFF_RUN)/ir CHECK_ABSTRACT=views/$(REL14_NAME)/$(DESIGN_NAME).lef \
	  CLOCK_DB=$(REL14_RESULTS)/6_final.odb CLOCK_SDC=$(REL14_RESULTS)/6_final.sdc \
	  CLOCK_SPEF=$(REL14_RESULTS)/6_final.spef

rel14-hold-cells:
	$(MAKE) --no-print-directory check-hold-cells FLOW_VARIANT=$(REL14_VARIANT)

# Views and records
rel14-model-check:
	@$(MAKE) --no-print-directory model-check $(REL14_HANDOFF) MODEL_CHECK_DIR=build/model_check-rel14 \
	  MODEL_CHECK_TABLE_OPTIONS=--no-false-violations

rel14-model-check-selftest:
	@$(MAKE) --no-print-directory model-check-selftest $(REL14_HANDOFF) MODEL_CHECK_DIR=build/model_check-rel14-bad

rel14-handoff-views:
	@$(MAKE) --no-print-directory handoff-views $(REL14_HANDOFF)

rel14-handoff-update:
	@$(MAKE) --no-print-directory handoff-update $(REL14_HANDOFF)

rel14-picture: $(REL14_RESULTS)/6_final.def
	$(PICTURE_PYTHON) flow/picture.py --def $< $(CHECK_LEFS) --out doc/ackee_dir.png \
	  > $(FLOW_BUILD)/picture_rel14.log 2>&1 || (tail -20 $(FLOW_BUILD)/picture_rel14.log; exit 1)
	@tail -1 $(FLOW_BUILD)/picture_rel14.log

rel14-timing-excerpt:
	@mkdir -p build/reports-rel14
	python3 scripts/timing_excerpt --run $(REL14_SIGNOFF_RUN) > build/reports-rel14/timing_excerpt.txt
	@head -3 build/reports-rel14/timing_excerpt.txt

rel14-sensor-reports:
	@$(MAKE) --no-print-directory sensor-reports REPORT_RUN_DIR=$(REL14_SIGNOFF_RUN) REPORTS_DIR=build/reports-rel14 \
	  FUNC_SDC=$(REL14_SDC)

# For example make rel14-record-sensor-reports RUN="the whole sign-off run of 1.4 at commit abc1234"
rel14-record-sensor-reports:
	@$(MAKE) --no-print-directory record-sensor-reports REPORT_RUN_DIR=$(REL14_SIGNOFF_RUN) \
	  REPORTS_DIR=build/reports-rel14 RECORD_SUFFIX=-rel14 RUN="$(RUN)" FUNC_SDC=$(REL14_SDC)

# The ECO stage's worst hold at FF against sign-off's, within 1 ps in each
# mode. The bad case is 1.2's stage report and sign-off figures, 2.7 ps apart.
rel14-hold-correlation:
	@mkdir -p $(REL14_CHECKS_DIR)
	@python3 scripts/check_hold_correlation --eco-report $(REL14_REPORTS)/5_4_eco.rpt --signoff-run $(REL14_SIGNOFF_RUN) \
	  > $(REL14_CHECKS_DIR)/check_hold_correlation.txt; status=$$?; cat $(REL14_CHECKS_DIR)/check_hold_correlation.txt; exit $$status

rel14-hold-correlation-selftest:
	@$(call reject,check_hold_correlation,--eco-report tests/cases/check_hold_correlation_bad/5_4_eco.rpt \
	  --signoff-run tests/cases/check_hold_correlation_bad)
