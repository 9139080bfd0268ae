# Own checks of release 1.2, included after flow/checks.mk and eco/eco.mk

ifndef report_clocks
$(error flow/rel12/checks.mk needs flow/checks.mk included first)
endif

REL12_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/rel12
REL12_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/rel12
REL12_CHECKS_DIR := build/checks-rel12
REL12_CORNERS := SS TT FF
# Runs repeat exactly only at a fixed thread count.
REL12_CHECK_THREADS ?= 4
REL12_ORFS := $(ORFS) FLOW_VARIANT=rel12 NUM_CORES=$(REL12_CHECK_THREADS)

# Clock trees
# One DESIGN_NAME_CORNER.spef a corner, as in the hand-off views
REL12_CLOCK_DB ?= $(REL12_RESULTS)/6_final.odb
REL12_CLOCK_SDC ?= $(FUNC_SDC)
REL12_CLOCK_SPEF_DIR ?= $(REL12_CHECKS_DIR)/spef
# Release 1.1's layout clocks the macros with the registers, so it misses the
# offset bar and nothing else.
REL12_CLOCK_BAD_DB ?= $(ECO_RESULTS)/6_final.odb
REL12_CLOCK_BAD_SDC ?= $(FUNC_SDC)
REL12_CLOCK_BAD_SPEF_DIR ?= build/handoff-eco1/spef

rel12_spef = $(foreach corner,$(REL12_CORNERS),$(1)/$(DESIGN_NAME)_$(corner).spef)

.PHONY: rel12-check-clocks rel12-check-clocks-selftest rel12-clock-spef rel12-scan-table

$(REL12_CHECKS_DIR)/spef/$(DESIGN_NAME)_%.spef: $(REL12_CLOCK_DB) $(call content,flow/handoff_extract.tcl)
	@mkdir -p $(@D)
	@echo "rel12: $* parasitics of $<"
	@HANDOFF_DATABASE=$(abspath $<) HANDOFF_CORNER=$* HANDOFF_SPEF=$(abspath $@) \
	  $(REL12_ORFS) run RUN_SCRIPT=$(abspath flow/handoff_extract.tcl) RUN_LOG_NAME_STEM=rel12_extract_$* \
	  > $(@D)/extract_$*.log 2>&1 || (tail -20 $(@D)/extract_$*.log; rm -f $@; exit 1)

rel12-clock-spef: $(call rel12_spef,$(REL12_CLOCK_SPEF_DIR))

# $(call rel12_clocks,DATABASE,SDC,SPEF_DIR,DIR) leaves status 1 for a missed
# bar and 2 for a report without a verdict.
# The shared check counts the macro clock pins as registers, because STA does
# not see them as macros, so its skew bar spans the early macro clocks too.
rel12_clocks = rm -rf $(4); mkdir -p $(4); summary=$(4)/report_clocks_rel12.txt; status=0; \
  $(MAKE) --no-print-directory check-clocks FLOW_VARIANT=rel12 FLOW_THREADS=$(REL12_CHECK_THREADS) \
    CHECKS_DIR=$(4) CLOCK_DB=$(1) CLOCK_SDC=$(2) CLOCK_SPEF=$(3)/$(DESIGN_NAME)_SS.spef > /dev/null 2>&1; \
  shared=$$?; \
  cat $(4)/report_clocks.txt > $$summary 2>/dev/null; \
  case "$$shared $$(tail -1 $(4)/report_clocks.txt 2>/dev/null)" in \
    "0 report_clocks: PASS") ;; \
    [1-9]*" report_clocks: FAIL") status=1 ;; \
    *) echo "report_clocks: no verdict (log $(4)/report_clocks.log)" >> $$summary; status=2 ;; \
  esac; \
  for corner in $(REL12_CORNERS); do \
    report=$(4)/report_clocks_rel12_$$corner.txt; \
    CLOCK_TREE_CORNER=$$corner CLOCK_TREE_DB=$(abspath $(1)) CLOCK_TREE_SDC=$(abspath $(2)) \
      CLOCK_TREE_SPEF=$(abspath $(3))/$(DESIGN_NAME)_$$corner.spef CLOCK_TREE_REPORT=$(abspath $(4))/report_clocks_rel12_$$corner.txt \
      $(REL12_ORFS) run RUN_SCRIPT=$(abspath flow/rel12/report_clocks.tcl) RUN_LOG_NAME_STEM=report_clocks_rel12_$$corner \
      > $(4)/report_clocks_rel12_$$corner.log 2>&1; \
    session=$$?; \
    cat $$report >> $$summary 2>/dev/null; \
    case "$$session $$(tail -1 $$report 2>/dev/null)" in \
      "0 report_clocks_rel12 $$corner: PASS") ;; \
      [1-9]*" report_clocks_rel12 $$corner: FAIL") [ $$status -eq 2 ] || status=1 ;; \
      *) echo "report_clocks_rel12 $$corner: no verdict (log $(4)/report_clocks_rel12_$$corner.log)" >> $$summary; status=2 ;; \
    esac; \
  done; \
  echo "report_clocks_rel12: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" >> $$summary

rel12-check-clocks: $(call rel12_spef,$(REL12_CLOCK_SPEF_DIR))
	@$(call rel12_clocks,$(REL12_CLOCK_DB),$(REL12_CLOCK_SDC),$(REL12_CLOCK_SPEF_DIR),$(REL12_CHECKS_DIR)/clocks); \
	  cat $$summary; exit $$status

# The bad case must fail by the offset bar itself, with its verdict.
rel12-check-clocks-selftest: $(call rel12_spef,$(REL12_CLOCK_BAD_SPEF_DIR))
	@$(call rel12_clocks,$(REL12_CLOCK_BAD_DB),$(REL12_CLOCK_BAD_SDC),$(REL12_CLOCK_BAD_SPEF_DIR),$(REL12_CHECKS_DIR)/clocks_bad); \
	  if [ $$status -ne 1 ] || [ "$$(tail -1 $$summary)" != "report_clocks_rel12: FAIL" ] \
	      || ! grep -q '^clk macro clock offset: .* FAIL$$' $$summary; then \
	    cat $$summary; echo "report_clocks_rel12 did not reject release 1.1's layout (status $$status)"; exit 1; \
	  fi; \
	  echo "report_clocks_rel12 rejected release 1.1's layout, as it must:"; grep -E 'FAIL|^clk registers: .*release' $$summary

# Scan chain table
# Written without DEF's escapes, as the floorplan check names flops
REL12_SCAN_REPORT ?= $(REL12_REPORTS)/scan_chains.rpt
REL12_SCAN_TABLE ?= flow/rel12/scan_chains.txt

rel12-scan-table:
	@test -f $(REL12_SCAN_REPORT) || { echo "rel12-scan-table: no $(REL12_SCAN_REPORT)"; exit 1; }
	@[ "$$(head -1 $(REL12_SCAN_REPORT))" = "chain domain flops first last" ] && \
	  awk 'NR > 1 && NF != 5 { exit 1 }' $(REL12_SCAN_REPORT) || \
	  { echo "rel12-scan-table: $(REL12_SCAN_REPORT) is not a table of chain, domain, flops, first and last"; exit 1; }
	@{ echo "# Generated by make rel12-scan-table from scan_chains.rpt of the rel12 clock tree stage (flow/rel12/scan_order.tcl)"; \
	  sed 's/\\//g' $(REL12_SCAN_REPORT); } > $(REL12_SCAN_TABLE)
	@echo "rel12-scan-table: $$(($$(wc -l < $(REL12_SCAN_TABLE)) - 2)) chains in $(REL12_SCAN_TABLE)"
