# Release 2.0, the 1.125 GHz grade

GRADE_BUILD ?= build/1125mhz
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_SETTINGS := grade_1125mhz/settings.tcl
GRADE_DESIGN := grade_1125mhz/design.json
GRADE_MODULES := $(sort $(wildcard grade_1125mhz/rtl/*.sv))
GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_LAYOUT := FLOW_GRADE=$(GRADE_SETTINGS) FLOW_DESIGN=$(GRADE_DESIGN) FLOW_BUILD=$(GRADE_FLOW)

.PHONY: grade-src grade-synth grade-place grade-groute grade-layout

grade-src: $(GRADE_SRC)/patched

# Copy of release 1.1's sources with the grade's own modules
# The copy takes the patches of release 1.1 and then the whole modules that the grade changes.
$(GRADE_SRC)/patched.inputs: $(ECO_COPIED) $(ECO_PATCHES) $(GRADE_MODULES) FORCE
	$(inputs_hash)

$(GRADE_SRC)/patched: $(GRADE_SRC)/patched.inputs
	@echo "Copying rtl/, tb/ and models/ with $(words $(ECO_PATCHES)) patches and $(words $(GRADE_MODULES)) modules"
	@rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/models
	@mkdir -p $(GRADE_SRC)
	@cp -r rtl tb models $(GRADE_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "  $$patch"; \
	    patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@for module in $(GRADE_MODULES); do \
	    echo "  $$module"; \
	    cp $$module $(GRADE_SRC)/rtl/; \
	done
	@touch $@

# Layout stages of the grade
grade-synth: grade-src
	$(MAKE) synth $(GRADE_LAYOUT)

grade-place: grade-src
	$(MAKE) place $(GRADE_LAYOUT)

grade-groute: grade-src
	$(MAKE) groute $(GRADE_LAYOUT)

grade-layout: grade-src
	$(MAKE) final views signoff-files $(GRADE_LAYOUT)
