# Hotelier-BFD build

include tools/tools.mk
include checks/checks.mk

TOP := hotelier_bfd
THREADS := 8
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
B := $(FLOW_BUILD)
export FLOW_BUILD
export FLOW_NETLIST := $(B)/1_synth.v

COMMON := flow/settings.tcl flow/common.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc

.PHONY: synth floorplan place cts groute route ci-flow clean FORCE

synth: $(B)/1_synth.v
floorplan: $(B)/2_2_scan_swap.odb
place: $(B)/3_3_detail_place.odb
cts: $(B)/4_1_cts.odb
groute: $(B)/5_1_global_route.odb $(B)/layout.png
route: $(B)/5_3_fill.odb
ci-flow: $(B)/ci_checks_func.log $(B)/ci_checks_shift.log $(B)/floorplan_check.log

# A stage runs again only when the content of its inputs changes. Each keeps the hash of its
# inputs in a file that is rewritten only when the hash differs.
define inputs_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(B)/1_synth.inputs: $(RTL_FILES) $(SYNTH_SCRIPT) $(COMMON) constraints/func.sdc FORCE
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

# Layout stages by name, script, previous stage or netlist, and other inputs
define stage
$(B)/$(1).inputs: $(3) flow/$(2).tcl $(COMMON) constraints/func.sdc $(4) FORCE
	$$(inputs_hash)

$(B)/$(1).odb: $(B)/$(1).inputs
	@echo "Stage $(1)"
	$$(call PNR_RUN,flow/$(2).tcl) > $(B)/$(1).log 2>&1 || (tail -20 $(B)/$(1).log; false)
	@grep -A3 -E '^(Setup|Hold|Utilization|Threshold|Scan|Chain|Swapped|Core|Pins|Region|Macros|Router|Took)' $(B)/$(1).log || true
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(B)/1_synth.v,flow/power_grid.tcl))
$(eval $(call stage,2_2_scan_swap,scan_swap,$(B)/2_1_floorplan.odb))
$(eval $(call stage,3_1_global_place,global_place,$(B)/2_2_scan_swap.odb))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(B)/3_1_global_place.odb))
$(eval $(call stage,3_3_detail_place,detail_place,$(B)/3_2_scan_stitch.odb))
$(eval $(call stage,4_1_cts,cts,$(B)/3_3_detail_place.odb))
$(eval $(call stage,5_1_global_route,global_route,$(B)/4_1_cts.odb))
$(eval $(call stage,5_2_detail_route,detail_route,$(B)/5_1_global_route.odb))
$(eval $(call stage,5_3_fill,fill,$(B)/5_2_detail_route.odb))

# Pictures of the global route
$(B)/layout.png: $(B)/5_1_global_route.odb flow/picture.tcl
	PICTURE_DEF=$(abspath $(B)/5_1_global_route.def) PICTURE_PNG=$(abspath $@) \
	PICTURE_MARKERS=$(abspath $(B)/congestion.rpt) PICTURE_CONGESTION_PNG=$(abspath $(B)/congestion.png) \
	$(call VIEWER_RUN,flow/picture.tcl) > $(B)/picture.log 2>&1

# Checks on the placed and stitched design
$(B)/ci_checks_%.log: $(B)/3_2_scan_stitch.odb flow/ci_checks.tcl $(COMMON) constraints/%.sdc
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
