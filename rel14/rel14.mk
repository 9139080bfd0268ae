# Release 1.4: the function of 1.1 with the stage-2 and port changes of the
# 1.4 plan, as a patch on 1.1's RTL and one on 1.1's bench, then the repairs
# of release 1.5 on the 1.4 RTL and their cases on the 1.4 bench
# make rel14-sources     1.1's RTL and bench (make eco-sources), patched, in build/rel14/src
# make rel14-function    lock, design, bench, coverage and mutants on the patched copy
# Include after eco/eco.mk.

REL14_NAME := $(DESIGN_NAME)-rel14
REL14_CONFIG := signoff/$(REL14_NAME).toml
REL14_BUILD := build/rel14
REL14_SOURCES := $(REL14_BUILD)/src
REL14_STAMP := $(REL14_SOURCES)/.patched
REL14_RTL := $(addprefix $(REL14_SOURCES)/,$(RTL_SOURCES))

.PHONY: rel14-sources rel14-function

rel14-sources: $(REL14_STAMP)

REL14_PATCHES := rel14/rtl.patch rel14/tb.patch rel14/repair_rtl.patch rel14/repair_tb.patch

$(REL14_STAMP): $(ECO_STAMP) $(call content,$(REL14_PATCHES))
	rm -rf $(REL14_SOURCES)
	mkdir -p $(REL14_SOURCES)
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(REL14_SOURCES)/
	for patch in $(REL14_PATCHES); do patch -p1 -s -d $(REL14_SOURCES) < $$patch || exit 1; done
	touch $@

rel14-function: $(REL14_STAMP)
	signoff run $(REL14_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rel14-function
