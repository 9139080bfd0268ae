# Release 1.5: the 1.5 RTL in the 1.3 flow, in flow variant rel15
# make rel15-synth        the 1.5 RTL synthesized for the 832 ps clock
# make rel15-layout       the flow to GDS
# make rel15-signoff      the layout, its views, the whole sign-off run and
#                         every own check on it
# make rel15-handoff-views, rel15-handoff-update, rel15-picture
# Include from the top Makefile, after flow/rel13/release.mk and rel15/rel15.mk.

REL15_VARIANT := rel15
REL15_SDC := constraints/rel13/ackee_dir_func.sdc
REL15_PERIOD_PS := 832
REL15_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/$(REL15_VARIANT)
REL15_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/$(REL15_VARIANT)
REL15_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/$(REL15_VARIANT)
# The layout repeats exactly only at a fixed thread count; the 1.5 layout was
# made at four.
REL15_THREADS ?= 4
REL15_FLOW := $(MAKE) --no-print-directory -f flow/flow.mk FLOW_VARIANT=$(REL15_VARIANT) FLOW_THREADS=$(REL15_THREADS)
REL15_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(REL15_NAME)
REL15_HANDOFF := HANDOFF_DB=$(REL15_RESULTS)/6_final.odb HANDOFF_DEF=$(REL15_RESULTS)/6_final.def \
  HANDOFF_NETLIST=$(REL15_RESULTS)/6_final.v HANDOFF_GDS=$(REL15_RESULTS)/6_final.gds \
  HANDOFF_DIR=build/handoff-rel15 COMMITTED_VIEWS=views/$(REL15_NAME) HANDOFF_TREE_ARCS=derated-mean \
  SDC_func=$(REL15_SDC) CLK_PERIOD_PS=$(REL15_PERIOD_PS)
REL15_SYNTH_DIR := $(REL15_BUILD)/synth
REL15_SYNTH_NETLIST := $(REL15_SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: rel15-synth rel15-references rel15-layout rel15-place rel15-ci rel15-signoff rel15-own-checks \
  rel15-reset-x rel15-reset-x-selftest rel15-scan-shift rel15-check-floorplan rel15-checks rel15-hold-cells \
  rel15-model-check rel15-model-check-selftest rel15-handoff-views rel15-handoff-update rel15-picture \
  rel15-timing-excerpt rel15-sensor-reports rel15-record-sensor-reports rel15-hold-correlation \
  rel15-hold-correlation-selftest

# Synthesis
rel15-synth: $(REL15_SYNTH_NETLIST)

$(REL15_SYNTH_NETLIST): $(REL15_STAMP) $(call content,$(REL15_SDC) tools/synth.tcl tools/tools.mk)
	export CLK_PERIOD_PS=$(REL15_PERIOD_PS); $(call synthesize_for_speed,$(REL15_RTL),$(REL15_SDC),$(REL15_SYNTH_DIR))
	@grep -h -E '^(cells|registers|area|worst slack)' $(REL15_SYNTH_DIR)/synth.log

rel15-layout: rel15-synth
	$(REL15_FLOW) final

rel15-place: rel15-synth
	$(REL15_FLOW) place

# What CI runs of the 1.5 layout: the flow to global placement, its
# equivalence with the 1.5 RTL, the early sign-off run and the floorplan
# check. The bench at 1.2 GHz, coverage and mutants are make rel15-function.
rel15-ci: rel15-synth
	$(REL15_FLOW) equivalence early check-floorplan

# Every part runs even when an earlier one fails; the target fails if any did.
rel15-signoff: rel15-layout rel15-references
	@failed=""; \
	$(MAKE) --no-print-directory rel15-handoff-views || failed="$$failed handoff"; \
	signoff run $(REL15_CONFIG) --out $(REL15_SIGNOFF_RUN) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory rel15-own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory rel15-timing-excerpt || failed="$$failed timing-excerpt"; \
	$(MAKE) --no-print-directory rel15-sensor-reports || failed="$$failed sensor-reports"; \
	if [ -n "$$failed" ]; then echo "make rel15-signoff: failed:$$failed"; exit 1; fi; \
	echo "make rel15-signoff: the 1.5 views, its sign-off run and every own check passed"

# What the 1.5 run compares against: 1.3's final DEF (the frozen table) and
# what the bad cases read from 1.0, 1.1 and 1.2
rel15-references: rel13-references
	@$(MAKE) --no-print-directory rel13-layout

# Own checks on the 1.5 layout
REL15_OWN_CHECKS := rel15-reset-x rel15-reset-x-selftest rel15-scan-shift scan-shift-selftest rel15-check-floorplan \
  check-floorplan-chains-selftest rel15-checks checks-selftest rel15-check-clocks rel15-check-clocks-selftest \
  rel15-hold-cells check-hold-cells-selftest rel15-model-check rel15-model-check-selftest \
  model-check-violations-selftest rel15-hold-correlation rel15-hold-correlation-selftest

rel15-own-checks:
	@failed=""; \
	for check in $(REL15_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "1.5 own checks failed:$$failed"; exit 1; fi

rel15-reset-x: $(REL15_STAMP)
	$(MAKE) --no-print-directory reset-x RESET_RTL="$(REL15_RTL)" SIM_BUILD=$(REL15_BUILD)/sims

# The bad edit goes into the 1.5 copy of host_ingress.sv, so an RTL patch
# that drops the line it removes stops the self-test.
rel15-reset-x-selftest: $(REL15_STAMP)
	$(MAKE) --no-print-directory reset-x-selftest RESET_RTL="$(REL15_RTL)" SIM_BUILD=$(REL15_BUILD)/sims \
	  RESET_BAD_FILE=$(REL15_SOURCES)/rtl/host_ingress.sv

rel15-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(REL15_RESULTS)/6_final.odb \
	  SCAN_STITCH_REPORT=$(REL15_REPORTS)/scan_chains.rpt

rel15-check-floorplan: $(REL15_RESULTS)/6_final_check.def
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$< CHECK_FLOORPLAN_OPTIONS="--chains flow/rel15/scan_chains.txt"

$(REL15_RESULTS)/6_final_check.def: $(REL15_RESULTS)/6_final.gds $(call content,eco/write_check_def.tcl)
	$(ORFS) FLOW_VARIANT=$(REL15_VARIANT) run RUN_SCRIPT=$(abspath eco/write_check_def.tcl) \
	  RUN_LOG_NAME_STEM=6_check_def > /dev/null || (tail -20 $(REL15_LOGS)/6_check_def.log; exit 1)

rel15-checks:
	$(MAKE) --no-print-directory checks FLOW_VARIANT=$(REL15_VARIANT) CHECK_DEF=$(REL15_RESULTS)/6_final.def \
	  CHECKS_DIR=$(REL15_CHECKS_DIR) CHECK_IR_DIR=$(REL15_SIGNOFF_RUN)/ir CHECK_ABSTRACT=views/$(REL15_NAME)/$(DESIGN_NAME).lef \
	  CLOCK_DB=$(REL15_RESULTS)/6_final.odb CLOCK_SDC=$(REL15_RESULTS)/6_final.sdc \
	  CLOCK_SPEF=$(REL15_RESULTS)/6_final.spef

rel15-hold-cells:
	$(MAKE) --no-print-directory check-hold-cells FLOW_VARIANT=$(REL15_VARIANT)

# Views and records
rel15-model-check:
	@$(MAKE) --no-print-directory model-check $(REL15_HANDOFF) MODEL_CHECK_DIR=build/model_check-rel15 \
	  MODEL_CHECK_TABLE_OPTIONS=--no-false-violations

rel15-model-check-selftest:
	@$(MAKE) --no-print-directory model-check-selftest $(REL15_HANDOFF) MODEL_CHECK_DIR=build/model_check-rel15-bad

rel15-handoff-views:
	@$(MAKE) --no-print-directory handoff-views $(REL15_HANDOFF)

rel15-handoff-update:
	@$(MAKE) --no-print-directory handoff-update $(REL15_HANDOFF)

rel15-picture: $(REL15_RESULTS)/6_final.def
	$(PICTURE_PYTHON) flow/picture.py --def $< $(CHECK_LEFS) --out doc/ackee_dir.png \
	  > $(FLOW_BUILD)/picture_rel15.log 2>&1 || (tail -20 $(FLOW_BUILD)/picture_rel15.log; exit 1)
	@tail -1 $(FLOW_BUILD)/picture_rel15.log

rel15-timing-excerpt:
	@mkdir -p build/reports-rel15
	python3 scripts/timing_excerpt --run $(REL15_SIGNOFF_RUN) > build/reports-rel15/timing_excerpt.txt
	@head -3 build/reports-rel15/timing_excerpt.txt

rel15-sensor-reports:
	@$(MAKE) --no-print-directory sensor-reports REPORT_RUN_DIR=$(REL15_SIGNOFF_RUN) REPORTS_DIR=build/reports-rel15 \
	  FUNC_SDC=$(REL15_SDC)

# For example make rel15-record-sensor-reports RUN="the whole sign-off run of 1.5 at commit abc1234"
rel15-record-sensor-reports:
	@$(MAKE) --no-print-directory record-sensor-reports REPORT_RUN_DIR=$(REL15_SIGNOFF_RUN) \
	  REPORTS_DIR=build/reports-rel15 RECORD_SUFFIX=-rel15 RUN="$(RUN)" FUNC_SDC=$(REL15_SDC)

# The ECO stage's worst hold at FF against sign-off's, within 1 ps in each
# mode. The bad case is 1.2's stage report and sign-off figures, 2.7 ps apart.
rel15-hold-correlation:
	@mkdir -p $(REL15_CHECKS_DIR)
	@python3 scripts/check_hold_correlation --eco-report $(REL15_REPORTS)/5_4_eco.rpt --signoff-run $(REL15_SIGNOFF_RUN) \
	  > $(REL15_CHECKS_DIR)/check_hold_correlation.txt; status=$$?; cat $(REL15_CHECKS_DIR)/check_hold_correlation.txt; exit $$status

rel15-hold-correlation-selftest:
	@$(call reject,check_hold_correlation,--eco-report tests/cases/check_hold_correlation_bad/5_4_eco.rpt \
	  --signoff-run tests/cases/check_hold_correlation_bad)
