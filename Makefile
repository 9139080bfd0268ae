# Ackee-DIR tracker slice
# make test       what CI runs: lock, design, bench, coverage and mutants of
#                 1.0 and 1.1, the four-state reset run, the 1.2 and 1.3 flows
#                 to global placement with their equivalence, early sign-off
#                 runs and floorplan checks, the 1.3 bench at 1.2 GHz, 1.0's
#                 placement for the chain table's bad case, the own
#                 checks' runs on their bad cases, the throughput check of
#                 1.4 with its bad case, lock, design, bench, coverage
#                 and mutants of 1.4 and 1.5, and the 1.5 flow to global
#                 placement with its equivalence, early run and floorplan
#                 check, and the four-state reset run of the 1.5 RTL
# make model      protocol models (outside CI)
# make handoff    the hand-off views of the routed layout, in build/handoff
# make signoff    the flow to GDS, the hand-off views, the whole sign-off run
#                 and the own checks, for release 1.0, its ECO (release 1.1),
#                 the new layout of release 1.2, its speed grade (1.3),
#                 release 1.4 and release 1.5

include flow/flow.mk
include flow/checks.mk
include flow/reports.mk
include flow/handoff.mk
include tools/sims.mk
include tests/scan/scan.mk
include eco/eco.mk
include rel15/rel15.mk
include rel14/rel14.mk
include tools/bench.mk
include tests/throughput/throughput.mk
include tools/hold_cells.mk
include flow/rel12/checks.mk
include flow/rel12/release.mk
include flow/rel13/checks.mk
include flow/rel13/release.mk
include flow/rel14/checks.mk
include flow/rel14/release.mk
include flow/rel15/checks.mk
include flow/rel15/release.mk

SIGNOFF_CONFIG := signoff/ackee_dir.toml
SIGNOFF_OUT := build/signoff

.PHONY: test function model unit signoff own-checks picture timing-excerpt

test: function eco-function reset-x reset-x-selftest rel12-ci rel13-ci place check-floorplan-selftest \
  check-floorplan-chains-selftest checks-selftest check-hold-cells-selftest throughput throughput-selftest \
  rel14-function rel15-function rel15-ci rel15-reset-x

# Lock, design.json, the bench on the RTL, coverage and the mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

model:
	$(MAKE) -C model

unit:
	$(MAKE) -C tests/unit

# Every part runs even when an earlier one fails; the target fails if any did.
# The hand-off views come first, since sign-off compares the committed ones
# with them. The own IR check at the sensor reads the sign-off run's voltage maps.
OWN_CHECKS := reset-x reset-x-selftest scan-shift scan-shift-selftest check-floorplan \
  check-floorplan-selftest checks checks-selftest
signoff: final
	@failed=""; \
	$(MAKE) --no-print-directory handoff-views || failed="$$failed handoff"; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(DESIGN_NAME) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_DEF=$(RESULTS)/6_final.def || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory timing-excerpt || failed="$$failed timing-excerpt"; \
	$(MAKE) --no-print-directory sensor-reports || failed="$$failed sensor-reports"; \
	$(MAKE) --no-print-directory eco-signoff || failed="$$failed eco"; \
	$(MAKE) --no-print-directory rel12-signoff || failed="$$failed rel12"; \
	$(MAKE) --no-print-directory rel13-signoff || failed="$$failed rel13"; \
	$(MAKE) --no-print-directory rel14-signoff || failed="$$failed rel14"; \
	$(MAKE) --no-print-directory rel15-signoff || failed="$$failed rel15"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the hand-off views, the sign-off runs and every own check passed, releases 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5"

# Worst setup path at SS and hold path at FF of the sign-off run, and the ten
# worst endpoints of each path group
timing-excerpt:
	@mkdir -p build/reports
	python3 scripts/timing_excerpt --run $(SIGNOFF_OUT)/$(DESIGN_NAME) > build/reports/timing_excerpt.txt
	@head -3 build/reports/timing_excerpt.txt

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# README picture of the routed design: cells by unit, macros, the sensor's
# halo and the pins, without the power grid
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
picture: $(RESULTS)/6_final.def
	$(PICTURE_PYTHON) flow/picture.py --def $< $(CHECK_LEFS) --out doc/ackee_dir.png \
	  > $(FLOW_BUILD)/picture.log 2>&1 || (tail -20 $(FLOW_BUILD)/picture.log; exit 1)
	@tail -1 $(FLOW_BUILD)/picture.log

# ECO 1 from the released routed database: its layout, views, the whole
# sign-off run of its configuration and the own checks on its layout
ECO_HANDOFF := HANDOFF_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_DEF=$(ECO_RESULTS)/6_final.def \
  HANDOFF_NETLIST=$(ECO_RESULTS)/6_final.v HANDOFF_GDS=$(ECO_RESULTS)/6_final.gds \
  HANDOFF_DIR=build/handoff-eco1 COMMITTED_VIEWS=views/$(ECO_NAME)

.PHONY: eco-signoff eco-picture eco-handoff-views eco-handoff-update eco-timing-excerpt eco-sensor-reports \
  eco-record-sensor-reports eco-model-check

eco-signoff: eco-layout eco-synth
	@failed=""; \
	$(MAKE) --no-print-directory eco-handoff-views || failed="$$failed handoff"; \
	signoff run $(ECO_CONFIG) --out $(SIGNOFF_OUT)/$(ECO_NAME) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory eco-own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory eco-timing-excerpt || failed="$$failed timing-excerpt"; \
	$(MAKE) --no-print-directory eco-sensor-reports || failed="$$failed sensor-reports"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco-signoff: the ECO's views, its sign-off run and every own check passed"

# README picture of the ECO's layout, as make picture draws release 1.0
eco-picture: $(ECO_RESULTS)/6_final.def
	$(PICTURE_PYTHON) flow/picture.py --def $< $(CHECK_LEFS) --out doc/ackee_dir.png \
	  > $(FLOW_BUILD)/picture_eco1.log 2>&1 || (tail -20 $(FLOW_BUILD)/picture_eco1.log; exit 1)
	@tail -1 $(FLOW_BUILD)/picture_eco1.log

eco-handoff-views:
	@$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF)

eco-handoff-update:
	@$(MAKE) --no-print-directory handoff-update $(ECO_HANDOFF)

eco-model-check:
	@$(MAKE) --no-print-directory model-check $(ECO_HANDOFF) MODEL_CHECK_DIR=build/model_check-eco1

eco-timing-excerpt:
	@mkdir -p build/reports-eco1
	python3 scripts/timing_excerpt --run $(SIGNOFF_OUT)/$(ECO_NAME) > build/reports-eco1/timing_excerpt.txt
	@head -3 build/reports-eco1/timing_excerpt.txt

eco-sensor-reports:
	@$(MAKE) --no-print-directory sensor-reports REPORT_RUN_DIR=$(SIGNOFF_OUT)/$(ECO_NAME) \
	  REPORTS_DIR=build/reports-eco1

# For example make eco-record-sensor-reports RUN="the whole sign-off run of the ECO at commit 956f860"
eco-record-sensor-reports:
	@$(MAKE) --no-print-directory record-sensor-reports REPORT_RUN_DIR=$(SIGNOFF_OUT)/$(ECO_NAME) \
	  REPORTS_DIR=build/reports-eco1 RECORD_SUFFIX=-eco1 RUN="$(RUN)"
