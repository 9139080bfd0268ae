# Targets of the layout that sign-off does not measure: SLVT share, IR drop at
# the sensor, reserved M7 tracks, utilization and the clock trees.
# Include after flow/flow.mk, whose paths and ORFS call these use.

ifndef RESULTS
$(error flow/checks.mk needs flow/flow.mk included first)
endif

CHECKS_DIR := build/checks
CHECK_DEF ?= $(RESULTS)/6_final.def
CHECK_IR_DIR ?= build/signoff/$(DESIGN_NAME)/ir
# --allow-unrouted lets a placed DEF through the M7 check
CHECK_M7_OPTIONS ?=
CHECK_ABSTRACT ?= views/$(DESIGN_NAME)/$(DESIGN_NAME).lef
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SDC ?= $(RESULTS)/6_final.sdc
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_BAD_DB ?= $(RESULTS)/3_place.odb
CLOCK_BAD_SDC ?= $(RESULTS)/3_place.sdc
TECH_LEF_FILE := $(KIT_LEF)/asap7_tech_1x_201209.lef

.PHONY: checks checks-selftest check-slvt check-sensor-ir check-m7-tracks check-utilization \
  check-clocks check-slvt-selftest check-sensor-ir-selftest check-m7-tracks-selftest \
  check-utilization-selftest check-clocks-selftest

checks: check-slvt check-sensor-ir check-m7-tracks check-utilization check-clocks
checks-selftest: check-slvt-selftest check-sensor-ir-selftest check-m7-tracks-selftest \
  check-utilization-selftest check-clocks-selftest

# $(call run_check,SCRIPT,ARGUMENTS): figures and verdict also in build/checks/SCRIPT.txt
run_check = mkdir -p $(CHECKS_DIR); python3 scripts/$(1) $(2) > $(CHECKS_DIR)/$(1).txt; \
  status=$$?; cat $(CHECKS_DIR)/$(1).txt; exit $$status

# $(call reject,SCRIPT,ARGUMENTS): the check must fail its bad case by its own
# bar (exit 1 and its FAIL verdict); a crash or unreadable input exits 2.
# A third argument names the report where a check has more than one bad case.
reject = mkdir -p $(CHECKS_DIR); report=$(CHECKS_DIR)/$(or $(strip $(3)),$(1)_bad).txt; \
  python3 scripts/$(1) $(2) > $$report; status=$$?; \
  if [ $$status -ne 1 ] || [ "$$(tail -1 $$report)" != "$(1): FAIL" ]; then \
    cat $$report; echo "$(1) did not reject its bad case (exit $$status)"; exit 1; \
  fi; \
  echo "$(1) rejected its bad case, as it must:"; grep FAIL $$report

check-slvt:
	@$(call run_check,check_slvt,--def $(CHECK_DEF) $(CHECK_LEFS))

check-slvt-selftest:
	@$(call reject,check_slvt,--def tests/cases/check_slvt_bad.def $(CHECK_LEFS))

# The sign-off run writes the voltage maps that this reads, so it comes first.
check-sensor-ir:
	@$(call run_check,check_sensor_ir,--def $(CHECK_DEF) --lef views/thermal_sensor.lef --maps $(CHECK_IR_DIR))

# Two bad cases: a drop over the bar, and maps whose sensor rows are not at
# the terminal nodes of the DEF's pin shapes.
check-sensor-ir-selftest:
	@$(call reject,check_sensor_ir,--def tests/cases/check_sensor_ir_bad/placed.def \
	  --lef views/thermal_sensor.lef --maps tests/cases/check_sensor_ir_bad)
	@$(call reject,check_sensor_ir,--def tests/cases/check_sensor_ir_stale/placed.def \
	  --lef views/thermal_sensor.lef --maps tests/cases/check_sensor_ir_stale)

# The committed abstract goes with the DEF: the top routes the buses over it.
check-m7-tracks:
	@$(call run_check,check_m7_tracks,--def $(CHECK_DEF) --abstract $(CHECK_ABSTRACT) \
	  --lef $(TECH_LEF_FILE) $(CHECK_M7_OPTIONS))

check-m7-tracks-selftest:
	@$(call reject,check_m7_tracks,--def tests/cases/check_m7_tracks_bad.def --lef $(TECH_LEF_FILE))
	@$(call reject,check_m7_tracks,--abstract tests/cases/check_m7_tracks_bad.lef --lef $(TECH_LEF_FILE),\
	  check_m7_tracks_abstract_bad)

check-utilization:
	@$(call run_check,check_utilization,--def $(CHECK_DEF) $(CHECK_LEFS) --config flow/config.mk)

check-utilization-selftest:
	@$(call reject,check_utilization,--def tests/cases/check_utilization_bad.def $(CHECK_LEFS) \
	  --config flow/config.mk)

# Clock trees, read by the layout tool through the ORFS run target. Without a
# SPEF (CLOCK_SPEF=) the parasitics are estimated from the placement, as for
# a database right after the clock tree stage.
# $(call report_clocks,DATABASE,SDC,SPEF,REPORT)
report_clocks = mkdir -p $(CHECKS_DIR); \
  CLOCK_TREE_DB=$(abspath $(1)) CLOCK_TREE_SDC=$(abspath $(2)) CLOCK_TREE_SPEF=$(if $(3),$(abspath $(3))) \
  CLOCK_TREE_REPORT=$(abspath $(4)) $(ORFS) run RUN_SCRIPT=$(abspath flow/report_clocks.tcl) \
  RUN_LOG_NAME_STEM=report_clocks > $(CHECKS_DIR)/report_clocks.log 2>&1; status=$$?

check-clocks:
	@rm -f $(CHECKS_DIR)/report_clocks.txt
	@$(call report_clocks,$(CLOCK_DB),$(CLOCK_SDC),$(CLOCK_SPEF),$(CHECKS_DIR)/report_clocks.txt); \
	  cat $(CHECKS_DIR)/report_clocks.txt 2>/dev/null || tail -20 $(CHECKS_DIR)/report_clocks.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 $(CHECKS_DIR)/report_clocks.txt)" = "report_clocks: PASS" ]

# The placed database has no tree, and the report must say so and fail.
check-clocks-selftest: $(CLOCK_BAD_DB)
	@rm -f $(CHECKS_DIR)/report_clocks_bad.txt
	@$(call report_clocks,$(CLOCK_BAD_DB),$(CLOCK_BAD_SDC),,$(CHECKS_DIR)/report_clocks_bad.txt); \
	  if [ $$status -eq 0 ] || ! grep -q "has no clock tree" $(CHECKS_DIR)/report_clocks_bad.txt \
	      || [ "$$(tail -1 $(CHECKS_DIR)/report_clocks_bad.txt)" != "report_clocks: FAIL" ]; then \
	    tail -20 $(CHECKS_DIR)/report_clocks.log; echo "report_clocks did not reject the placed database"; exit 1; \
	  fi; \
	  echo "report_clocks rejected the placed database, as it must:"; cat $(CHECKS_DIR)/report_clocks_bad.txt
