# Release 2.1, the 1.125 GHz grade after a metal-only change

GRADE_ECO_BUILD ?= build/1125mhz_eco
GRADE_ECO_SRC := $(GRADE_ECO_BUILD)/src
GRADE_ECO_FLOW := $(GRADE_ECO_BUILD)/flow
GRADE_ECO_DESIGN := grade_1125mhz_eco/design.json
GRADE_ECO_PATCHES ?= $(wildcard grade_1125mhz_eco/refresh_off_rtl.patch grade_1125mhz_eco/refresh_off_model.patch \
	grade_1125mhz_eco/refresh_off_tb.patch)
GRADE_ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_ECO_DESIGN)"))["files"]))')

.PHONY: grade-eco-src

grade-eco-src: $(GRADE_ECO_SRC)/patched

# Copy of release 2.0's sources with the patches of release 2.1
$(GRADE_ECO_SRC)/patched.inputs: $(ECO_COPIED) $(ECO_PATCHES) $(GRADE_MODULES) $(GRADE_ECO_PATCHES) FORCE
	$(inputs_hash)

$(GRADE_ECO_SRC)/patched: $(GRADE_ECO_SRC)/patched.inputs $(GRADE_SRC)/patched
	@echo "Copying release 2.0's rtl/, tb/ and models/ with $(words $(GRADE_ECO_PATCHES)) patches of release 2.1"
	@rm -rf $(GRADE_ECO_SRC)/rtl $(GRADE_ECO_SRC)/tb $(GRADE_ECO_SRC)/models
	@mkdir -p $(GRADE_ECO_SRC)
	@cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/models $(GRADE_ECO_SRC)/
	@for patch in $(GRADE_ECO_PATCHES); do \
	    echo "  $$patch"; \
	    patch -d $(GRADE_ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# The copy's files are made by grade-eco-src
$(GRADE_ECO_SRC)/rtl/%.sv $(GRADE_ECO_SRC)/tb/%.sv: $(GRADE_ECO_SRC)/patched
	@test -f $@
