# ECO stages from the frozen routed layout
# The ECO's last stage is saved as 6_final, so that the reports, streams and views of the
# layout flow are built from it by the same rules.

ECO_BASE ?= build/flow
ECO_LEFS = $(call setting,$$cell_lefs $$macro_lefs)
ECO_LIBS = $(call setting,$$slow_libs)
# Instances of the modules that the RTL patch changes; the top's own change is wiring between them
ECO_UNITS ?= u_regs u_load

# Synthesis of the patched design needs the patched copy first
$(RTL_FILES): $(ECO_SRC)/patched

# Cones that changed between the frozen and the patched synthesis
$(B)/7_0_eco_edits.tcl: $(ECO_BASE)/1_synth.v $(B)/1_synth.v $(ECO_BASE)/views/$(TOP).v flow/eco_cones.py
	@echo "Finding the changed cones"
	python3 flow/eco_cones.py $(ECO_BASE)/1_synth.v $(B)/1_synth.v $(ECO_BASE)/views/$(TOP).v \
	    --lef $(ECO_LEFS) --lib $(ECO_LIBS) --units $(ECO_UNITS) --out $@.new > $(B)/7_0_eco_edits.log 2>&1 || (cat $(B)/7_0_eco_edits.log; false)
	@mv $@.new $@
	@grep -E '^(Registers|Register|Output|Logic|Pins)' $(B)/7_0_eco_edits.log

# Edits, placement of the new cells and routing of the touched nets
$(B)/7_1_eco.inputs: $(ECO_BASE)/6_final.odb $(B)/7_0_eco_edits.tcl flow/eco_patch.tcl $(PNR_ECO_REPAIR) $(COMMON) constraints/func.sdc FORCE
	$(inputs_hash)

$(B)/7_1_eco.odb: $(B)/7_1_eco.inputs
	@echo "Stage 7_1_eco"
	ECO_BASE=$(ECO_BASE) ECO_EDITS=$(B)/7_0_eco_edits.tcl ECO_REPAIR=$(PNR_ECO_REPAIR) $(call PNR_RUN,flow/eco_patch.tcl) > $(B)/7_1_eco.log 2>&1 \
	    || (tail -20 $(B)/7_1_eco.log; false)
	@grep -E '^(Frozen|Nets|Logic|Registers|Register pins|Cells removed|Chain|Router)' $(B)/7_1_eco.log || true

# Repair rounds on extracted wires, in shift and functional mode, and fill
$(B)/shift_eco.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	grep -v 'set_case_analysis .*scan_en' $< > $@

$(B)/6_final.inputs: $(B)/7_1_eco.odb flow/eco_rounds.tcl $(PNR_ECO_REPAIR) $(COMMON) constraints/func.sdc $(B)/shift_eco.sdc FORCE
	$(inputs_hash)

$(B)/6_final.odb: $(B)/6_final.inputs
	@echo "Stage 6_final"
	SHIFT_SDC=$(B)/shift_eco.sdc ECO_REPAIR=$(PNR_ECO_REPAIR) $(call PNR_RUN,flow/eco_rounds.tcl) > $(B)/6_final.log 2>&1 \
	    || (tail -20 $(B)/6_final.log; false)
	@grep -E '^(Held|Router|Cells)' $(B)/6_final.log || true

# Frozen table of the ECO's sign-off, from the frozen and the final layout
.PHONY: eco-frozen
eco-frozen: $(B)/6_final.odb flow/eco_frozen.py
	python3 flow/eco_frozen.py $(ECO_BASE)/6_final.def $(B)/6_final.def --start-key '$$frozen/6_final.def' \
	    --out signoff/hotelier_bfd_eco.frozen.toml
