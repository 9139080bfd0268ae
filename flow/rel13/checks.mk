# Own checks of release 1.3: the clock trees at SS, TT and FF against 1.2's
# insertion and 1.3's macro offsets, and the scan chain table.
# Include after flow/rel12/checks.mk.

REL13_CHECKS_DIR := build/checks-rel13
REL13_CLOCK_DB ?= $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/rel13/6_final.odb
REL13_CLOCK_SDC ?= constraints/rel13/ackee_dir_func.sdc
REL13_CLOCK_SPEF_DIR ?= $(REL13_CHECKS_DIR)/spef
REL13_REL12_ORFS := $(ORFS) FLOW_VARIANT=rel13 NUM_CORES=$(REL12_CHECK_THREADS)

.PHONY: rel13-check-clocks rel13-check-clocks-selftest rel13-scan-table

$(REL13_CHECKS_DIR)/spef/$(DESIGN_NAME)_%.spef: $(REL13_CLOCK_DB) $(call content,flow/handoff_extract.tcl)
	@mkdir -p $(@D)
	@echo "rel13: $* parasitics of $<"
	@HANDOFF_DATABASE=$(abspath $<) HANDOFF_CORNER=$* HANDOFF_SPEF=$(abspath $@) \
	  $(REL13_REL12_ORFS) run RUN_SCRIPT=$(abspath flow/handoff_extract.tcl) RUN_LOG_NAME_STEM=rel13_extract_$* \
	  > $(@D)/extract_$*.log 2>&1 || (tail -20 $(@D)/extract_$*.log; rm -f $@; exit 1)

# The 1.2 clock check, with 1.3's targets: the mean insertion of 1.2 and the
# macro offsets of the 1.3 layout
rel13_clocks = export CLOCK_TREE_TARGETS=$(abspath flow/rel13/clock_targets.tcl); \
  $(call rel12_clocks,$(1),$(2),$(3),$(4))

rel13-check-clocks: $(call rel12_spef,$(REL13_CLOCK_SPEF_DIR))
	@$(call rel13_clocks,$(REL13_CLOCK_DB),$(REL13_CLOCK_SDC),$(REL13_CLOCK_SPEF_DIR),$(REL13_CHECKS_DIR)/clocks); \
	  cat $$summary; exit $$status

# Release 1.1's layout clocks the macros with the registers, so it must fail
# by the offset bar itself, with its verdict.
rel13-check-clocks-selftest: $(call rel12_spef,$(REL12_CLOCK_BAD_SPEF_DIR))
	@$(call rel13_clocks,$(REL12_CLOCK_BAD_DB),$(REL12_CLOCK_BAD_SDC),$(REL12_CLOCK_BAD_SPEF_DIR),$(REL13_CHECKS_DIR)/clocks_bad); \
	  if [ $$status -ne 1 ] || [ "$$(tail -1 $$summary)" != "report_clocks_rel12: FAIL" ] \
	      || ! grep -q '^clk macro clock offset: .* FAIL$$' $$summary; then \
	    cat $$summary; echo "the 1.3 clock check did not reject release 1.1's layout (status $$status)"; exit 1; \
	  fi; \
	  echo "the 1.3 clock check rejected release 1.1's layout, as it must:"; grep -E 'FAIL|^clk registers: .*release' $$summary

# Scan chain table
REL13_SCAN_REPORT ?= $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/rel13/scan_chains.rpt
REL13_SCAN_TABLE ?= flow/rel13/scan_chains.txt

rel13-scan-table:
	@$(MAKE) --no-print-directory rel12-scan-table REL12_SCAN_REPORT=$(REL13_SCAN_REPORT) REL12_SCAN_TABLE=$(REL13_SCAN_TABLE)
	@sed -i '1s/make rel12-scan-table/make rel13-scan-table/; 1s/the rel12 clock tree stage/the rel13 clock tree stage/' $(REL13_SCAN_TABLE)
