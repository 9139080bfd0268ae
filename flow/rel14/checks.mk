# Own checks of release 1.4: the clock trees at SS, TT and FF against 1.2's
# insertion and the macro offsets, and the scan chain table.
# Include after flow/rel13/checks.mk.

REL14_CHECKS_DIR := build/checks-rel14
REL14_CLOCK_DB ?= $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/rel14/6_final.odb
REL14_CLOCK_SDC ?= constraints/rel13/ackee_dir_func.sdc
REL14_CLOCK_SPEF_DIR ?= $(REL14_CHECKS_DIR)/spef
REL14_CHECK_ORFS := $(ORFS) FLOW_VARIANT=rel14 NUM_CORES=$(REL12_CHECK_THREADS)

.PHONY: rel14-check-clocks rel14-check-clocks-selftest rel14-scan-table

$(REL14_CHECKS_DIR)/spef/$(DESIGN_NAME)_%.spef: $(REL14_CLOCK_DB) $(call content,flow/handoff_extract.tcl)
	@mkdir -p $(@D)
	@echo "rel14: $* parasitics of $<"
	@HANDOFF_DATABASE=$(abspath $<) HANDOFF_CORNER=$* HANDOFF_SPEF=$(abspath $@) \
	  $(REL14_CHECK_ORFS) run RUN_SCRIPT=$(abspath flow/handoff_extract.tcl) RUN_LOG_NAME_STEM=rel14_extract_$* \
	  > $(@D)/extract_$*.log 2>&1 || (tail -20 $(@D)/extract_$*.log; rm -f $@; exit 1)

# The 1.2 clock check, with 1.4's targets: the mean insertion of 1.2 within
# 5 ps and the macro offsets
rel14_clocks = export CLOCK_TREE_TARGETS=$(abspath flow/rel14/clock_targets.tcl); \
  $(call rel12_clocks,$(1),$(2),$(3),$(4))

rel14-check-clocks: $(call rel12_spef,$(REL14_CLOCK_SPEF_DIR))
	@$(call rel14_clocks,$(REL14_CLOCK_DB),$(REL14_CLOCK_SDC),$(REL14_CLOCK_SPEF_DIR),$(REL14_CHECKS_DIR)/clocks); \
	  cat $$summary; exit $$status

# Release 1.1's layout clocks the macros with the registers, so it must fail
# by the offset bar itself, with its verdict.
rel14-check-clocks-selftest: $(call rel12_spef,$(REL12_CLOCK_BAD_SPEF_DIR))
	@$(call rel14_clocks,$(REL12_CLOCK_BAD_DB),$(REL12_CLOCK_BAD_SDC),$(REL12_CLOCK_BAD_SPEF_DIR),$(REL14_CHECKS_DIR)/clocks_bad); \
	  if [ $$status -ne 1 ] || [ "$$(tail -1 $$summary)" != "report_clocks_rel12: FAIL" ] \
	      || ! grep -q '^clk macro clock offset: .* FAIL$$' $$summary; then \
	    cat $$summary; echo "the 1.4 clock check did not reject release 1.1's layout (status $$status)"; exit 1; \
	  fi; \
	  echo "the 1.4 clock check rejected release 1.1's layout, as it must:"; grep -E 'FAIL|^clk registers: .*release' $$summary

# Scan chain table
REL14_SCAN_REPORT ?= $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/rel14/scan_chains.rpt
REL14_SCAN_TABLE ?= flow/rel14/scan_chains.txt

rel14-scan-table:
	@$(MAKE) --no-print-directory rel12-scan-table REL12_SCAN_REPORT=$(REL14_SCAN_REPORT) REL12_SCAN_TABLE=$(REL14_SCAN_TABLE)
	@sed -i '1s/make rel12-scan-table/make rel14-scan-table/; 1s/the rel12 clock tree stage/the rel14 clock tree stage/' $(REL14_SCAN_TABLE)
