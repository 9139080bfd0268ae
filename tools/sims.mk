# Simulation commands (Poppy, and laypnr for netlists of the layout)
# make reset-x            control outputs known after the minimum resets
# make reset-x-selftest   the same bench fails on tests/cases/reset_x_bad.sed

POPPY ?= poppy
LAYPNR ?= $(shell command -v laypnr)
export FLOW_HOME ?= /opt/orfs/flow

SIM_BUILD ?= build/sims
ASAP7_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# $(call layout_netlist,DATABASE,NETLIST): netlist of a laypnr database
layout_netlist = DATABASE=$(abspath $(1)) NETLIST=$(abspath $(2)) $(LAYPNR) -exit -no_init -threads 4 \
  tests/scan/write_netlist.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)

# $(call four_state_sim,RUN_DIR,FILE_LIST,TOP,LOG): runs in RUN_DIR, which
# also holds the include files of the bench; the exit status is the simulator's
four_state_sim = (cd $(1) && $(POPPY) sim -f $(abspath $(2)) +incdir+. --top $(3) -nospecify \
  --timescale 1ns/1ps --seed 1 --threads 4 > $(abspath $(4)) 2>&1)

# Reset run
RESET_BUILD := $(SIM_BUILD)/reset
RESET_TOP := reset_x_tb
RESET_BENCH := tests/reset/reset_x_tb.sv
RESET_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The RTL's clock gate instantiates the kit's ICGx1.
RESET_MODELS := views/fakeram_256x128.v views/fakeregfile_32x46.v views/thermal_sensor.v \
  $(ASAP7_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_BAD_EDIT := tests/cases/reset_x_bad.sed
RESET_BAD_FILE := rtl/host_ingress.sv

# $(call reset_file_list,RTL_FILES,LIST)
reset_file_list = mkdir -p $(dir $(2)) && \
  printf '%s\n' $(abspath $(1) $(RESET_MODELS) $(RESET_BENCH)) > $(2)

.PHONY: reset-x reset-x-selftest

reset-x:
	@$(call reset_file_list,$(RESET_RTL),$(RESET_BUILD)/good/files.f)
	@start=$$(date +%s); \
	$(call four_state_sim,$(RESET_BUILD)/good,$(RESET_BUILD)/good/files.f,$(RESET_TOP),$(RESET_BUILD)/good/sim.log); \
	status=$$?; \
	grep -E ': (PASS|FAIL)|not checked|first high|^reset x:' $(RESET_BUILD)/good/sim.log; \
	echo "reset-x: simulation exit $$status in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET X PASS' $(RESET_BUILD)/good/sim.log; then \
	  tail -20 $(RESET_BUILD)/good/sim.log; echo "reset-x: FAIL"; exit 1; fi; \
	echo "reset-x: PASS"

# The broken copy must differ from the RTL, and the run must end on the
# bench's own verdict with the damaged output named, not on a crash.
reset-x-selftest:
	@mkdir -p $(RESET_BUILD)/bad
	@sed -f $(RESET_BAD_EDIT) $(RESET_BAD_FILE) > $(RESET_BUILD)/bad/$(notdir $(RESET_BAD_FILE))
	@if cmp -s $(RESET_BAD_FILE) $(RESET_BUILD)/bad/$(notdir $(RESET_BAD_FILE)); then \
	  echo "reset-x-selftest: FAIL, $(RESET_BAD_EDIT) changed nothing in $(RESET_BAD_FILE)"; exit 1; fi
	@$(call reset_file_list,$(filter-out $(RESET_BAD_FILE),$(RESET_RTL)) \
	  $(RESET_BUILD)/bad/$(notdir $(RESET_BAD_FILE)),$(RESET_BUILD)/bad/files.f)
	@start=$$(date +%s); \
	$(call four_state_sim,$(RESET_BUILD)/bad,$(RESET_BUILD)/bad/files.f,$(RESET_TOP),$(RESET_BUILD)/bad/sim.log); \
	status=$$?; \
	grep -E ': FAIL|^reset x:' $(RESET_BUILD)/bad/sim.log; \
	echo "reset-x-selftest: simulation exit $$status in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] && grep -q 'RESET X FAIL' $(RESET_BUILD)/bad/sim.log \
	  && grep -q '^host_req_ready X or Z' $(RESET_BUILD)/bad/sim.log; then \
	  echo "reset-x-selftest: PASS, the bench failed on the broken copy"; \
	else \
	  tail -20 $(RESET_BUILD)/bad/sim.log; echo "reset-x-selftest: FAIL, no verdict against the broken copy"; exit 1; fi
