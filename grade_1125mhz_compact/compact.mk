# Release 3.0, the compact derivative of release 2.2: release 2.2's RTL laid out again in an
# outline of 90% of the frozen one

GRADE_COMPACT_BUILD ?= build/1125mhz_compact
GRADE_COMPACT_FLOW := $(GRADE_COMPACT_BUILD)/flow
GRADE_COMPACT_SETTINGS := grade_1125mhz_compact/settings.tcl

# Layout of release 3.0 from release 2.2's sources
GRADE_COMPACT_LAYOUT = FLOW_GRADE=$(GRADE_COMPACT_SETTINGS) FLOW_GRADE_BASE="$(GRADE_SETTINGS) $(GRADE_LP_SETTINGS)" \
	FLOW_DESIGN=$(GRADE_LP_DESIGN) FLOW_BUILD=$(GRADE_COMPACT_FLOW) \
	RTL_FILES="$(subst build/1125mhz_lp/src/,$(GRADE_LP_SRC)/,$(GRADE_LP_RTL))"
.PHONY: grade-compact-synth grade-compact-floorplan grade-compact-place grade-compact-groute grade-compact-layout

grade-compact-synth: grade-lp-src
	$(MAKE) synth $(GRADE_COMPACT_LAYOUT)

grade-compact-floorplan: grade-lp-src
	$(MAKE) floorplan $(GRADE_COMPACT_LAYOUT)

grade-compact-place: grade-lp-src
	$(MAKE) place $(GRADE_COMPACT_LAYOUT)

grade-compact-groute: grade-lp-src
	$(MAKE) groute $(GRADE_COMPACT_LAYOUT)

grade-compact-layout: grade-lp-src
	$(MAKE) final views signoff-files $(GRADE_COMPACT_LAYOUT)

# SRAM clocks against the flip-flops that launch into each SRAM and capture from it
.PHONY: grade-compact-macro-clocks
GRADE_COMPACT_MACRO_CLOCKS := $(foreach corner,slow fast,$(GRADE_COMPACT_FLOW)/macro_clocks_$(corner).log)
grade-compact-macro-clocks: $(GRADE_COMPACT_MACRO_CLOCKS)
	@grep -h '^SRAM clock offsets' $^

$(GRADE_COMPACT_FLOW)/macro_clocks_%.log: $(GRADE_COMPACT_FLOW)/6_final.%.spef flow/macro_clocks.tcl
	REPORT_STAGE=6_final REPORT_CORNER=$* FLOW_GRADE=$(GRADE_COMPACT_SETTINGS) FLOW_BUILD=$(GRADE_COMPACT_FLOW) \
	    $(call PNR_RUN,flow/macro_clocks.tcl) > $@.new 2>&1 || { tail -5 $@.new; false; }
	@mv $@.new $@
	@sed -n '/^SRAM clocks at/,$$p' $@

# Sign-off of release 3.0 and the project's own checks on its layout
# The spares must be release 2.0's by name, kind and tie nets; their places follow the new floorplan.
GRADE_COMPACT_OWN := $(GRADE_COMPACT_LAYOUT) CI_BUILD=$(GRADE_COMPACT_BUILD)/ci CAPTURE_BUILD=$(GRADE_COMPACT_BUILD)/capture \
	PIN_MAP=doc/pin_map_3.0.rst
.PHONY: grade-compact-signoff grade-compact-signoff-run grade-compact-own

grade-compact-signoff: grade-compact-signoff-run grade-compact-own

grade-compact-signoff-run: grade-compact-layout
	signoff run signoff/hotelier_bfd_1125mhz_compact.toml --out build/signoff/hotelier_bfd_1125mhz_compact

grade-compact-own: grade-compact-layout
	$(MAKE) ci-slvt ci-scan CI_STAGE=6_final $(GRADE_COMPACT_OWN)
	$(MAKE) ci-spares CI_STAGE=6_final CI_SPARES_REFERENCE=$(GRADE_FLOW)/3_2_scan_stitch.def $(GRADE_COMPACT_OWN)
	$(MAKE) ci-utilization $(GRADE_COMPACT_OWN)
	$(MAKE) ci-latency xcheck CI_RTL="$(GRADE_LP_RTL)" DESIGN_JSON=$(GRADE_LP_DESIGN) \
	    BENCH_BUILD=$(GRADE_COMPACT_BUILD)/bench $(GRADE_COMPACT_OWN)
	$(MAKE) check-lef check-lib check-pin-map scan-capture $(GRADE_COMPACT_OWN)
	$(MAKE) check-pin-order PIN_ORDER_LAYOUT=$(GRADE_COMPACT_FLOW)/views/$(TOP).lef
	$(MAKE) grade-compact-macro-clocks $(GRADE_COMPACT_OWN)
	grep -h '^Clock .* insertion delay' $(foreach corner,$(CORNERS),$(GRADE_COMPACT_FLOW)/6_final_$(corner).log)

# Pictures of run 09 for runs/
.PHONY: grade-compact-pictures
grade-compact-pictures: $(GRADE_COMPACT_FLOW)/final.png $(GRADE_COMPACT_FLOW)/congestion.png
	convert $(GRADE_COMPACT_FLOW)/congestion.png -resize 640x -colors 64 PNG8:runs/09_congestion.png
	python3 scripts/label_picture.py $(GRADE_COMPACT_FLOW)/final.png $(GRADE_COMPACT_FLOW)/6_final.def runs/09_layout_labeled.png

# Run 08's floorplan and netlist with release 3.0's hold repair, which shows the cause of
# release 2.2's lost port margin
GRADE_HOLD_FLOW := build/1125mhz_lp_hold/flow
GRADE_HOLD_LAYOUT = FLOW_GRADE=grade_1125mhz_compact/run08_hold_first.tcl \
	FLOW_GRADE_BASE="$(GRADE_SETTINGS) $(GRADE_LP_SETTINGS)" FLOW_DESIGN=$(GRADE_LP_DESIGN) FLOW_BUILD=$(GRADE_HOLD_FLOW) \
	RTL_FILES="$(subst build/1125mhz_lp/src/,$(GRADE_LP_SRC)/,$(GRADE_LP_RTL))"
.PHONY: grade-hold-first
grade-hold-first: grade-lp-src
	$(MAKE) final $(GRADE_HOLD_LAYOUT)

# Area by unit and kind, space kept clear and routing demand, before and after
.PHONY: grade-compact-area
grade-compact-area:
	$(MAKE) area-report AREA_BUILD=$(GRADE_LP_FLOW) AREA_OUT=$(GRADE_COMPACT_BUILD)/area_2.2 FLOW_GRADE=$(GRADE_LP_SETTINGS)
	$(MAKE) area-report AREA_BUILD=$(GRADE_COMPACT_FLOW) AREA_OUT=$(GRADE_COMPACT_BUILD)/area_3.0 FLOW_GRADE=$(GRADE_COMPACT_SETTINGS)

# Lock, design description and pin order of release 3.0 in continuous integration
# Release 3.0's RTL is release 2.2's, whose bench, coverage and mutants continuous integration
# already runs on the same sources.
GRADE_COMPACT_CI_CHECKS := lock,design
.PHONY: ci-grade-compact
ci-grade-compact: grade-lp-src
	$(call signoff_partial,--only $(GRADE_COMPACT_CI_CHECKS),$(GRADE_COMPACT_BUILD)/ci/function)
	$(MAKE) check-pin-order check-pin-order-fault PIN_ORDER_LAYOUT=views/3.0/$(TOP).lef
ci-grade-compact: CI_SIGNOFF := signoff/hotelier_bfd_1125mhz_compact.toml

# Pin map of release 3.0's footprint for the integration notes
.PHONY: grade-compact-pin-map
grade-compact-pin-map: grade-lp-src
	$(MAKE) pin-map $(GRADE_COMPACT_LAYOUT) PIN_MAP=doc/pin_map_3.0.rst
