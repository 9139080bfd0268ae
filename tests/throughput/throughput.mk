# Sustained workload at 1.2 GHz over 24 seeds
# make throughput              the 1.4 RTL and bench (build/rel14/src) against the 1.4 goal
# make throughput-selftest     the same check on the 1.1 RTL, which must fail
# make throughput-deeper-hold  the 1.1 RTL with a 12-entry device hold, which must fail too
# make slot-count              lost stage-1 slots by cause, 1.1 RTL and bench (SLOT_COUNT_SOURCES)
# make slot-count-selftest     the slot count on damaged copies of its logs, which it must reject
# Include after eco/eco.mk, rel14/rel14.mk and tools/bench.mk.

THROUGHPUT_BUILD := build/throughput
THROUGHPUT_SCRIPT := tests/throughput/throughput.py
THROUGHPUT_SEEDS := $(shell seq 1 24)
THROUGHPUT_PERIOD_NS := 0.832
THROUGHPUT_MEAN_MIN := 99.5
THROUGHPUT_WINDOW_MIN := 99.0
THROUGHPUT_JOBS ?= 4
THROUGHPUT_TIMEOUT_S := 120

THROUGHPUT_RTL ?= $(REL14_SOURCES)/rtl
THROUGHPUT_RTL_DESIGN ?= flow/rel14/design.json
THROUGHPUT_TB := $(REL14_SOURCES)/tb
THROUGHPUT_TB_DESIGN := flow/rel14/design.json

# Bench build
# The macros' models and the clock-gate cell come ahead of the RTL. slot_count
# is bound into every build: it only reads the design, and so each RTL tree
# needs one build.
THROUGHPUT_MODELS := views/fakeram_256x128.v views/fakeregfile_32x46.v views/thermal_sensor.v \
  tests/throughput/clock_gate_cell.sv
SLOT_COUNT_PROBE := tests/throughput/slot_count.sv

# $(call design_files,DESIGN_JSON,rtl|bench,DIR): the files of design.json's
# list, in its order, taken from DIR
design_files = $(addprefix $(3)/,$(notdir $(shell python3 -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] if sys.argv[2] == "rtl" else design["bench"]["files"]))' $(1) $(2))))

# slot_count reads bank_dispatch's queue depth from the design where the RTL declares it.
queue_depth_macro = $(if $(shell grep -sE '(parameter|localparam)[^;=]*\bDEPTH\b' $(1)/bank_dispatch.sv),BANK_DISPATCH_DEPTH)

# $(call workload_bench,RTL_DIR,RTL_DESIGN,TB_DIR,TB_DESIGN): shell lines that
# leave the bench binary in $$binary. A build is kept in benches/KEY, KEY the
# checksum of its files and settings, and is reused by any target with the
# same ones. It is made under another name and renamed when complete, so that
# a build that stopped half way is never taken.
bench_files = $(THROUGHPUT_MODELS) $(call design_files,$(2),rtl,$(1)) $(call design_files,$(4),bench,$(3)) \
  $(SLOT_COUNT_PROBE)
workload_bench = files="$(bench_files)"; \
  for file in $$files; do \
    [ -f $$file ] || { echo "bench build: $$file is missing"; exit 2; }; \
  done; \
  key=$$( (md5sum $$files tools/bench.mk | cut -d' ' -f1; echo "$(call queue_depth_macro,$(1))") \
    | md5sum | cut -c1-16); \
  benches=$(THROUGHPUT_BUILD)/benches; \
  binary=$$benches/$$key/bench; \
  started=$$(date +%s%N); \
  if [ -x $$binary ]; then \
    echo "bench: build $$key reused, RTL $(1), bench $(3)"; \
  else \
    partial=$$benches/partial.$$key.$$$$; \
    rm -rf $$partial; \
    $(call bench_build,ackee_dir_tb,$$partial,$$files,$(3) $(1),$(call queue_depth_macro,$(1))) || exit 2; \
    mv -T $$partial $$benches/$$key 2> /dev/null || rm -rf $$partial; \
    echo "bench: build $$key made in $$(( ($$(date +%s%N) - started) / 1000000 )) ms, RTL $(1), bench $(3)"; \
  fi

# $(call workload_runs,BINARY,RUN_DIR): every seed, THROUGHPUT_JOBS at a time,
# each leaving its log and its exit status (124 on the time-out)
workload_runs = rm -rf $(2) && mkdir -p $(2) && started=$$(date +%s%N) && \
  printf '%s\n' $(THROUGHPUT_SEEDS) | xargs -P $(THROUGHPUT_JOBS) -I @ sh -c \
    'timeout $(THROUGHPUT_TIMEOUT_S) "$$0" +test=workload +seed=@ +period_ns=$(THROUGHPUT_PERIOD_NS) \
     > $(2)/seed_@.log 2>&1; echo $$? > $(2)/seed_@.status' $(1); \
  echo "runs: $(words $(THROUGHPUT_SEEDS)) seeds in $$(( ($$(date +%s%N) - started) / 1000000 )) ms, $(THROUGHPUT_JOBS) at a time"

# $(call workload_report,check|slots,RTL_DIR,TB_DIR,RUN_DIR,REPORT,TITLE): the
# script's exit status is 0 on a pass, 1 on a missed criterion and 2 when it
# could not read the runs
workload_report = python3 $(THROUGHPUT_SCRIPT) $(1) $(4) --seeds $(THROUGHPUT_SEEDS) \
  --period $(THROUGHPUT_PERIOD_NS) --mean-min $(THROUGHPUT_MEAN_MIN) --window-min $(THROUGHPUT_WINDOW_MIN) \
  --rtl $(2) --bench $(3) --binary $$binary $(if $(6),--title "$(6)") --out $(5)

# $(call throughput_check,RTL_DIR,RTL_DESIGN,TB_DIR,TB_DESIGN,RUN_DIR)
throughput_check = $(call workload_bench,$(1),$(2),$(3),$(4)); \
  $(call workload_runs,$$binary,$(5)); \
  $(call workload_report,check,$(1),$(3),$(5),$(5)/check.txt)

# A check that failed on its criteria ends on "throughput: FAIL" after one
# "FAIL:" line a missed criterion, with exit status 1. Anything else, a pass
# or a check that could not run, fails the target.
# $(call expect_throughput_fail,LOG,TARGET), after status=$$?
expect_throughput_fail = \
  if [ $$status -eq 1 ] && [ "$$(tail -1 $(1))" = "throughput: FAIL" ] \
      && grep -qE '^FAIL: (host|device) (mean .* is below|window of seed .* below)' $(1); then \
    echo "$(2): PASS, the check failed on its criteria, as it must"; \
  else \
    echo "$(2): FAIL, the check gave exit $$status and no verdict of FAIL on its criteria"; exit 1; \
  fi

.PHONY: throughput throughput-selftest throughput-deeper-hold slot-count slot-count-selftest

throughput: $(REL14_STAMP)
	@$(call throughput_check,$(THROUGHPUT_RTL),$(THROUGHPUT_RTL_DESIGN),$(THROUGHPUT_TB),$(THROUGHPUT_TB_DESIGN),\
	  $(THROUGHPUT_BUILD)/rel14)

# The 1.1 RTL with the 1.4 bench
throughput-selftest: $(ECO_STAMP) $(REL14_STAMP)
	@mkdir -p $(THROUGHPUT_BUILD)
	@($(call throughput_check,$(ECO_SOURCES)/rtl,eco/design.json,$(THROUGHPUT_TB),$(THROUGHPUT_TB_DESIGN),\
	  $(THROUGHPUT_BUILD)/selftest)) > $(THROUGHPUT_BUILD)/selftest.log 2>&1; \
	status=$$?; \
	cat $(THROUGHPUT_BUILD)/selftest.log; \
	$(call expect_throughput_fail,$(THROUGHPUT_BUILD)/selftest.log,$@)

# Run record Throughput 1, deeper device hold. The slot count of the same
# runs must still reconcile, since slot_count reads the entry count from the
# design.
DEEPER_HOLD_PATCH := tests/throughput/deeper_hold.patch
DEEPER_HOLD_BUILD := $(THROUGHPUT_BUILD)/deeper-hold
DEEPER_HOLD_SOURCES := $(DEEPER_HOLD_BUILD)/src

throughput-deeper-hold: $(ECO_STAMP)
	@rm -rf $(DEEPER_HOLD_BUILD) && mkdir -p $(DEEPER_HOLD_SOURCES)
	@cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(DEEPER_HOLD_SOURCES)/
	patch -p1 -s -d $(DEEPER_HOLD_SOURCES) < $(DEEPER_HOLD_PATCH)
	@($(call throughput_check,$(DEEPER_HOLD_SOURCES)/rtl,eco/design.json,$(DEEPER_HOLD_SOURCES)/tb,eco/design.json,\
	  $(DEEPER_HOLD_BUILD)/runs)) > $(DEEPER_HOLD_BUILD)/check.log 2>&1; \
	status=$$?; \
	cat $(DEEPER_HOLD_BUILD)/check.log; \
	$(call expect_throughput_fail,$(DEEPER_HOLD_BUILD)/check.log,$@)
	@$(call workload_bench,$(DEEPER_HOLD_SOURCES)/rtl,eco/design.json,$(DEEPER_HOLD_SOURCES)/tb,eco/design.json) \
	  > /dev/null; \
	$(call workload_report,slots,$(DEEPER_HOLD_SOURCES)/rtl,$(DEEPER_HOLD_SOURCES)/tb,$(DEEPER_HOLD_BUILD)/runs,\
	  $(DEEPER_HOLD_BUILD)/slots.txt)

# Slot count
# On the 1.1 sources the table is also the committed excerpt.
SLOT_COUNT_SOURCES ?= $(ECO_SOURCES)
SLOT_COUNT_DESIGN ?= eco/design.json
SLOT_COUNT_RUNS := $(THROUGHPUT_BUILD)/slot-count
SLOT_COUNT_RECORD := $(if $(filter $(ECO_SOURCES),$(SLOT_COUNT_SOURCES)),runs/throughput-slots-1.1.txt)
SLOT_COUNT_TITLE := Generated by make slot-count (tests/throughput/throughput.mk) with slot_count bound into the \
  bench, SLOT_COUNT_SOURCES=$(SLOT_COUNT_SOURCES).

slot-count: $(ECO_STAMP)
	@$(call workload_bench,$(SLOT_COUNT_SOURCES)/rtl,$(SLOT_COUNT_DESIGN),$(SLOT_COUNT_SOURCES)/tb,$(SLOT_COUNT_DESIGN)); \
	$(call workload_runs,$$binary,$(SLOT_COUNT_RUNS)); \
	$(call workload_report,slots,$(SLOT_COUNT_SOURCES)/rtl,$(SLOT_COUNT_SOURCES)/tb,$(SLOT_COUNT_RUNS),\
	  $(SLOT_COUNT_RUNS)/slots.txt,$(SLOT_COUNT_TITLE)); \
	status=$$?; \
	if [ $$status -eq 0 ] && [ -n "$(SLOT_COUNT_RECORD)" ]; then \
	  cp $(SLOT_COUNT_RUNS)/slots.txt $(SLOT_COUNT_RECORD); echo "slot count: table written to $(SLOT_COUNT_RECORD)"; \
	fi; \
	exit $$status

# Two damaged copies of the slot count's logs: one run's host check set to 3,
# and one run without its device lost line. The first must fail on the check
# (exit 1), the second as unreadable (exit 2).
SLOT_COUNT_CASES := $(THROUGHPUT_BUILD)/slot-count-cases

# $(call reject_slot_case,CASE,SED_EDIT,STATUS,MESSAGE)
reject_slot_case = rm -rf $(SLOT_COUNT_CASES)/$(1) && cp -r $(SLOT_COUNT_RUNS) $(SLOT_COUNT_CASES)/$(1) && \
  sed -i -e '$(2)' $(SLOT_COUNT_CASES)/$(1)/seed_5.log && \
  ! cmp -s $(SLOT_COUNT_RUNS)/seed_5.log $(SLOT_COUNT_CASES)/$(1)/seed_5.log || \
  { echo "slot-count-selftest: FAIL, the edit of case $(1) changed nothing"; exit 1; }; \
  binary=case; \
  $(call workload_report,slots,$(1),$(1),$(SLOT_COUNT_CASES)/$(1),$(SLOT_COUNT_CASES)/$(1).txt) > /dev/null; \
  status=$$?; \
  if [ $$status -ne $(3) ] || ! grep -q '$(4)' $(SLOT_COUNT_CASES)/$(1).txt; then \
    tail -5 $(SLOT_COUNT_CASES)/$(1).txt; \
    echo "slot-count-selftest: FAIL, the slot count did not reject the case $(1) (exit $$status)"; exit 1; \
  fi; \
  echo "slot count rejected the case $(1), as it must:"; grep -E '^(FAIL|ERROR):' $(SLOT_COUNT_CASES)/$(1).txt

slot-count-selftest: slot-count
	@mkdir -p $(SLOT_COUNT_CASES)
	@$(call reject_slot_case,check,s/^\(SLOTS host waiting .* check\) 0$$/\1 3/,1,^FAIL: seed 5: host check is 3)
	@$(call reject_slot_case,missing,/^SLOTS dev lost /d,2,^ERROR: seed 5: no SLOTS dev lost line)
