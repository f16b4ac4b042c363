# Clock trees of releases 2.0 and 2.2 side by side

# Each session loads one corner of one layout: the final stage with its extracted parasitics,
# the tree stage with the tree step's wire estimates. Every log must reach its last line.
CLOCK_COMPARE_OUT := build/clock_compare
CLOCK_COMPARE_THREADS := 4
CLOCK_COMPARE_BUILDS := 2.0:build/1125mhz/flow:grade_1125mhz/settings.tcl \
	2.2:build/1125mhz_lp/flow:grade_1125mhz_lp/settings.tcl
CLOCK_COMPARE_STAGES := 6_final 4_1_cts

# Release 3.0 stage by stage, where a build's fourth field names its stages. The tree as built
# (4_0_tree) comes from the tree step run again with FLOW_SAVE_TREE=1 into build/diag_3.0/flow.
CLOCK_COMPARE_BUILDS_3.0 := 3.0:build/diag_3.0/flow:grade_1125mhz_compact/settings.tcl:4_0_tree \
	3.0:build/1125mhz_compact/flow:grade_1125mhz_compact/settings.tcl:4_1_cts,5_1_global_route,5_2_detail_route,6_final

.PHONY: clock-compare clock-compare-3.0

clock-compare clock-compare-3.0: private THREADS := $(CLOCK_COMPARE_THREADS)
clock-compare-3.0: private CLOCK_COMPARE_BUILDS := $(CLOCK_COMPARE_BUILDS_3.0)
clock-compare clock-compare-3.0:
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
