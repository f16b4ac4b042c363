# Release 3.1: release 3.0's function, footprint and abstract with a clock top level of its own
# and the congested places of release 3.0's floorplan relieved

GRADE_CTS_BUILD ?= build/1125mhz_compact_cts
GRADE_CTS_FLOW := $(GRADE_CTS_BUILD)/flow
GRADE_CTS_SETTINGS := grade_1125mhz_compact_cts/settings.tcl

# Layout of release 3.1 from release 2.2's sources
GRADE_CTS_LAYOUT = FLOW_GRADE=$(GRADE_CTS_SETTINGS) \
	FLOW_GRADE_BASE="$(GRADE_SETTINGS) $(GRADE_LP_SETTINGS) $(GRADE_COMPACT_SETTINGS)" \
	FLOW_DESIGN=$(GRADE_LP_DESIGN) FLOW_BUILD=$(GRADE_CTS_FLOW) \
	RTL_FILES="$(subst build/1125mhz_lp/src/,$(GRADE_LP_SRC)/,$(GRADE_LP_RTL))"
.PHONY: grade-cts-synth grade-cts-place grade-cts-tree grade-cts-groute grade-cts-layout

grade-cts-synth: grade-lp-src
	$(MAKE) synth $(GRADE_CTS_LAYOUT)

grade-cts-place: grade-lp-src
	$(MAKE) place $(GRADE_CTS_LAYOUT)

grade-cts-tree: grade-lp-src
	$(MAKE) cts $(GRADE_CTS_LAYOUT)

grade-cts-groute: grade-lp-src
	$(MAKE) groute $(GRADE_CTS_LAYOUT)

grade-cts-layout: grade-lp-src
	$(MAKE) final views signoff-files $(GRADE_CTS_LAYOUT)

# SRAM clocks against the flip-flops that launch into each SRAM and capture from it
.PHONY: grade-cts-macro-clocks
GRADE_CTS_MACRO_CLOCKS := $(foreach corner,slow fast,$(GRADE_CTS_FLOW)/macro_clocks_$(corner).log)
grade-cts-macro-clocks: $(GRADE_CTS_MACRO_CLOCKS)
	@grep -h '^SRAM clock offsets' $^

$(GRADE_CTS_FLOW)/macro_clocks_%.log: $(GRADE_CTS_FLOW)/6_final.%.spef flow/macro_clocks.tcl
	REPORT_STAGE=6_final REPORT_CORNER=$* FLOW_GRADE=$(GRADE_CTS_SETTINGS) FLOW_BUILD=$(GRADE_CTS_FLOW) \
	    $(call PNR_RUN,flow/macro_clocks.tcl) > $@.new 2>&1 || { tail -5 $@.new; false; }
	@mv $@.new $@
	@sed -n '/^SRAM clocks at/,$$p' $@

# Sign-off of release 3.1 and the project's own checks on its layout
# The spares must be release 2.0's by name, kind and tie nets, and the LEF release 3.0's. The frozen
# pins and outline are compared with release 3.0's final layout.
GRADE_CTS_OWN := $(GRADE_CTS_LAYOUT) CI_BUILD=$(GRADE_CTS_BUILD)/ci CAPTURE_BUILD=$(GRADE_CTS_BUILD)/capture \
	PIN_MAP=doc/pin_map_3.0.rst
.PHONY: grade-cts-signoff grade-cts-signoff-run grade-cts-own

grade-cts-signoff: grade-cts-signoff-run grade-cts-own

grade-cts-signoff-run: grade-cts-layout grade-compact-layout
	signoff run signoff/hotelier_bfd_1125mhz_compact_cts.toml --out build/signoff/hotelier_bfd_1125mhz_compact_cts

grade-cts-own: grade-cts-layout
	$(MAKE) ci-slvt ci-scan CI_STAGE=6_final $(GRADE_CTS_OWN)
	$(MAKE) ci-spares CI_STAGE=6_final CI_SPARES_REFERENCE=$(GRADE_FLOW)/3_2_scan_stitch.def $(GRADE_CTS_OWN)
	$(MAKE) ci-utilization $(GRADE_CTS_OWN)
	$(MAKE) ci-latency xcheck CI_RTL="$(GRADE_LP_RTL)" DESIGN_JSON=$(GRADE_LP_DESIGN) \
	    BENCH_BUILD=$(GRADE_CTS_BUILD)/bench $(GRADE_CTS_OWN)
	$(MAKE) check-lef check-lib check-pin-map scan-capture $(GRADE_CTS_OWN)
	$(MAKE) check-pin-order PIN_ORDER_LAYOUT=$(GRADE_CTS_FLOW)/views/$(TOP).lef
	cmp views/3.0/$(TOP).lef $(GRADE_CTS_FLOW)/views/$(TOP).lef
	$(MAKE) grade-cts-macro-clocks $(GRADE_CTS_OWN)
	grep -h '^Clock .* insertion delay' $(foreach corner,$(CORNERS),$(GRADE_CTS_FLOW)/6_final_$(corner).log)

# Pictures of run 10 for runs/
.PHONY: grade-cts-pictures
grade-cts-pictures: $(GRADE_CTS_FLOW)/final.png $(GRADE_CTS_FLOW)/congestion.png
	convert $(GRADE_CTS_FLOW)/congestion.png -resize 640x -colors 64 PNG8:runs/10_congestion.png
	python3 scripts/label_picture.py $(GRADE_CTS_FLOW)/final.png $(GRADE_CTS_FLOW)/6_final.def runs/10_layout_labeled.png

# Area by unit and kind, space kept clear and routing demand
.PHONY: grade-cts-area
grade-cts-area:
	$(MAKE) area-report AREA_BUILD=$(GRADE_CTS_FLOW) AREA_OUT=$(GRADE_CTS_BUILD)/area_3.1 FLOW_GRADE=$(GRADE_CTS_SETTINGS)

# Lock and design description of release 3.1 in continuous integration
# Release 3.1's RTL is release 2.2's, whose bench, coverage and mutants continuous integration
# already runs on the same sources.
.PHONY: ci-grade-cts
ci-grade-cts: grade-lp-src
	$(call signoff_partial,--only $(GRADE_COMPACT_CI_CHECKS),$(GRADE_CTS_BUILD)/ci/function)
ci-grade-cts: CI_SIGNOFF := signoff/hotelier_bfd_1125mhz_compact_cts.toml
