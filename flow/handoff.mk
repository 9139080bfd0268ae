# Hand-off views of the routed slice, in build/handoff (release 1.0) and build/handoff-eco1 (the ECO)
# make handoff          every view of both layouts, after the flow's final target and the ECO
# make handoff-update   the built LEF and Liberty files into views/ackee_dir
# The inputs are the flow's final results unless given, for example
# make handoff HANDOFF_DB=eco.odb HANDOFF_DEF=eco.def HANDOFF_NETLIST=eco.v HANDOFF_GDS=eco.gds
# Include after flow/flow.mk and flow/checks.mk.

HANDOFF_DB ?= $(RESULTS)/6_final.odb
HANDOFF_DEF ?= $(RESULTS)/6_final.def
HANDOFF_NETLIST ?= $(RESULTS)/6_final.v
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
# Runs repeat exactly only at a fixed thread count.
HANDOFF_THREADS ?= 4

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
# Clock tree arcs of the timing models: as the layout tool writes them (the
# earliest and latest clock pin, macros included), or with mean the
# registers' mean early and late arrival (release 1.2, whose SRAMs are
# clocked early on purpose). The 1.2 arcs lack the derates of the model's
# own tables, and derated-mean sets them to the derated mean instead.
HANDOFF_TREE_ARCS ?=
handoff_tree_option = $(if $(filter mean,$(HANDOFF_TREE_ARCS)),--tree-offsets $(HANDOFF_WORK)/tree_offsets_$(1).txt,$(if \
  $(filter derated-mean,$(HANDOFF_TREE_ARCS)),--tree-arcs $(HANDOFF_WORK)/tree_arcs_$(1).txt))
HANDOFF_MODES := func shift
# Constraints of each mode; a release with constraints of its own names them.
SDC_func ?= constraints/$(DESIGN_NAME)_func.sdc
SDC_shift ?= constraints/$(DESIGN_NAME)_shift.sdc
mode_sdc = $$(case $(1) in func) echo $(SDC_func) ;; shift) echo $(SDC_shift) ;; esac)
COMMITTED_VIEWS := views/$(DESIGN_NAME)
HANDOFF_LEF := $(HANDOFF_DIR)/lef/$(DESIGN_NAME).lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(DESIGN_NAME)_$(corner).lib)

.PHONY: handoff handoff-views handoff-update

# $(call handoff_session,SCRIPT,NAME,VARIABLES): one layout tool session
# through the ORFS run target, with the platform's variables set. The database
# goes by a name of its own, since make passes HANDOFF_DB from its command
# line to the session as given, relative or not.
handoff_session = HANDOFF_DATABASE=$(abspath $(HANDOFF_DB)) $(3) \
  $(ORFS) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=handoff_$(2) \
  > $(HANDOFF_WORK)/$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/$(2).log; exit 1)

handoff: final eco-layout
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory eco-handoff-views

handoff-views:
	@for input in $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS); do \
	  test -f $$input || { echo "handoff: no $$input"; exit 1; }; \
	done
	@start=$$(date +%s); \
	rm -rf $(HANDOFF_DIR); \
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib \
	  $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/spef; \
	echo "handoff: layout, abstract and netlists"; \
	$(call handoff_session,flow/handoff_layout.tcl,layout,\
	  HANDOFF_RAW_LEF=$(abspath $(HANDOFF_WORK)/raw.lef) \
	  HANDOFF_PHYSICAL_NETLIST=$(abspath $(HANDOFF_DIR)/netlist/$(DESIGN_NAME)_with_physical.v) \
	  HANDOFF_PHYSICAL_COUNTS=$(abspath $(HANDOFF_WORK)/physical_cells.txt)) || exit 1; \
	python3 scripts/handoff_views --design $(DESIGN_NAME) abstract --raw $(HANDOFF_WORK)/raw.lef \
	  --lef $(TECH_LEF_FILE) --supply-layer M9 --out $(HANDOFF_LEF) || exit 1; \
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/netlist/$(DESIGN_NAME).v; \
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/gds/$(DESIGN_NAME).gds; \
	for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $$corner parasitics, clock arrivals, constraints and timing model"; \
	  spef=$(abspath $(HANDOFF_DIR))/spef/$(DESIGN_NAME)_$$corner.spef; \
	  $(call handoff_session,flow/handoff_extract.tcl,extract_$$corner,\
	    HANDOFF_CORNER=$$corner HANDOFF_SPEF=$$spef) || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    clocks=$(HANDOFF_WORK)/clocks_$${mode}_$$corner.txt; \
	    sdc=$(call mode_sdc,$$mode); \
	    $(call handoff_session,flow/handoff_clocks.tcl,clocks_$${mode}_$$corner,\
	      HANDOFF_CORNER=$$corner HANDOFF_SPEF=$$spef HANDOFF_SDC=$(CURDIR)/$$sdc \
	      HANDOFF_CLOCKS=$(abspath $(HANDOFF_WORK))/clocks_$${mode}_$$corner.txt) || exit 1; \
	    python3 scripts/handoff_views --design $(DESIGN_NAME) constraints \
	      --sdc $$sdc --source-name $$sdc \
	      --clocks $$clocks --mode $$mode --corner $$corner \
	      --out $(HANDOFF_DIR)/sdc/$(DESIGN_NAME)_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	  python3 scripts/handoff_views --design $(DESIGN_NAME) constraints \
	    --sdc $(SDC_func) --source-name $(SDC_func) \
	    --clocks $(HANDOFF_WORK)/clocks_func_$$corner.txt --mode func --corner $$corner --no-driving-cell \
	    --out $(HANDOFF_WORK)/model_$$corner.sdc || exit 1; \
	  $(call handoff_session,flow/handoff_model.tcl,model_$$corner,\
	    HANDOFF_CORNER=$$corner HANDOFF_SPEF=$$spef HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/model_$$corner.sdc \
	    HANDOFF_RAW_LIB=$(abspath $(HANDOFF_WORK))/raw_$$corner.lib \
	    HANDOFF_TREE_OFFSETS=$(abspath $(HANDOFF_WORK))/tree_offsets_$$corner.txt \
	    HANDOFF_TREE_TARGETS=$(abspath $(HANDOFF_WORK))/tree_arcs_$$corner.txt \
	    HANDOFF_TREE_ARCS=$(HANDOFF_TREE_ARCS)) || exit 1; \
	  python3 scripts/handoff_views --design $(DESIGN_NAME) liberty --raw $(HANDOFF_WORK)/raw_$$corner.lib \
	    $(call handoff_tree_option,$$corner) \
	    --corner $$corner --out $(HANDOFF_DIR)/lib/$(DESIGN_NAME)_$$corner.lib || exit 1; \
	done; \
	echo "handoff: reserved M7 tracks in the DEF and the abstract"; \
	python3 scripts/check_m7_tracks --def $(HANDOFF_DEF) --abstract $(HANDOFF_LEF) --lef $(TECH_LEF_FILE) \
	  > $(HANDOFF_WORK)/check_m7_tracks.txt; status=$$?; \
	grep -E '^abstract|over reserved|check_m7_tracks' $(HANDOFF_WORK)/check_m7_tracks.txt; \
	[ $$status -eq 0 ] || exit 1; \
	python3 scripts/handoff_views --design $(DESIGN_NAME) manifest --dir $(HANDOFF_DIR) \
	  --gds gds/$(DESIGN_NAME).gds --abstract lef/$(DESIGN_NAME).lef \
	  --physical $(HANDOFF_WORK)/physical_cells.txt --clocks $(HANDOFF_WORK) \
	  --check $(HANDOFF_WORK)/check_m7_tracks.txt \
	  --input database=$(HANDOFF_DB) --input def=$(HANDOFF_DEF) \
	  --input netlist=$(HANDOFF_NETLIST) --input gds=$(HANDOFF_GDS) > /dev/null || exit 1; \
	for view in $(HANDOFF_LEF) $(HANDOFF_LIBS); do \
	  if cmp -s $$view $(COMMITTED_VIEWS)/$$(basename $$view); then \
	    echo "handoff: $$(basename $$view) equals the committed view"; \
	  else \
	    echo "handoff: $$(basename $$view) differs from $(COMMITTED_VIEWS) (make handoff-update to take it)"; \
	  fi; \
	done; \
	echo "handoff: views and manifest in $(HANDOFF_DIR) in $$(( $$(date +%s) - start )) s"

handoff-update:
	@test -f $(HANDOFF_DIR)/manifest.txt || (echo "handoff-update: run make handoff first"; exit 1)
	mkdir -p $(COMMITTED_VIEWS)
	cp $(HANDOFF_LEF) $(HANDOFF_LIBS) $(COMMITTED_VIEWS)/

# Port timing through the timing models against flat timing, one session a
# corner and mode for each, in build/model_check
# make model-check            the layout and views of release 1.0, after make handoff
# make model-check-selftest   the same with the SS model given as the FF one, which must fail
# The layout is the one that the views were written from unless given, for example
# make model-check MODEL_CHECK_DB=eco.odb MODEL_CHECK_VIEWS=build/handoff-eco1
MODEL_CHECK_DB ?= $(HANDOFF_DB)
MODEL_CHECK_VIEWS ?= $(HANDOFF_DIR)
MODEL_CHECK_DIR ?= build/model_check
MODEL_CHECK_CORNERS ?= SS TT FF
MODEL_CHECK_MODES := func shift
MODEL_CHECK_THREADS ?= 4
# Options of the table, for example --no-false-violations: a model must not
# read a violation at a port group that flat timing meets
MODEL_CHECK_TABLE_OPTIONS ?=

.PHONY: model-check model-check-selftest model-check-violations-selftest

# A corner's model is its view unless MODEL_CHECK_LIB_<corner> names another.
model_check_lib = $(or $(MODEL_CHECK_LIB_$(1)),$(MODEL_CHECK_VIEWS)/lib/$(DESIGN_NAME)_$(1).lib)
model_check_spef = $(MODEL_CHECK_VIEWS)/spef/$(DESIGN_NAME)_$(1).spef

# $(call model_session,NAME,VARIABLES): one session; a failed one leaves no
# figures, which the table then reports.
model_session = $(2) $(ORFS) NUM_CORES=$(MODEL_CHECK_THREADS) run \
  RUN_SCRIPT=$(abspath flow/model_check.tcl) RUN_LOG_NAME_STEM=model_check_$(1) \
  > $(MODEL_CHECK_DIR)/$(1).log 2>&1 || echo "model_check: session $(1) failed, see $(MODEL_CHECK_DIR)/$(1).log"

# $(call model_corner,CORNER): flat, then the model with the flat session's
# clock arrivals, in each mode
model_corner = python3 scripts/model_check --design $(DESIGN_NAME) wrapper --liberty $(call model_check_lib,$(1)) \
  --out $(MODEL_CHECK_DIR)/wrapper_$(1).v; \
  for mode in $(MODEL_CHECK_MODES); do \
    figures=$(abspath $(MODEL_CHECK_DIR))/flat_$${mode}_$(1).txt; \
    $(call model_session,flat_$${mode}_$(1),MODEL_CHECK_VIEW=flat MODEL_CHECK_MODE=$$mode \
      MODEL_CHECK_CORNER=$(1) MODEL_CHECK_SDC=$(CURDIR)/$(call mode_sdc,$$mode) \
      HANDOFF_DATABASE=$(abspath $(MODEL_CHECK_DB)) MODEL_CHECK_SPEF=$(abspath $(call model_check_spef,$(1))) \
      MODEL_CHECK_FIGURES=$$figures); \
    $(call model_session,model_$${mode}_$(1),MODEL_CHECK_VIEW=model MODEL_CHECK_MODE=$$mode \
      MODEL_CHECK_CORNER=$(1) MODEL_CHECK_SDC=$(CURDIR)/$(call mode_sdc,$$mode) \
      MODEL_CHECK_LIB=$(abspath $(call model_check_lib,$(1))) \
      MODEL_CHECK_WRAPPER=$(abspath $(MODEL_CHECK_DIR))/wrapper_$(1).v MODEL_CHECK_FLAT=$$figures \
      MODEL_CHECK_FIGURES=$(abspath $(MODEL_CHECK_DIR))/model_$${mode}_$(1).txt); \
  done

# $(call model_check,REPORT): every session, then the table, whose exit code
# (1 on a FAIL, 2 when it cannot run) is the recipe's
model_check = for input in $(MODEL_CHECK_DB) $(foreach corner,$(MODEL_CHECK_CORNERS),\
      $(call model_check_lib,$(corner)) $(call model_check_spef,$(corner))); do \
    test -f $$input || { echo "model_check: cannot run: no $$input"; echo "model_check: FAIL"; exit 2; }; \
  done; \
  rm -rf $(MODEL_CHECK_DIR); mkdir -p $(MODEL_CHECK_DIR); \
  $(foreach corner,$(MODEL_CHECK_CORNERS),$(call model_corner,$(corner));) \
  python3 scripts/model_check --design $(DESIGN_NAME) table --dir $(MODEL_CHECK_DIR) \
    --corners $(MODEL_CHECK_CORNERS) --modes $(MODEL_CHECK_MODES) $(MODEL_CHECK_TABLE_OPTIONS) > $(1); status=$$?; cat $(1)

model-check:
	@$(call model_check,$(MODEL_CHECK_DIR)/model_check.txt); exit $$status

# An FF model that carries the SS clock-to-output hides hold misses at the
# top, so the table must fail it on the FF rows.
model-check-selftest: MODEL_CHECK_DIR = build/model_check_bad
model-check-selftest: MODEL_CHECK_CORNERS = FF
model-check-selftest: MODEL_CHECK_LIB_FF = $(MODEL_CHECK_VIEWS)/lib/$(DESIGN_NAME)_SS.lib
model-check-selftest:
	@$(call model_check,$(MODEL_CHECK_DIR)/model_check.txt); \
	if [ $$status -ne 1 ] || [ "$$(tail -1 $(MODEL_CHECK_DIR)/model_check.txt)" != "model_check: FAIL" ] \
	    || ! grep -q "^FAIL FF .* earliest output arrival" $(MODEL_CHECK_DIR)/model_check.txt; then \
	  echo "model_check did not reject the SS model given as the FF one (exit $$status)"; exit 1; \
	fi; \
	echo "model_check rejected the SS model given as the FF one, as it must"

# The released 1.2 FF model reads hold violations at the dev and rsp inputs,
# which flat timing meets, so --no-false-violations must fail it there.
MODEL_CHECK_BAD_DB ?= $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/rel12/6_final.odb
MODEL_CHECK_BAD_VIEWS ?= build/handoff-rel12
model-check-violations-selftest: MODEL_CHECK_DIR = build/model_check_violations_bad
model-check-violations-selftest: MODEL_CHECK_CORNERS = FF
model-check-violations-selftest: MODEL_CHECK_DB = $(MODEL_CHECK_BAD_DB)
model-check-violations-selftest: MODEL_CHECK_VIEWS = $(MODEL_CHECK_BAD_VIEWS)
model-check-violations-selftest: MODEL_CHECK_TABLE_OPTIONS = --no-false-violations
model-check-violations-selftest:
	@$(call model_check,$(MODEL_CHECK_DIR)/model_check.txt); \
	if [ $$status -ne 1 ] || [ "$$(tail -1 $(MODEL_CHECK_DIR)/model_check.txt)" != "model_check: FAIL" ] \
	    || ! grep -q "^FAIL FF func dev input hold slack: the model reads a violation" $(MODEL_CHECK_DIR)/model_check.txt; then \
	  echo "model_check did not reject the 1.2 FF model's hold violations at dev (exit $$status)"; exit 1; \
	fi; \
	echo "model_check rejected the 1.2 FF model's hold violations at dev, as it must"
