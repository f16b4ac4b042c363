# Clock trees of releases 2.0 and 2.2 side by side, and of releases 3.0 and 3.1 by stage

# Each session loads one corner of one layout: the final stage with its extracted parasitics,
# the tree stage with the tree step's wire estimates. Every log must reach its last line.
CLOCK_COMPARE_OUT := build/clock_compare
CLOCK_COMPARE_THREADS := 4
CLOCK_COMPARE_BUILDS := 2.0:build/1125mhz/flow:grade_1125mhz/settings.tcl \
	2.2:build/1125mhz_lp/flow:grade_1125mhz_lp/settings.tcl
CLOCK_COMPARE_STAGES := 6_final 4_1_cts

# Releases 3.0 and 3.1 stage by stage, where a build's fourth field names its stages. The tree as
# built (4_0_tree) comes from the tree step run again with FLOW_SAVE_TREE=1 beside the layout,
# whose 4_1_cts.odb must equal the layout's own.
CLOCK_COMPARE_BUILDS_3.0 := 3.0:build/diag_3.0/flow:grade_1125mhz_compact/settings.tcl:4_0_tree \
	3.0:build/1125mhz_compact/flow:grade_1125mhz_compact/settings.tcl:4_1_cts,5_1_global_route,5_2_detail_route,6_final
CLOCK_COMPARE_BUILDS_3.1 := 3.1:build/diag_3.1/flow:grade_1125mhz_compact_cts/settings.tcl:4_0_tree \
	3.1:build/1125mhz_compact_cts/flow:grade_1125mhz_compact_cts/settings.tcl:4_1_cts,5_1_global_route,5_2_detail_route,6_final

define clock_tree_again
build/diag_$(1)/flow/4_0_tree.odb: $(2)/3_3_detail_place.odb $(2)/4_1_cts.odb flow/cts.tcl flow/clock_top.tcl
	@mkdir -p $$(@D)
	cp $(2)/3_3_detail_place.odb $$(@D)/
	FLOW_SAVE_TREE=1 FLOW_BUILD=$$(@D) FLOW_GRADE=$(3) FLOW_GRADE_BASE="$(4)" \
	    $$(call PNR_RUN,flow/cts.tcl) > $$(@D)/4_1_cts.log 2>&1 || { tail -20 $$(@D)/4_1_cts.log; exit 1; }
	cmp $$(@D)/4_1_cts.odb $(2)/4_1_cts.odb
endef
$(eval $(call clock_tree_again,3.0,build/1125mhz_compact/flow,grade_1125mhz_compact/settings.tcl,grade_1125mhz/settings.tcl grade_1125mhz_lp/settings.tcl))
$(eval $(call clock_tree_again,3.1,build/1125mhz_compact_cts/flow,grade_1125mhz_compact_cts/settings.tcl,grade_1125mhz/settings.tcl grade_1125mhz_lp/settings.tcl grade_1125mhz_compact/settings.tcl))
clock-compare-3.0: build/diag_3.0/flow/4_0_tree.odb
clock-compare-3.1: build/diag_3.1/flow/4_0_tree.odb

.PHONY: clock-compare clock-compare-3.0 clock-compare-3.1

clock-compare clock-compare-3.0 clock-compare-3.1: private THREADS := $(CLOCK_COMPARE_THREADS)
clock-compare-3.0: private CLOCK_COMPARE_BUILDS := $(CLOCK_COMPARE_BUILDS_3.0)
clock-compare-3.1: private CLOCK_COMPARE_BUILDS := $(CLOCK_COMPARE_BUILDS_3.1)
clock-compare clock-compare-3.0 clock-compare-3.1:
	@mkdir -p $(CLOCK_COMPARE_OUT)
	@for item in $(CLOCK_COMPARE_BUILDS); do \
	    set -- $$(echo $$item | tr : ' '); \
	    for stage in $$(echo $${4:-$(CLOCK_COMPARE_STAGES)} | tr , ' '); do \
	        for corner in slow fast; do \
	            log=$(CLOCK_COMPARE_OUT)/release_$$1_$${stage}_$$corner.log; \
	            echo "Clock comparison of release $$1 ($$2/$$stage) at the $$corner corner"; \
	            test -s $$2/$$stage.odb || { echo "FAIL: $$2/$$stage.odb is missing"; exit 1; }; \
	            test $$stage != 6_final || test -s $$2/6_final.$$corner.spef \
	                || { echo "FAIL: $$2/6_final.$$corner.spef is missing"; exit 1; }; \
	            FLOW_BUILD=$$2 FLOW_GRADE=$$3 REPORT_STAGE=$$stage REPORT_CORNER=$$corner \
	                $(call PNR_RUN,flow/clock_compare.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	            grep -q '^Done$$' $$log || { echo "FAIL: $$log ends before its last table"; exit 1; }; \
	            grep -A2 '^Tree of core_clk' $$log | tail -n 2; \
	        done; \
	    done; \
	done
