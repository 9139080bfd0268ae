# Ackee-DIR tracker slice
# make test       what CI runs: lock, design and bench, mutants, the flow to
#                 global placement, equivalence, the early sign-off run and
#                 the floorplan check
# make model      protocol models (outside CI)
# make signoff    the whole sign-off run on the routed design

include flow/flow.mk

SIGNOFF_CONFIG := signoff/ackee_dir.toml
SIGNOFF_OUT := build/signoff

.PHONY: test function model unit signoff picture

test: function place equivalence early check-floorplan check-floorplan-selftest

# Lock, design.json, the bench on the RTL and the mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

model:
	$(MAKE) -C model

unit:
	$(MAKE) -C tests/unit

signoff:
	signoff run $(SIGNOFF_CONFIG)

# README picture of the placed design
picture: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) PICTURE=doc/ackee_dir_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || (tail -20 $(FLOW_BUILD)/picture.log; exit 1)
