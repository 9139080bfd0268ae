# Own checks of release 1.5: the clock trees at SS, TT and FF against 1.2's
# insertion and the macro offsets, and the scan chain table.
# Include after flow/rel13/checks.mk.

REL15_CHECKS_DIR := build/checks-rel15
REL15_CLOCK_DB ?= $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/rel15/6_final.odb
REL15_CLOCK_SDC ?= constraints/rel13/ackee_dir_func.sdc
REL15_CLOCK_SPEF_DIR ?= $(REL15_CHECKS_DIR)/spef
REL15_CHECK_ORFS := $(ORFS) FLOW_VARIANT=rel15 NUM_CORES=$(REL12_CHECK_THREADS)

.PHONY: rel15-check-clocks rel15-check-clocks-selftest rel15-scan-table

$(REL15_CHECKS_DIR)/spef/$(DESIGN_NAME)_%.spef: $(REL15_CLOCK_DB) $(call content,flow/handoff_extract.tcl)
	@mkdir -p $(@D)
	@echo "rel15: $* parasitics of $<"
	@HANDOFF_DATABASE=$(abspath $<) HANDOFF_CORNER=$* HANDOFF_SPEF=$(abspath $@) \
	  $(REL15_CHECK_ORFS) run RUN_SCRIPT=$(abspath flow/handoff_extract.tcl) RUN_LOG_NAME_STEM=rel15_extract_$* \
	  > $(@D)/extract_$*.log 2>&1 || (tail -20 $(@D)/extract_$*.log; rm -f $@; exit 1)

# The 1.2 clock check, with 1.5's targets: the mean insertion of 1.2 within
# 5 ps and the macro offsets
rel15_clocks = export CLOCK_TREE_TARGETS=$(abspath flow/rel15/clock_targets.tcl); \
  $(call rel12_clocks,$(1),$(2),$(3),$(4))

rel15-check-clocks: $(call rel12_spef,$(REL15_CLOCK_SPEF_DIR))
	@$(call rel15_clocks,$(REL15_CLOCK_DB),$(REL15_CLOCK_SDC),$(REL15_CLOCK_SPEF_DIR),$(REL15_CHECKS_DIR)/clocks); \
	  cat $$summary; exit $$status

# Release 1.1's layout clocks the macros with the registers, so it must fail
# by the offset bar itself, with its verdict.
rel15-check-clocks-selftest: $(call rel12_spef,$(REL12_CLOCK_BAD_SPEF_DIR))
	@$(call rel15_clocks,$(REL12_CLOCK_BAD_DB),$(REL12_CLOCK_BAD_SDC),$(REL12_CLOCK_BAD_SPEF_DIR),$(REL15_CHECKS_DIR)/clocks_bad); \
	  if [ $$status -ne 1 ] || [ "$$(tail -1 $$summary)" != "report_clocks_rel12: FAIL" ] \
	      || ! grep -q '^clk macro clock offset: .* FAIL$$' $$summary; then \
	    cat $$summary; echo "the 1.5 clock check did not reject release 1.1's layout (status $$status)"; exit 1; \
	  fi; \
	  echo "the 1.5 clock check rejected release 1.1's layout, as it must:"; grep -E 'FAIL|^clk registers: .*release' $$summary

# Scan chain table
REL15_SCAN_REPORT ?= $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/rel15/scan_chains.rpt
REL15_SCAN_TABLE ?= flow/rel15/scan_chains.txt

rel15-scan-table:
	@$(MAKE) --no-print-directory rel12-scan-table REL12_SCAN_REPORT=$(REL15_SCAN_REPORT) REL12_SCAN_TABLE=$(REL15_SCAN_TABLE)
	@sed -i '1s/make rel12-scan-table/make rel15-scan-table/; 1s/the rel12 clock tree stage/the rel15 clock tree stage/' $(REL15_SCAN_TABLE)
