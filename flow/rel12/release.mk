# Release 1.2, included after eco/eco.mk

REL12_NAME := $(DESIGN_NAME)-rel12
REL12_CONFIG := signoff/$(REL12_NAME).toml
REL12_VARIANT := rel12
REL12_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/$(REL12_VARIANT)
REL12_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/$(REL12_VARIANT)
REL12_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/$(REL12_VARIANT)
REL12_FLOW := $(MAKE) --no-print-directory -f flow/flow.mk FLOW_VARIANT=$(REL12_VARIANT)
REL12_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(REL12_NAME)
REL12_HANDOFF := HANDOFF_DB=$(REL12_RESULTS)/6_final.odb HANDOFF_DEF=$(REL12_RESULTS)/6_final.def \
  HANDOFF_NETLIST=$(REL12_RESULTS)/6_final.v HANDOFF_GDS=$(REL12_RESULTS)/6_final.gds \
  HANDOFF_DIR=build/handoff-rel12 COMMITTED_VIEWS=views/$(REL12_NAME) HANDOFF_TREE_ARCS=mean

.PHONY: rel12-references rel12-layout rel12-place rel12-ci rel12-signoff rel12-own-checks rel12-scan-shift rel12-check-floorplan \
  rel12-checks rel12-model-check rel12-model-check-selftest rel12-handoff-views rel12-handoff-update rel12-picture rel12-timing-excerpt \
  rel12-sensor-reports rel12-record-sensor-reports

rel12-layout: eco-synth
	$(REL12_FLOW) final

rel12-place: eco-synth
	$(REL12_FLOW) place

# The placed design still has the stitched chain order, so the chain table
# is checked on the final layout only.
rel12-ci: eco-synth
	$(REL12_FLOW) equivalence early check-floorplan

# Every part runs even when an earlier one fails; the target fails if any did.
rel12-signoff: rel12-layout rel12-references
	@failed=""; \
	$(MAKE) --no-print-directory rel12-handoff-views || failed="$$failed handoff"; \
	signoff run $(REL12_CONFIG) --out $(REL12_SIGNOFF_RUN) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory rel12-own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory rel12-timing-excerpt || failed="$$failed timing-excerpt"; \
	$(MAKE) --no-print-directory rel12-sensor-reports || failed="$$failed sensor-reports"; \
	if [ -n "$$failed" ]; then echo "make rel12-signoff: failed:$$failed"; exit 1; fi; \
	echo "make rel12-signoff: the 1.2 views, its sign-off run and every own check passed"

# 1.1's final DEF, 1.0's placement and 1.1's parasitics, which the frozen
# table and the bad cases read. A clean checkout has none of them.
rel12-references: final
	@$(MAKE) --no-print-directory eco-layout
	@test -f $(REL12_CLOCK_BAD_SPEF_DIR)/$(DESIGN_NAME)_SS.spef || $(MAKE) --no-print-directory eco-handoff-views

# Own checks on the 1.2 layout
# The floorplan check reads the final layout, without fill, since the chains
# are ordered only after the clock tree.
REL12_OWN_CHECKS := eco-reset-x rel12-scan-shift scan-shift-selftest rel12-check-floorplan \
  check-floorplan-chains-selftest rel12-checks checks-selftest rel12-check-clocks rel12-check-clocks-selftest \
  check-hold-cells check-hold-cells-selftest rel12-model-check rel12-model-check-selftest

rel12-own-checks:
	@failed=""; \
	for check in $(REL12_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "1.2 own checks failed:$$failed"; exit 1; fi

rel12-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(REL12_RESULTS)/6_final.odb \
	  SCAN_STITCH_REPORT=$(REL12_REPORTS)/scan_chains.rpt

rel12-check-floorplan: $(REL12_RESULTS)/6_final_check.def
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$< CHECK_FLOORPLAN_OPTIONS="--chains flow/rel12/scan_chains.txt"

$(REL12_RESULTS)/6_final_check.def: $(REL12_RESULTS)/6_final.gds $(call content,eco/write_check_def.tcl)
	$(ORFS) FLOW_VARIANT=$(REL12_VARIANT) run RUN_SCRIPT=$(abspath eco/write_check_def.tcl) \
	  RUN_LOG_NAME_STEM=6_check_def > /dev/null || (tail -20 $(REL12_LOGS)/6_check_def.log; exit 1)

rel12-checks:
	$(MAKE) --no-print-directory checks FLOW_VARIANT=$(REL12_VARIANT) CHECK_DEF=$(REL12_RESULTS)/6_final.def \
	  CHECK_IR_DIR=$(REL12_SIGNOFF_RUN)/ir CHECK_ABSTRACT=views/$(REL12_NAME)/$(DESIGN_NAME).lef \
	  CLOCK_DB=$(REL12_RESULTS)/6_final.odb CLOCK_SDC=$(REL12_RESULTS)/6_final.sdc \
	  CLOCK_SPEF=$(REL12_RESULTS)/6_final.spef

# Views and records
rel12-model-check:
	@$(MAKE) --no-print-directory model-check $(REL12_HANDOFF) MODEL_CHECK_DIR=build/model_check-rel12

rel12-model-check-selftest:
	@$(MAKE) --no-print-directory model-check-selftest $(REL12_HANDOFF) MODEL_CHECK_DIR=build/model_check-rel12-bad

rel12-handoff-views:
	@$(MAKE) --no-print-directory handoff-views $(REL12_HANDOFF)

rel12-handoff-update:
	@$(MAKE) --no-print-directory handoff-update $(REL12_HANDOFF)

rel12-picture: $(REL12_RESULTS)/6_final.def
	$(PICTURE_PYTHON) flow/picture.py --def $< $(CHECK_LEFS) --out doc/ackee_dir.png \
	  > $(FLOW_BUILD)/picture_rel12.log 2>&1 || (tail -20 $(FLOW_BUILD)/picture_rel12.log; exit 1)
	@tail -1 $(FLOW_BUILD)/picture_rel12.log

rel12-timing-excerpt:
	@mkdir -p build/reports-rel12
	python3 scripts/timing_excerpt --run $(REL12_SIGNOFF_RUN) > build/reports-rel12/timing_excerpt.txt
	@head -3 build/reports-rel12/timing_excerpt.txt

rel12-sensor-reports:
	@$(MAKE) --no-print-directory sensor-reports REPORT_RUN_DIR=$(REL12_SIGNOFF_RUN) REPORTS_DIR=build/reports-rel12

# For example make rel12-record-sensor-reports RUN="the whole sign-off run of 1.2 at commit abc1234"
rel12-record-sensor-reports:
	@$(MAKE) --no-print-directory record-sensor-reports REPORT_RUN_DIR=$(REL12_SIGNOFF_RUN) \
	  REPORTS_DIR=build/reports-rel12 RECORD_SUFFIX=-rel12 RUN="$(RUN)"
