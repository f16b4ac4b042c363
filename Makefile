# Hotelier-BFD build

include tools/tools.mk
include checks/checks.mk
include tools/bench.mk

TOP := hotelier_bfd
THREADS := 8
FLOW_BUILD ?= build/flow
# A build of the release 1.1 change sets FLOW_KIND=eco, which reads the patched design and takes the
# frozen layout through the ECO stages in place of the layout flow. Release 2.1 sets FLOW_KIND=spare,
# which rewires spare cells in release 2.0's routed layout.
FLOW_KIND ?= layout
FLOW_DESIGN ?= $(if $(filter eco,$(FLOW_KIND)),eco/design.json,design.json)
RTL_FILES ?= $(if $(wildcard $(FLOW_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN)"))["files"]))'))
B := $(FLOW_BUILD)
export FLOW_BUILD
export FLOW_NETLIST := $(B)/1_synth.v

# A speed grade other than the first sets FLOW_GRADE to its settings file, which names its
# functional constraints.
# A grade's settings file that sources another names it in FLOW_GRADE_BASE.
FLOW_GRADE ?=
FLOW_GRADE_BASE ?=
export FLOW_GRADE
COMMON := flow/settings.tcl flow/common.tcl $(FLOW_GRADE_BASE) $(FLOW_GRADE)
FUNC_SDC := $(shell echo 'source flow/settings.tcl; puts $$func_sdc' | tclsh)
FUNC_SDCS := $(sort constraints/func.sdc $(FUNC_SDC))
PIN_TABLE := $(shell echo 'source flow/settings.tcl; puts $$pin_table' | tclsh)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
CORNERS := slow typical fast
V := $(B)/views
VIEWS := $(V)/$(TOP).gds $(V)/$(TOP).lef $(V)/$(TOP).v $(V)/$(TOP)_func.sdc $(V)/$(TOP)_shift.sdc \
	$(foreach corner,$(CORNERS),$(V)/$(TOP)_$(corner).lib $(V)/$(TOP)_$(corner).spef)

.PHONY: synth floorplan place cts groute route final views signoff-files ci-flow clean FORCE

synth: $(B)/1_synth.v
floorplan: $(B)/2_2_scan_swap.odb
place: $(B)/3_3_detail_place.odb
cts: $(B)/4_1_cts.odb
groute: $(B)/5_1_global_route.odb $(B)/layout.png
route: $(B)/5_3_fill.odb $(B)/5_3_fill.gds
final: $(B)/6_final.odb $(B)/6_final.gds $(foreach corner,$(CORNERS),$(B)/6_final.$(corner).spef) $(B)/final.png
views: $(VIEWS)
signoff-files: $(B)/1_synth.v $(B)/6_final.def $(B)/6_final.gds
ci-flow: $(B)/ci_checks_func.log $(B)/ci_checks_shift.log $(B)/floorplan_check.log

# A stage runs again only when the content of its inputs changes. Each keeps the hash of its
# inputs in a file that is rewritten only when the hash differs.
define inputs_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include eco/eco.mk
include grade_1125mhz/grade.mk
include grade_1125mhz_eco/eco.mk
include grade_1125mhz_lp/lp.mk
include grade_1125mhz_compact/compact.mk
include grade_1125mhz_compact_cts/compact_cts.mk

# Synthesis
$(B)/1_synth.inputs: $(RTL_FILES) $(SYNTH_SCRIPT) $(COMMON) $(FUNC_SDCS) FORCE
	$(inputs_hash)

$(B)/1_synth.v: $(B)/1_synth.inputs
	@test -n "$(RTL_FILES)" || (echo "design.json names no RTL files"; false)
	@echo "Synthesis"
	@mkdir -p $(B)/synth
	$(call SYNTH_RUN,$(B)/synth,$(RTL_FILES)) > $(B)/1_synth.log 2>&1
	cp $(B)/synth/$(TOP).v $@
	$(call PNR_RUN,flow/report_units.tcl) > $(B)/1_synth_units.log 2>&1
	grep -A40 '^unit ' $(B)/1_synth_units.log > $(B)/1_synth_units.txt
	cat $(B)/1_synth_units.txt

# Each stage saves its database and a DEF of it. FLOW_KEEP_DEFS names the stages whose DEF is
# kept (all by default); CI keeps only those that a later rule reads, to save about 240 MB, and a
# rule that wants a deleted DEF stops at the $(B)/%.def rule below.
FLOW_KEEP_DEFS ?= all
keep_def = $(if $(filter all $(1),$(FLOW_KEEP_DEFS)),,@rm -f $(B)/$(1).def)

# Layout stages by name, script, previous stage or netlist, and other inputs
define stage
$(B)/$(1).inputs: $(3) flow/$(2).tcl $(COMMON) $(FUNC_SDCS) $(4) FORCE
	$$(inputs_hash)

$(B)/$(1).odb: $(B)/$(1).inputs
	@echo "Stage $(1)"
	$$(call PNR_RUN,flow/$(2).tcl) > $(B)/$(1).log 2>&1 || (tail -20 $(B)/$(1).log; false)
	@grep -A3 -E '^(Setup|Hold|Utilization|Threshold|Scan|Chain|Swapped|Core|Pins|Region|Macros|Router|Took|Cells)' $(B)/$(1).log || true
	$$(call keep_def,$(1))
endef

ifeq ($(FLOW_KIND),eco)
include eco/flow.mk
else ifeq ($(FLOW_KIND),spare)
include grade_1125mhz_eco/flow.mk
else
$(eval $(call stage,2_1_floorplan,floorplan,$(B)/1_synth.v,flow/power_grid.tcl $(PIN_TABLE)))
$(eval $(call stage,2_2_scan_swap,scan_swap,$(B)/2_1_floorplan.odb))
$(eval $(call stage,3_1_global_place,global_place,$(B)/2_2_scan_swap.odb))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(B)/3_1_global_place.odb,flow/spare_cells.tcl))
$(eval $(call stage,3_3_detail_place,detail_place,$(B)/3_2_scan_stitch.odb))
$(eval $(call stage,4_1_cts,cts,$(B)/3_3_detail_place.odb,flow/clock_top.tcl flow/clock_balance.tcl))
$(eval $(call stage,5_1_global_route,global_route,$(B)/4_1_cts.odb))
$(eval $(call stage,5_2_detail_route,detail_route,$(B)/5_1_global_route.odb))
$(eval $(call stage,5_3_fill,fill,$(B)/5_2_detail_route.odb))

# The ECO's first round reads the shift constraints with scan enable left free, the second the
# functional ones.
$(B)/shift_eco.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	grep -v 'set_case_analysis .*scan_en' $< > $@

$(B)/6_1_eco.inputs: $(B)/5_3_fill.odb flow/eco_shift.tcl $(COMMON) $(B)/shift_eco.sdc FORCE
	$(inputs_hash)

$(B)/6_1_eco.odb: $(B)/6_1_eco.inputs
	@echo "Stage 6_1_eco"
	SHIFT_SDC=$(B)/shift_eco.sdc $(call PNR_RUN,flow/eco_shift.tcl) > $(B)/6_1_eco.log 2>&1 \
	    || (tail -20 $(B)/6_1_eco.log; false)
	@grep -A3 -E '^(Router|Cells)' $(B)/6_1_eco.log || true
	$(call keep_def,6_1_eco)

$(eval $(call stage,6_final,eco,$(B)/6_1_eco.odb))
endif

# Layout streams
# KLayout reads a run-time copy of the platform's technology, and the LEFs by their full paths.
setting = $(shell echo 'source flow/settings.tcl; puts [concat $(1)]' | tclsh)
GDS_LEFS = $(call setting,$$tech_lef $$cell_lefs $$macro_lefs)
CELL_GDS = $(call setting,$$cell_gds)
GDS_ALLOW_EMPTY = $(call setting,$$gds_allow_empty)

$(B)/gds/asap7.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	@mkdir -p $(@D)
	cp $< $(<D)/asap7.lyp $(@D)/

$(B)/%.def: $(B)/%.odb
	@test -f $@

$(B)/%.gds: $(B)/%.def $(B)/gds/asap7.lyt flow/merge_gds.py
	$(GDS_MERGE) -rd def_file=$< -rd lyt=$(B)/gds/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(CELL_GDS)" \
	    -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd output=$@ -r flow/merge_gds.py > $(B)/$*.gds.log 2>&1 \
	    || (tail -5 $(B)/$*.gds.log; rm -f $@; false)
	@tail -1 $(B)/$*.gds.log

# Timing, parasitics and clock trees of the final layout, one corner a run
$(B)/6_final.%.spef: $(B)/6_final.odb flow/final_report.tcl flow/clock_report.tcl $(COMMON) $(FUNC_SDCS)
	REPORT_STAGE=6_final REPORT_CORNER=$* $(call PNR_RUN,flow/final_report.tcl) > $(B)/6_final_$*.log 2>&1 \
	    || (tail -20 $(B)/6_final_$*.log; false)
	@grep -A4 -E '^(Setup|Hold|Clock)' $(B)/6_final_$*.log | grep -v '^--' || true

# Views for the integration of the block
# The GDS and the parasitics are hard links to the flow's files, which saves 320 MB a layout.
$(V)/$(TOP).gds: $(B)/6_final.gds
	@mkdir -p $(@D)
	ln -f $< $@

$(V)/$(TOP)_%.spef: $(B)/6_final.%.spef
	@mkdir -p $(@D)
	ln -f $< $@

$(V)/$(TOP).lef $(V)/$(TOP).v &: $(B)/6_final.odb flow/views.tcl $(COMMON)
	@mkdir -p $(@D)
	VIEWS=$(V) $(call PNR_RUN,flow/views.tcl) > $(B)/views.log 2>&1 || (tail -20 $(B)/views.log; false)

# Constraints of each mode as plain SDC, with the mean clock arrival resolved on the final layout
$(V)/$(TOP)_%.sdc: constraints/%.sdc $(FUNC_SDCS) flow/view_constraints.tcl $(B)/6_final.odb \
		$(foreach corner,$(CORNERS),$(B)/6_final.$(corner).spef) $(COMMON)
	@mkdir -p $(@D)
	VIEW_MODE=$* VIEW_SDC=$@ $(call PNR_RUN,flow/view_constraints.tcl) > $(B)/view_$*_sdc.log 2>&1 \
	    || (tail -20 $(B)/view_$*_sdc.log; false)
	@grep '^Reference' $(B)/view_$*_sdc.log

# The timing models come from the functional hand-off constraints without the set_driving_cell lines.
$(B)/func_models.sdc: $(V)/$(TOP)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(V)/$(TOP)_%.lib: $(B)/6_final.%.spef $(B)/func_models.sdc flow/timing_model.tcl $(PNR_MODEL_TIMING) $(COMMON)
	@mkdir -p $(@D)
	MODEL_CORNER=$* MODEL_SDC=$(B)/func_models.sdc MODEL_LIB=$@ MODEL_TIMING=$(PNR_MODEL_TIMING) \
	    $(call PNR_RUN,flow/timing_model.tcl) > $(B)/model_$*.log 2>&1 || (tail -20 $(B)/model_$*.log; false)

# Pictures of the global route
$(B)/layout.png: $(B)/5_1_global_route.odb flow/picture.tcl
	PICTURE_DEF=$(abspath $(B)/5_1_global_route.def) PICTURE_PNG=$(abspath $@) \
	PICTURE_MARKERS=$(abspath $(B)/congestion.rpt) PICTURE_CONGESTION_PNG=$(abspath $(B)/congestion.png) \
	$(call VIEWER_RUN,flow/picture.tcl) > $(B)/picture.log 2>&1

# Picture of the final layout
$(B)/final.png: $(B)/6_final.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	$(call VIEWER_RUN,flow/picture.tcl) > $(B)/final_picture.log 2>&1

# Checks on the placed and stitched design
$(B)/ci_checks_%.log: $(B)/3_2_scan_stitch.odb flow/ci_checks.tcl $(COMMON) constraints/%.sdc $(FUNC_SDCS)
	CHECK_MODE=$* $(call PNR_RUN,flow/ci_checks.tcl) > $@.new 2>&1 || (grep -E '^(FAIL|CI)' $@.new; false)
	@mv $@.new $@
	@grep -E '^(FAIL|CI)' $@

$(B)/floorplan_check.log: $(B)/3_2_scan_stitch.odb checks/floorplan_check.tcl $(COMMON)
	CHECK_DEF=$(B)/3_2_scan_stitch.def CHECK_FLOORPLAN_DEF=$(B)/2_2_scan_swap.def \
	$(call PNR_RUN,checks/floorplan_check.tcl) > $@.new 2>&1 || (grep -E '^(pass|FAIL|Floorplan)' $@.new; false)
	@mv $@.new $@
	@grep -E '^(pass|FAIL|Floorplan)' $@

clean:
	rm -rf $(B)

# Whole sign-off of every release and the project's own checks on their layouts
# The own checks read the final layout in place of the stitched one.
SIGNOFF_OUT := build/signoff/$(TOP)
.PHONY: signoff signoff-run signoff-own pictures

signoff: signoff-run signoff-own eco-signoff grade-signoff grade-eco-signoff grade-lp-signoff grade-compact-signoff grade-cts-signoff

signoff-run: signoff-files
	signoff run signoff/hotelier_bfd.toml --out $(SIGNOFF_OUT)

signoff-own: final
	$(MAKE) ci-slvt ci-scan CI_STAGE=6_final
	$(MAKE) ci-utilization ci-latency xcheck
	$(MAKE) check-lef check-lib check-pin-map scan-capture
	grep -h '^Clock .* insertion delay' $(foreach corner,$(CORNERS),$(B)/6_final_$(corner).log)

# Pictures for runs/, scaled down from the flow's own
pictures: $(B)/final.png $(B)/congestion.png
	convert $(B)/final.png -resize 480x -colors 32 PNG8:runs/layout.png
	convert $(B)/congestion.png -resize 640x -colors 64 PNG8:runs/congestion.png
	python3 scripts/label_picture.py $(B)/final.png $(B)/6_final.def runs/layout_labeled.png

# Regression, proofs, scan capture, views and path reports
-include tools/regress.mk tools/mutants.mk tools/capture.mk
-include checks/capture.mk checks/views.mk checks/paths.mk checks/faults.mk
include checks/pin_order.mk checks/area.mk checks/clock_compare.mk

# Pin map of the integration notes, generated from the routed DEF and the constraints
# A release with a footprint of its own names its own pin map.
PIN_MAP ?= doc/pin_map.rst
.PHONY: pin-map check-pin-map
pin-map: $(B)/6_final.def constraints/func.sdc scripts/pin_map.py
	python3 scripts/pin_map.py --def $(B)/6_final.def --out $(PIN_MAP)

check-pin-map: $(B)/6_final.def constraints/func.sdc scripts/pin_map.py
	python3 scripts/pin_map.py --def $(B)/6_final.def --out $(PIN_MAP) --check

# The sign-off compares the committed hand-off views with freshly built ones
signoff-files: $(addprefix $(V)/,$(HANDOFF_VIEWS))
