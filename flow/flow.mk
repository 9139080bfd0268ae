# Physical flow of ackee_dir up to a placed design: synthesis, ORFS stages,
# the early sign-off run, equivalence and the floorplan check.
# Run from the project root: make -f flow/flow.mk place

# Where the ORFS copy lies when the environment does not say
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

DESIGN_NAME := ackee_dir
FLOW_BUILD := build/flow
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FUNC_SDC := constraints/ackee_dir_func.sdc
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
FLOW_VARIANT ?= base
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
PLACED_DEF := $(RESULTS)/3_place.def

# Content stamps
# A rule that lists $(call content,FILES) instead of FILES is redone when a
# file's content changes, not its date, so a checkout laid anew over a kept
# build/ redoes nothing. build/stamps/FILE.md5 is rewritten only when FILE's
# checksum differs.
STAMPS := build/stamps
content = $(patsubst %,$(STAMPS)/%.md5,$(1))

# RTL sources: design.json's list, else every file in rtl/
RTL_SOURCES := $(shell if [ -f design.json ]; then \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else ls rtl/*.sv; fi)

# ORFS
# Cells barred in every stage: the kit's list and the flops without a scan
# twin. The platform sets both variables itself, so they go on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
# Runs repeat exactly only at a fixed thread count.
FLOW_THREADS ?= 8

# What the flow starts from: the netlist of the RTL, the ORFS settings and the
# equivalence check's reference. A flow variant with settings and scripts of
# its own keeps them in flow/VARIANT/ (config.mk for ORFS, variant.mk for this
# file), which may change these and add stage inputs (variant_stage_NAME).
FLOW_CONFIG := flow/config.mk
FLOW_NETLIST := $(SYNTH_NETLIST)
FLOW_RTL := $(RTL_SOURCES)
FLOW_STAGES_DIR := $(SYNTH_DIR)/stages
FLOW_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
EQUIVALENCE_DIR := $(FLOW_BUILD)/equivalence
# Extra options of every hold repair call that reads HOLD_REPAIR_ARGS
FLOW_HOLD_REPAIR_ARGS :=
-include flow/$(FLOW_VARIANT)/variant.mk

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
  MAKE_TRACKS=$(abspath flow/make_tracks.tcl) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" HOLD_REPAIR_ARGS="$(FLOW_HOLD_REPAIR_ARGS)" \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Stage inputs that ORFS does not track: a change removes that stage's
# database, and ORFS then redoes it and every stage after it.
stage_1_synth := $(FUNC_SDC) flow/check_constraints.tcl flow/checks.tcl \
  $(variant_stage_1_synth)
stage_2_1_floorplan := flow/config.mk flow/make_tracks.tcl flow/fastroute.tcl \
  flow/scan_swap.tcl flow/pins.tcl flow/floorplan_plan.tcl \
  $(variant_stage_2_1_floorplan)
stage_2_2_floorplan_macro := flow/macro_place.tcl \
  $(variant_stage_2_2_floorplan_macro)
stage_2_4_floorplan_pdn := flow/pdn.tcl flow/check_supply.tcl \
  $(variant_stage_2_4_floorplan_pdn)
stage_3_3_place_gp := flow/scan_stitch.tcl \
  $(variant_stage_3_3_place_gp)
stage_3_4_place_resized := flow/check_placed.tcl flow/checks.tcl \
  $(variant_stage_3_4_place_resized)
stage_3_5_place_dp := flow/write_placed_def.tcl \
  $(variant_stage_3_5_place_dp)
stage_4_1_cts := flow/cts_pre.tcl flow/cts_post.tcl \
  $(variant_stage_4_1_cts)
stage_5_1_grt := flow/fastroute.tcl \
  $(variant_stage_5_1_grt)
stage_5_2_route := flow/reserve_m7.tcl \
  $(variant_stage_5_2_route)
stage_5_4_eco := flow/eco.tcl flow/eco_extract.tcl constraints/ackee_dir_shift.sdc \
  $(variant_stage_5_4_eco)
stage_6_1_fill := flow/final_pre.tcl \
  $(variant_stage_6_1_fill)
STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_3_place_gp \
  3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_4_eco 6_1_fill

.PHONY: cts grt route eco final synth floorplan place early equivalence check-floorplan check-floorplan-selftest \
  check-floorplan-chains-selftest flow-inputs stale-stages

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call content,$(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)
	$(call synthesize,$(RTL_SOURCES),$(FUNC_SDC),$(SYNTH_DIR))
	@grep -h -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# The flow starts from the synthesized netlist and the SDC as written; a copy
# of the same content leaves the flow's databases as they are.
$(RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(RESULTS)
	cmp -s $< $@ || { cp $< $@; rm -f $(RESULTS)/1_synth.odb; }

$(RESULTS)/1_2_yosys.sdc: $(call content,$(FUNC_SDC))
	mkdir -p $(RESULTS)
	cmp -s $(FUNC_SDC) $@ || { cp $(FUNC_SDC) $@; rm -f $(RESULTS)/1_synth.odb; }

flow-inputs: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc

STAGE_INPUTS := $(sort $(foreach stage,$(STAGES),$(stage_$(stage))))

stale-stages: $(call content,$(STAGE_INPUTS))
	@for stage in $(STAGES); do \
	  database=$(RESULTS)/$$stage.odb; \
	  case $$stage in \
	    1_synth) inputs="$(stage_1_synth)" ;; \
	    2_1_floorplan) inputs="$(stage_2_1_floorplan)" ;; \
	    2_2_floorplan_macro) inputs="$(stage_2_2_floorplan_macro)" ;; \
	    2_4_floorplan_pdn) inputs="$(stage_2_4_floorplan_pdn)" ;; \
	    3_3_place_gp) inputs="$(stage_3_3_place_gp)" ;; \
	    3_4_place_resized) inputs="$(stage_3_4_place_resized)" ;; \
	    3_5_place_dp) inputs="$(stage_3_5_place_dp)" ;; \
	    4_1_cts) inputs="$(stage_4_1_cts)" ;; \
	    5_1_grt) inputs="$(stage_5_1_grt)" ;; \
	    5_2_route) inputs="$(stage_5_2_route)" ;; \
	    5_4_eco) inputs="$(stage_5_4_eco)" ;; \
	    6_1_fill) inputs="$(stage_6_1_fill)" ;; \
	  esac; \
	  if [ -f $$database ]; then \
	    for input in $$inputs; do \
	      if [ $(STAMPS)/$$input.md5 -nt $$database ]; then \
	        echo "$$input changed: redoing $$stage and later stages"; rm -f $$database; break; \
	      fi; \
	    done; \
	  fi; \
	done

floorplan: flow-inputs stale-stages
	$(ORFS) floorplan

place: flow-inputs stale-stages
	$(ORFS) place
	@$(MAKE) --no-print-directory -f flow/flow.mk $(REPORTS)/placed_summary.rpt

# Clock trees, global and detailed routing, fill, the final report and GDS
cts: flow-inputs stale-stages
	$(ORFS) cts

grt: flow-inputs stale-stages
	$(ORFS) grt

route: flow-inputs stale-stages
	$(ORFS) $(ROUTED_DATABASE)
	@$(MAKE) --no-print-directory -f flow/flow.mk eco

final: route
	$(ORFS) finish

# Post-route ECO
# Fill, the final report and the GDS read 5_route.odb, which is the ECO
# stage's database here rather than ORFS's copy of the routed one. ORFS
# copies the routed database over 5_route.odb whenever that is the older
# file, so an unchanged copy is made newer than its source.
ROUTED_DATABASE := $(RESULTS)/5_3_fillcell.odb
ECO_INPUTS := $(ROUTED_DATABASE) $(RESULTS)/5_1_grt.sdc

eco: $(RESULTS)/5_4_eco.odb
	cmp -s $< $(RESULTS)/5_route.odb || cp $< $(RESULTS)/5_route.odb
	cmp -s $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc || cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc
	[ $(RESULTS)/5_route.odb -nt $(ROUTED_DATABASE) ] || touch $(RESULTS)/5_route.odb
	[ $(RESULTS)/5_route.sdc -nt $(RESULTS)/5_1_grt.sdc ] || touch $(RESULTS)/5_route.sdc
	@cat $(REPORTS)/5_4_eco.rpt

$(RESULTS)/5_4_eco.odb: $(ECO_INPUTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > /dev/null || \
	  (tail -30 $(LOGS)/5_4_eco.log; exit 1)

# The guards for files that other targets write are pattern rules, so that an
# explicit rule for the same file (the ECO's) takes over without a warning.
$(RESULTS)/5_3_fillcell%odb $(RESULTS)/5_1_grt%sdc:
	@echo "$@ is missing: run the route target first"; exit 1

# Timing at both corners and congestion of the placed design
$(REPORTS)/placed_summary.rpt: $(RESULTS)/3_place.odb $(call content,flow/report_placed.tcl)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=3_6_placed_report > /dev/null
	@cat $@
	@grep -h -E 'GRT-9010|GRT-9012' $(LOGS)/3_6_placed_report.log | tail -2

$(RESULTS)/3_place%odb $(RESULTS)/3_place%def:
	@echo "$@ is missing: run the place target first"; exit 1

# Constraints and taps on the placed design, before routing
early: $(PLACED_DEF)
	signoff run $(FLOW_SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The placed netlist against the RTL, scan held off. It depends on the place
# target, so the RTL, the netlist and the placement are always of one build.
equivalence: place
	$(call write_reference,$(FLOW_RTL),$(EQUIVALENCE_DIR))
	$(call placed_netlist,$(RESULTS)/3_place.odb,$(EQUIVALENCE_DIR)/placed.v)
	$(call prove_equal,$(EQUIVALENCE_DIR)/placed.v,$(EQUIVALENCE_DIR),$(FLOW_STAGES_DIR),$(EQUIVALENCE_DIR)/run)

# Floorplan and scan targets on the placed design and the flow's settings
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(addprefix --lef ,$(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_32x46.lef views/thermal_sensor.lef)

# CHECK_FLOORPLAN_OPTIONS may add a chain table (--chains FILE).
CHECK_FLOORPLAN_OPTIONS ?=
check-floorplan: $(PLACED_DEF)
	mkdir -p $(FLOW_BUILD)
	python3 scripts/check_floorplan --def $(PLACED_DEF) --config flow/config.mk \
	  --limits signoff/$(DESIGN_NAME).limits.toml $(CHECK_LEFS) $(CHECK_FLOORPLAN_OPTIONS) \
	  --report $(FLOW_BUILD)/check_floorplan.txt

# The check must fail on a deliberately bad placement, with its own verdict
# (a crash leaves no report and fails this target too).
check-floorplan-selftest:
	@mkdir -p $(FLOW_BUILD)
	@rm -f $(FLOW_BUILD)/check_floorplan_bad.txt
	@if python3 scripts/check_floorplan --def tests/cases/check_floorplan_bad.def \
	    --config tests/cases/check_floorplan_bad.mk --limits signoff/$(DESIGN_NAME).limits.toml \
	    $(CHECK_LEFS) --report $(FLOW_BUILD)/check_floorplan_bad.txt > /dev/null; then \
	  echo "check_floorplan passed a bad placement"; exit 1; \
	fi
	@grep -q '^check_floorplan: FAIL' $(FLOW_BUILD)/check_floorplan_bad.txt || \
	  (echo "check_floorplan stopped without a verdict on the bad placement"; exit 1)
	@echo "check_floorplan rejected the bad placement, as it must:"
	@grep FAIL $(FLOW_BUILD)/check_floorplan_bad.txt

# With a chain table (--chains) the check must fail on one that differs from
# release 1.0's placed chains in one chain's last flop, by that check alone,
# and on the bad placement, whose core chains hold 0 to 2 flops, by the balance.
CHAINS_BAD_DEF ?= $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base/3_place.def
CHAINS_BAD_TABLE := tests/cases/check_floorplan_chains_bad.txt

check-floorplan-chains-selftest: $(CHAINS_BAD_DEF)
	@mkdir -p $(FLOW_BUILD)
	@rm -f $(FLOW_BUILD)/check_floorplan_chains_bad.txt $(FLOW_BUILD)/check_floorplan_balance_bad.txt
	@python3 scripts/check_floorplan --def $(CHAINS_BAD_DEF) --config flow/config.mk \
	  --limits signoff/$(DESIGN_NAME).limits.toml $(CHECK_LEFS) --chains $(CHAINS_BAD_TABLE) \
	  --report $(FLOW_BUILD)/check_floorplan_chains_bad.txt > /dev/null; status=$$?; \
	if [ $$status -ne 1 ] || [ "$$(tail -1 $(FLOW_BUILD)/check_floorplan_chains_bad.txt 2>/dev/null)" != "check_floorplan: FAIL (1 checks)" ] \
	    || ! grep -q '^FAIL scan chain table: ' $(FLOW_BUILD)/check_floorplan_chains_bad.txt; then \
	  cat $(FLOW_BUILD)/check_floorplan_chains_bad.txt 2>/dev/null; \
	  echo "check_floorplan did not reject the bad chain table by that check alone (exit $$status)"; exit 1; \
	fi; \
	echo "check_floorplan rejected the bad chain table, as it must:"; grep FAIL $(FLOW_BUILD)/check_floorplan_chains_bad.txt
	@python3 scripts/check_floorplan --def tests/cases/check_floorplan_bad.def --config tests/cases/check_floorplan_bad.mk \
	  --limits signoff/$(DESIGN_NAME).limits.toml $(CHECK_LEFS) --chains $(CHAINS_BAD_TABLE) \
	  --report $(FLOW_BUILD)/check_floorplan_balance_bad.txt > /dev/null; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^check_floorplan: FAIL' $(FLOW_BUILD)/check_floorplan_balance_bad.txt 2>/dev/null \
	    || ! grep -q '^FAIL core chain balance: ' $(FLOW_BUILD)/check_floorplan_balance_bad.txt; then \
	  cat $(FLOW_BUILD)/check_floorplan_balance_bad.txt 2>/dev/null; \
	  echo "check_floorplan did not reject the unbalanced chains (exit $$status)"; exit 1; \
	fi; \
	echo "check_floorplan rejected the unbalanced chains, as it must:"; \
	grep -E '^FAIL core chain balance|^check_floorplan' $(FLOW_BUILD)/check_floorplan_balance_bad.txt

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D); md5sum $* | cmp -s - $@ || md5sum $* > $@

.PHONY: FORCE
FORCE:
