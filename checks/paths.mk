# Path reports of the final layout

# The reports read the final layout as it stands in FLOW_BUILD, so run make final first.
# Each session times one corner in one mode.
PATHS_OUT = $(FLOW_BUILD)/paths
PATHS_THREADS := 4
PATHS_INPUTS = $(addprefix $(FLOW_BUILD)/,6_final.odb 6_final.slow.spef 6_final.fast.spef)

.PHONY: paths

define path_session
	@echo "Paths at the $(1) corner, $(2) constraints"
	@PATHS_CORNER=$(1) PATHS_MODE=$(2) PATHS_OUT=$(PATHS_OUT) $(call PNR_RUN,flow/path_report.tcl) \
	    > $(PATHS_OUT)/$(1)_$(2).log 2>&1 || { tail -20 $(PATHS_OUT)/$(1)_$(2).log; false; }
	@grep -vE '^(read |generated-by|\[INFO)' $(PATHS_OUT)/$(1)_$(2).log
endef

paths: private THREADS := $(PATHS_THREADS)
paths:
	@for file in $(PATHS_INPUTS) constraints/func.sdc constraints/shift.sdc; do \
	    test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(PATHS_OUT)
	@rm -f $(PATHS_OUT)/*.rpt $(PATHS_OUT)/near_critical.txt
	$(call path_session,slow,func)
	$(call path_session,fast,func)
	$(call path_session,fast,shift)
