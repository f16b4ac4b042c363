# Hand-off views and their checks

# Views that the level above reads without running the flow
HANDOFF_DIR ?= views
HANDOFF_VIEWS := $(TOP).lef $(foreach corner,$(CORNERS),$(TOP)_$(corner).lib) $(TOP)_func.sdc $(TOP)_shift.sdc \
	$(TOP).scan
# Views of a release that are too large to commit, recorded by size and checksum
RELEASE_VIEWS := $(TOP).gds $(TOP).v $(foreach corner,$(CORNERS),$(TOP)_$(corner).spef)
VIEW_CHECKS := $(B)/view_checks

.PHONY: handoff release-manifest check-lef check-sdc check-lib

handoff: $(addprefix $(V)/,$(HANDOFF_VIEWS))
	@mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/
	@echo "Copied $(words $^) views to $(HANDOFF_DIR)"

release-manifest: $(V)/release_manifest.rst
	@cat $<

$(V)/release_manifest.rst: $(addprefix $(V)/,$(RELEASE_VIEWS))
	@printf '.. list-table::\n   :header-rows: 1\n\n   * - File\n     - Bytes\n     - SHA-256\n' > $@.new
	@for view in $^; do \
	    printf '   * - ``%s``\n     - %s\n     - ``%s``\n' $$(basename $$view) $$(stat -c %s $$view) \
	        $$(sha256sum $$view | cut -d' ' -f1) >> $@.new; \
	done
	@mv $@.new $@

# Abstract against the routed layout
# Pins must match the DEF's to one database unit, and every layer a signal routes on must be
# obstructed over the whole outline but for 0.1 um around the pins on it.
# Seen to fail on the abstract that write_abstract_lef writes with its default bloat ("M1: 2300.477
# um2 of the outline is neither obstructed nor within 0.1 um of a pin", and the same on M2 to M7),
# and on copies of a passing abstract with cw_data[5] moved up by 0.048 um ("pin cw_data[5]: no LEF
# shape on M4 at (0 36.432 0.084 36.456) within 0.001 um"), with reg_ack as an input ("pin reg_ack:
# direction INPUT in the LEF, OUTPUT in the DEF") and with core_clk on M4 ("pin core_clk: layers M4
# in the LEF, M5 in the DEF").
LEF_LAYERS := M1,M2,M3,M4,M5,M6,M7
LEF_TOLERANCE := 0.001
LEF_CLEARANCE := 0.1

check-lef: $(V)/$(TOP).lef $(B)/6_final.def checks/lef_check.py
	python3 checks/lef_check.py $(V)/$(TOP).lef $(B)/6_final.def --layers $(LEF_LAYERS) \
	    --tolerance $(LEF_TOLERANCE) --clearance $(LEF_CLEARANCE)

# Hand-off constraints, each read alone
# Each must be plain SDC that names no file, so that it reads with the kit and the block's views
# alone, and must read without a warning on the routed layout with its clocks propagated. Seen to
# fail on the constraints of release 1.0, which were copies of the block's own ("source
# /opt/signoff/sdc.tcl names a file outside the views folder", "set is no command of plain SDC",
# "core_clk is not propagated through the block's clock tree"), and on a copy of the generated
# ones with a pattern that names no port ("[WARNING STA-0366] port 'no_port' not found").
check-sdc: $(VIEW_CHECKS)/sdc_func.log $(VIEW_CHECKS)/sdc_shift.log

$(VIEW_CHECKS)/sdc_%.log: $(V)/$(TOP)_%.sdc $(B)/6_final.odb checks/lib_check.py checks/sdc_read.tcl $(COMMON)
	@mkdir -p $(@D)
	python3 checks/lib_check.py constraints $< > $@.new 2>&1 || (cat $@.new; false)
	CHECK_SDC=$< $(call PNR_RUN,checks/sdc_read.tcl) > $(VIEW_CHECKS)/sdc_$*_read.log 2>&1 \
	    || (grep -E '^(FAIL|Error)' $(VIEW_CHECKS)/sdc_$*_read.log; false)
	grep '^pass' $(VIEW_CHECKS)/sdc_$*_read.log >> $@.new
	@mv $@.new $@
	@cat $@

# Timing models against the routed layout, one corner a run
# Every port needs the arcs its constraints call for on its own clock, and each arc's figure at
# zero slew and a load point of its table must equal the block's own timing with that corner's
# parasitics to 1 ps. Both are timed from the functional hand-off constraints, with the inputs of
# each gate timed one by one. Outputs are loaded at the table point nearest the constraints' 10 fF.
# Seen to fail on the slow model checked as the typical one ("cw_data[0] rise: input setup 196.74
# ps in the model, 137.63 ps in the block"), on a fast model written with the slow corner loaded
# too ("core_clk rise: minimum period 894.11 ps in the model, 500.57 ps in the block"), on a copy
# without the hold arc of cw_valid ("input cw_valid has no hold arc related to core_clk"), on a
# copy with the arcs of reg_ack related to core_clk ("reg_ack: rising_edge arc related to core_clk,
# but the constraints time the port on fab_clk") and on the slow model of release 1.0, written
# with the inputs of a gate timed as switching together (13 hold figures, among them "reg_req
# fall: input hold -21.90 ps in the model, -32.38 ps in the block" and "cw_valid rise: input
# hold 50.98 ps in the model, 34.26 ps in the block").
LIB_TOLERANCE := 1.0
LIB_LOAD := 10

check-lib: check-sdc $(foreach corner,$(CORNERS),$(VIEW_CHECKS)/lib_$(corner).log)

$(VIEW_CHECKS)/lib_%.log: $(V)/$(TOP)_%.lib $(B)/6_final.%.spef $(B)/6_final.def $(B)/func_models.sdc \
		checks/lib_check.py checks/lib_check.tcl $(PNR_MODEL_TIMING) signoff/hotelier_bfd.toml $(COMMON)
	@mkdir -p $(@D)
	python3 checks/lib_check.py prepare $< --load $(LIB_LOAD) --out $(VIEW_CHECKS)/lib_$*_loads.tcl
	CHECK_CORNER=$* CHECK_SDC=$(B)/func_models.sdc CHECK_LOADS=$(VIEW_CHECKS)/lib_$*_loads.tcl \
	CHECK_FIGURES=$(VIEW_CHECKS)/lib_$*_figures.txt MODEL_TIMING=$(PNR_MODEL_TIMING) \
	$(call PNR_RUN,checks/lib_check.tcl) > $(VIEW_CHECKS)/lib_$*_timing.log 2>&1 \
	    || (tail -20 $(VIEW_CHECKS)/lib_$*_timing.log; false)
	python3 checks/lib_check.py compare $< --def $(B)/6_final.def --config signoff/hotelier_bfd.toml \
	    --constraints $(VIEW_CHECKS)/lib_$*_figures.txt.sdc --figures $(VIEW_CHECKS)/lib_$*_figures.txt \
	    --load $(LIB_LOAD) --tolerance $(LIB_TOLERANCE) > $@.new 2>&1 || (cat $@.new; false)
	@mv $@.new $@
	@cat $@
