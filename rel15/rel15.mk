# Release 1.5: the function of 1.1 with the repairs of the 1.5 plan, as a
# patch on 1.1's RTL and one on 1.1's bench
# make rel15-sources     1.1's RTL and bench (make eco-sources), patched, in build/rel15/src
# make rel15-function    lock, design, bench, coverage and mutants on the patched copy
# Include after eco/eco.mk.

REL15_NAME := $(DESIGN_NAME)-rel15
REL15_CONFIG := signoff/$(REL15_NAME).toml
REL15_BUILD := build/rel15
REL15_SOURCES := $(REL15_BUILD)/src
REL15_STAMP := $(REL15_SOURCES)/.patched
REL15_RTL := $(addprefix $(REL15_SOURCES)/,$(RTL_SOURCES))

.PHONY: rel15-sources rel15-function

rel15-sources: $(REL15_STAMP)

$(REL15_STAMP): $(ECO_STAMP) $(call content,rel15/rtl.patch rel15/tb.patch)
	rm -rf $(REL15_SOURCES)
	mkdir -p $(REL15_SOURCES)
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(REL15_SOURCES)/
	if [ -s rel15/rtl.patch ]; then patch -p1 -s -d $(REL15_SOURCES) < rel15/rtl.patch; fi
	if [ -s rel15/tb.patch ]; then patch -p1 -s -d $(REL15_SOURCES) < rel15/tb.patch; fi
	touch $@

rel15-function: $(REL15_STAMP)
	signoff run $(REL15_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/rel15-function
