# Area and routing demand report

# The report reads the placed, globally routed and final databases of a layout build. Its logs
# go to AREA_OUT, which is the build itself unless a run names another folder.
AREA_BUILD ?= $(FLOW_BUILD)
AREA_OUT ?= $(AREA_BUILD)
AREA_THREADS ?= 4
AREA_BASE_STAGE ?= 3_3_detail_place
AREA_ROUTE_STAGE ?= 5_1_global_route
AREA_FINAL_STAGE ?= 6_final
AREA_RUN = FLOW_BUILD=$(AREA_BUILD) AREA_THREADS=$(AREA_THREADS) $(PNR) -no_splash -exit -threads $(AREA_THREADS) flow/area_report.tcl

# Report one stage's sections into its own log
define area_stage
	@echo "Area report at $(1): $(2)"
	@AREA_STAGE=$(1) AREA_SECTIONS="$(2)" $(AREA_RUN) > $(AREA_OUT)/area_$(1).log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(AREA_OUT)/area_$(1).log || tail -5 $(AREA_OUT)/area_$(1).log; false; }
endef

# The stage databases are no prerequisites, so that the report never starts a layout stage; the
# script stops where one is missing.
.PHONY: area-report
area-report:
	@mkdir -p $(AREA_OUT)
	$(call area_stage,$(AREA_BASE_STAGE),cells space)
	$(call area_stage,$(AREA_ROUTE_STAGE),routes)
	$(call area_stage,$(AREA_FINAL_STAGE),cells space)
	python3 scripts/area_table.py --build $(AREA_BUILD) --base $(AREA_OUT)/area_$(AREA_BASE_STAGE).log \
	    --routes $(AREA_OUT)/area_$(AREA_ROUTE_STAGE).log --final $(AREA_OUT)/area_$(AREA_FINAL_STAGE).log \
	    > $(AREA_OUT)/area_report.log.new
	@mv $(AREA_OUT)/area_report.log.new $(AREA_OUT)/area_report.log
	@echo "Wrote $(AREA_OUT)/area_report.log"
