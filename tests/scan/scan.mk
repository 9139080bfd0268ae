# Scan shift simulation of the laid-out netlist, from the project root:
# make -f tests/scan/scan.mk scan-shift
# make -f tests/scan/scan.mk scan-shift-selftest
# make -f tests/scan/scan.mk scan-shift SCAN_DATABASE=build/ref_place/3_place.odb SCAN_STITCH_REPORT=

ifndef four_state_sim
include tools/sims.mk
endif

# The routed design of the flow, with the stitcher's report of the same run.
# For the placed design, pass its database and an empty SCAN_STITCH_REPORT.
SCAN_DATABASE ?= build/flow/orfs/results/asap7/ackee_dir/base/6_final.odb
SCAN_STITCH_REPORT ?= build/flow/orfs/reports/asap7/ackee_dir/base/scan_chains.rpt
SCAN_BUILD := $(SIM_BUILD)/scan
SCAN_BAD_CHAIN ?= 5

# Cell models: the kit has RVT models only, so the netlist for simulation
# names every LVT and SLVT cell by its RVT twin, which has the same function.
SCAN_MODELS := $(addprefix $(ASAP7_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v) \
  views/fakeram_256x128.v views/fakeregfile_32x46.v views/thermal_sensor.v

# $(call scan_file_list,NETLIST,LIST)
scan_file_list = printf '%s\n' $(abspath rtl/ackee_pkg.sv $(SCAN_MODELS) $(1) tests/scan/scan_shift_tb.sv) > $(2)

.PHONY: scan-shift scan-shift-selftest scan-netlist

# Written again on every run, so a change of SCAN_DATABASE never leaves a
# stale netlist behind (under 5 s for 90,000 cells)
scan-netlist:
	@test -f $(SCAN_DATABASE) || (echo "scan: no database $(SCAN_DATABASE)"; exit 1)
	@rm -rf $(SCAN_BUILD)/good && mkdir -p $(SCAN_BUILD)/good
	$(call layout_netlist,$(SCAN_DATABASE),$(SCAN_BUILD)/netlist.v)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(SCAN_BUILD)/netlist.v > $(SCAN_BUILD)/good/netlist_rvt.v
	python3 tests/scan/trace_chains.py $(SCAN_BUILD)/good/netlist_rvt.v \
	  --include $(SCAN_BUILD)/good/chains.svh --table $(SCAN_BUILD)/good/chains.rpt \
	  $(if $(SCAN_STITCH_REPORT),--stitch-report $(SCAN_STITCH_REPORT))

scan-shift: scan-netlist
	@$(call scan_file_list,$(SCAN_BUILD)/good/netlist_rvt.v,$(SCAN_BUILD)/good/files.f)
	@start=$$(date +%s); \
	$(call four_state_sim,$(SCAN_BUILD)/good,$(SCAN_BUILD)/good/files.f,scan_shift_tb,$(SCAN_BUILD)/good/sim.log); \
	status=$$?; \
	grep -E '^chain .*: (PASS|FAIL)|^scan shift:' $(SCAN_BUILD)/good/sim.log; \
	echo "scan-shift: $(SCAN_DATABASE), simulation exit $$status in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_BUILD)/good/sim.log; then \
	  tail -20 $(SCAN_BUILD)/good/sim.log; echo "scan-shift: FAIL"; exit 1; fi; \
	echo "scan-shift: PASS"

# One link of a chain is broken in a copy of the netlist, while the bench
# keeps the lengths traced from the intact one. That chain alone must fail.
scan-shift-selftest: scan-netlist
	@mkdir -p $(SCAN_BUILD)/bad
	python3 tests/cases/scan_skip_flop.py --chain $(SCAN_BAD_CHAIN) \
	  $(SCAN_BUILD)/good/netlist_rvt.v $(SCAN_BUILD)/bad/netlist_rvt.v
	@cp $(SCAN_BUILD)/good/chains.svh $(SCAN_BUILD)/bad/chains.svh
	@$(call scan_file_list,$(SCAN_BUILD)/bad/netlist_rvt.v,$(SCAN_BUILD)/bad/files.f)
	@start=$$(date +%s); \
	$(call four_state_sim,$(SCAN_BUILD)/bad,$(SCAN_BUILD)/bad/files.f,scan_shift_tb,$(SCAN_BUILD)/bad/sim.log); \
	status=$$?; \
	grep -E ': FAIL|^scan shift:' $(SCAN_BUILD)/bad/sim.log; \
	echo "scan-shift-selftest: simulation exit $$status in $$(( $$(date +%s) - start )) s"; \
	failing=$$(grep -c '^chain .*: FAIL' $(SCAN_BUILD)/bad/sim.log); \
	if [ $$status -ne 0 ] && grep -q 'SCAN SHIFT FAIL' $(SCAN_BUILD)/bad/sim.log \
	  && grep -q '^chain $(SCAN_BAD_CHAIN) .*: FAIL' $(SCAN_BUILD)/bad/sim.log && [ "$$failing" -eq 1 ]; then \
	  echo "scan-shift-selftest: PASS, chain $(SCAN_BAD_CHAIN) alone failed on the broken copy"; \
	else \
	  tail -20 $(SCAN_BUILD)/bad/sim.log; echo "scan-shift-selftest: FAIL, no verdict on chain $(SCAN_BAD_CHAIN)"; exit 1; fi
