# Release 2.2, the 1.125 GHz grade after power recovery: release 2.1's function with a clock gate
# on each SRAM clock pin, laid out again from RTL on release 2.0's floorplan

GRADE_LP_BUILD ?= build/1125mhz_lp
GRADE_LP_SRC := $(GRADE_LP_BUILD)/src
GRADE_LP_FLOW := $(GRADE_LP_BUILD)/flow
GRADE_LP_DESIGN := grade_1125mhz_lp/design.json
GRADE_LP_SETTINGS := grade_1125mhz_lp/settings.tcl
GRADE_LP_PATCHES ?= grade_1125mhz_lp/clock_gates_rtl.patch
GRADE_LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_LP_DESIGN)"))["files"]))')

.PHONY: grade-lp-src

grade-lp-src: $(GRADE_LP_SRC)/patched

# Copy of release 2.1's sources with the patches of release 2.2
$(GRADE_LP_SRC)/patched.inputs: $(ECO_COPIED) $(ECO_PATCHES) $(GRADE_MODULES) $(GRADE_UNIT_BENCHES) $(GRADE_ECO_PATCHES) \
		$(GRADE_LP_PATCHES) FORCE
	$(inputs_hash)

$(GRADE_LP_SRC)/patched: $(GRADE_LP_SRC)/patched.inputs $(GRADE_ECO_SRC)/patched
	@echo "Copying release 2.1's rtl/, tb/, models/ and unit benches with $(words $(GRADE_LP_PATCHES)) patches of release 2.2"
	@rm -rf $(GRADE_LP_SRC)/rtl $(GRADE_LP_SRC)/tb $(GRADE_LP_SRC)/models $(GRADE_LP_SRC)/grade_tb
	@mkdir -p $(GRADE_LP_SRC)
	@cp -r $(GRADE_ECO_SRC)/rtl $(GRADE_ECO_SRC)/tb $(GRADE_ECO_SRC)/models $(GRADE_ECO_SRC)/grade_tb $(GRADE_LP_SRC)/
	@for patch in $(GRADE_LP_PATCHES); do \
	    echo "  $$patch"; \
	    patch -d $(GRADE_LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# The copy's files are made by grade-lp-src
$(GRADE_LP_SRC)/rtl/%.sv $(GRADE_LP_SRC)/tb/%.sv $(GRADE_LP_SRC)/grade_tb/%.sv: $(GRADE_LP_SRC)/patched
	@test -f $@

# Layout of release 2.2 from its RTL, with the grade's floorplan, pins and spares
GRADE_LP_LAYOUT = FLOW_GRADE=$(GRADE_LP_SETTINGS) FLOW_GRADE_BASE=$(GRADE_SETTINGS) FLOW_DESIGN=$(GRADE_LP_DESIGN) \
	FLOW_BUILD=$(GRADE_LP_FLOW) RTL_FILES="$(subst build/1125mhz_lp/src/,$(GRADE_LP_SRC)/,$(GRADE_LP_RTL))"
.PHONY: grade-lp-synth grade-lp-place grade-lp-groute grade-lp-layout

grade-lp-synth: grade-lp-src
	$(MAKE) synth $(GRADE_LP_LAYOUT)

grade-lp-place: grade-lp-src
	$(MAKE) place $(GRADE_LP_LAYOUT)

grade-lp-groute: grade-lp-src
	$(MAKE) groute $(GRADE_LP_LAYOUT)

grade-lp-layout: grade-lp-src
	$(MAKE) final views signoff-files $(GRADE_LP_LAYOUT)

# SRAM clocks against the flip-flops that launch into each SRAM and capture from it
.PHONY: grade-lp-macro-clocks
GRADE_LP_MACRO_CLOCKS := $(foreach corner,slow fast,$(GRADE_LP_FLOW)/macro_clocks_$(corner).log)
grade-lp-macro-clocks: $(GRADE_LP_MACRO_CLOCKS)
	@grep -h '^SRAM clock offsets' $^

$(GRADE_LP_FLOW)/macro_clocks_%.log: $(GRADE_LP_FLOW)/6_final.%.spef flow/macro_clocks.tcl
	REPORT_STAGE=6_final REPORT_CORNER=$* FLOW_GRADE=$(GRADE_LP_SETTINGS) FLOW_BUILD=$(GRADE_LP_FLOW) \
	    $(call PNR_RUN,flow/macro_clocks.tcl) > $@.new 2>&1 || { tail -5 $@.new; false; }
	@mv $@.new $@
	@sed -n '/^SRAM clocks at/,$$p' $@

# Sign-off of release 2.2 and the project's own checks on its layout
# The spares must be release 2.0's by name, kind and cluster.
GRADE_LP_OWN := $(GRADE_LP_LAYOUT) CI_BUILD=$(GRADE_LP_BUILD)/ci CAPTURE_BUILD=$(GRADE_LP_BUILD)/capture
.PHONY: grade-lp-signoff grade-lp-signoff-run grade-lp-own grade-lp-lef-outline

grade-lp-signoff: grade-lp-signoff-run grade-lp-own

grade-lp-signoff-run: grade-lp-layout
	signoff run signoff/hotelier_bfd_1125mhz_lp.toml --out build/signoff/hotelier_bfd_1125mhz_lp

grade-lp-own: grade-lp-layout
	$(MAKE) ci-slvt ci-scan CI_STAGE=6_final $(GRADE_LP_OWN)
	$(MAKE) ci-spares CI_STAGE=6_final CI_SPARES_REFERENCE=$(GRADE_FLOW)/3_2_scan_stitch.def $(GRADE_LP_OWN)
	$(MAKE) ci-utilization $(GRADE_LP_OWN)
	$(MAKE) ci-latency xcheck CI_RTL="$(GRADE_LP_RTL)" DESIGN_JSON=$(GRADE_LP_DESIGN) \
	    BENCH_BUILD=$(GRADE_LP_BUILD)/bench $(GRADE_LP_OWN)
	$(MAKE) check-lef check-lib check-pin-map scan-capture $(GRADE_LP_OWN)
	$(MAKE) grade-lp-lef-outline grade-lp-macro-clocks $(GRADE_LP_OWN)
	$(MAKE) grade-benches GRADE_REGS_MODULE=$(GRADE_LP_SRC)/rtl/bfd_regs.sv \
	    GRADE_REGS_BENCH=$(GRADE_LP_SRC)/grade_tb/bfd_regs_counters_tb.sv GRADE_BENCH_BUILD=$(GRADE_LP_BUILD)/benches
	grep -h '^Clock .* insertion delay' $(foreach corner,$(CORNERS),$(GRADE_LP_FLOW)/6_final_$(corner).log)

# Pins and outline of the abstract against release 2.1's final layout
grade-lp-lef-outline: $(V)/$(TOP).lef $(GRADE_ECO_FLOW)/6_final.def checks/lef_check.py
	python3 checks/lef_check.py $(V)/$(TOP).lef $(GRADE_ECO_FLOW)/6_final.def --layers $(LEF_LAYERS) \
	    --tolerance $(LEF_TOLERANCE) --clearance $(LEF_CLEARANCE)

# Function of the copy in continuous integration
GRADE_LP_CI_CHECKS := lock,design,bench,coverage,mutants
.PHONY: ci-grade-lp
ci-grade-lp: grade-lp-src
	$(call signoff_partial,--only $(GRADE_LP_CI_CHECKS),$(GRADE_LP_BUILD)/ci/function)
ci-grade-lp: CI_SIGNOFF := signoff/hotelier_bfd_1125mhz_lp.toml

# Function checks of releases 2.1 and 2.2
.PHONY: ci-grade-eco-lp
ci-grade-eco-lp: ci-grade-eco ci-grade-lp

# Pictures of run 08 for runs/
.PHONY: grade-lp-pictures
grade-lp-pictures: $(GRADE_LP_FLOW)/final.png $(GRADE_LP_FLOW)/congestion.png
	convert $(GRADE_LP_FLOW)/congestion.png -resize 640x -colors 64 PNG8:runs/08_congestion.png
	python3 scripts/label_picture.py $(GRADE_LP_FLOW)/final.png $(GRADE_LP_FLOW)/6_final.def runs/08_layout_labeled.png

include tools/lockstep.mk
