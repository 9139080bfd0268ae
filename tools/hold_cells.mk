# Cells inserted by hold repair in one flow variant, against the release's bound
# make check-hold-cells FLOW_VARIANT=base
# make check-hold-cells-selftest
# Include after flow/flow.mk, whose ORFS folders this reads.

ifndef ORFS_WORK
$(error tools/hold_cells.mk needs flow/flow.mk included first)
endif

# flow/flow.mk sets FLOW_VARIANT to base, so only a variant given on the
# command line or in the environment replaces rel12 here.
HOLD_CELLS_VARIANT := $(if $(filter command line environment,$(origin FLOW_VARIANT)),$(FLOW_VARIANT),rel12)
HOLD_CELLS_MAX ?= 4000
HOLD_CELLS_FINAL ?= $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/$(HOLD_CELLS_VARIANT)/6_final.def
HOLD_CELLS_REPORT_DIR := build/checks
HOLD_CELLS_CASES := tools/cases

# $(call count_hold_cells,LOGS,REPORTS,FINAL,OUTPUT)
count_hold_cells = python3 tools/count_hold_cells --logs $(1) --reports $(2) --final $(3) \
  --max $(HOLD_CELLS_MAX) > $(4)

.PHONY: check-hold-cells check-hold-cells-selftest

check-hold-cells:
	@mkdir -p $(HOLD_CELLS_REPORT_DIR)
	@$(call count_hold_cells,$(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/$(HOLD_CELLS_VARIANT),\
	  $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/$(HOLD_CELLS_VARIANT),$(HOLD_CELLS_FINAL),\
	  $(HOLD_CELLS_REPORT_DIR)/count_hold_cells.txt); \
	  status=$$?; cat $(HOLD_CELLS_REPORT_DIR)/count_hold_cells.txt; exit $$status

# Each bad case must fail by the count's own verdict (exit 1, FAIL as the
# last line) and for its own reason; exit 2 means it could not read the case.
# The case over inserts 4,135 cells, and the case missing has no log of
# global route.
# $(call reject_hold_case,CASE,REASON)
reject_hold_case = report=$(HOLD_CELLS_REPORT_DIR)/count_hold_cells_$(1).txt; \
  $(call count_hold_cells,$(HOLD_CELLS_CASES)/count_hold_cells_$(1)/logs,\
  $(HOLD_CELLS_CASES)/count_hold_cells_$(1)/reports,$(HOLD_CELLS_CASES)/count_hold_cells_final.def,$$report); \
  status=$$?; \
  if [ $$status -ne 1 ] || [ "$$(tail -1 $$report)" != "count_hold_cells: FAIL" ] \
      || ! grep -q "^FAIL: .*$(2)" $$report; then \
    cat $$report; echo "count_hold_cells did not reject the case $(1) (exit $$status)"; exit 1; \
  fi; \
  echo "count_hold_cells rejected the case $(1), as it must:"; grep FAIL $$report

check-hold-cells-selftest:
	@mkdir -p $(HOLD_CELLS_REPORT_DIR)
	@$(call reject_hold_case,over,over the bound of $(HOLD_CELLS_MAX))
	@$(call reject_hold_case,missing,5_1_grt.log is missing)
