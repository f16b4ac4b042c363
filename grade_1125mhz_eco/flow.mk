# Metal-only stages of release 2.1 from release 2.0's routed layout
# The last stage is saved as 6_final, so that the reports, streams and views of the layout flow
# are built from it by the same rules.

ECO_BASE ?= build/1125mhz/flow
ECO_EDITS ?= grade_1125mhz_eco/spare_edits.tcl
export ECO_BASE ECO_EDITS

# Rewire the spares and the logic, and take the changed nets' wires off
$(B)/7_1_spare_edit.inputs: $(ECO_BASE)/6_final.odb flow/spare_edit.tcl $(ECO_EDITS) $(COMMON) FORCE
	$(inputs_hash)

$(B)/7_1_spare_edit.odb: $(B)/7_1_spare_edit.inputs
	@echo "Stage 7_1_spare_edit"
	$(call PNR_RUN,flow/spare_edit.tcl) > $(B)/7_1_spare_edit.log 2>&1 || (tail -20 $(B)/7_1_spare_edit.log; false)
	@grep -E '^(Moved|New net|Nets to route)' $(B)/7_1_spare_edit.log

# Route the changed nets in a copy that holds every other wire
$(B)/7_2_spare_route.inputs: $(B)/7_1_spare_edit.odb flow/spare_route.tcl $(ECO_EDITS) $(COMMON) FORCE
	$(inputs_hash)

$(B)/7_2_spare_route.def: $(B)/7_2_spare_route.inputs
	@echo "Stage 7_2_spare_route"
	$(call PNR_RUN,flow/spare_route.tcl) > $(B)/7_2_spare_route.log 2>&1 || (tail -20 $(B)/7_2_spare_route.log; false)
	@grep -E '^(Held nets|Router violations)' $(B)/7_2_spare_route.log

# Draw the new routes into the edited layout, check them and save the final layout
$(B)/6_final.inputs: $(B)/7_1_spare_edit.odb $(B)/7_2_spare_route.def flow/spare_final.tcl $(COMMON) FORCE
	$(inputs_hash)

$(B)/6_final.odb: $(B)/6_final.inputs
	@echo "Stage 6_final"
	$(call PNR_RUN,flow/spare_final.tcl) > $(B)/6_final.log 2>&1 || (tail -20 $(B)/6_final.log; false)
	@grep -E '^(Routed|Router violations)' $(B)/6_final.log
