# Scan chain description and capture test

CAPTURE_BUILD ?= build/capture
CAPTURE_THREADS := 4
CAPTURE_PATTERNS ?= 4
CAPTURE_SEED ?= 1
CAPTURE_NETLIST ?= $(CAPTURE_BUILD)/netlist/6_final.v
CAPTURE_SCAN := $(V)/$(TOP).scan

.PHONY: scan-view scan-capture

# Scan chains traced in the routed database
# The script was seen to fail on a copy of the routed database with the SI pin of chain 3's
# eleventh flop disconnected, with "chain 3 ends after 10 flops at net _03297_, which reaches no SI
# pin or scan output".
scan-view: $(CAPTURE_SCAN)

$(CAPTURE_SCAN): $(FLOW_BUILD)/6_final.odb flow/scan_chains.tcl flow/settings.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	@echo "Tracing the scan chains of $<"
	@SCAN_DB=$< SCAN_OUT=$@ $(call PNR_RUN,flow/scan_chains.tcl) > $(B)/scan_view.log 2>&1 \
	    || (tail -20 $(B)/scan_view.log; rm -f $@; false)
	@grep -E '^(Scan flops|Unscanned|Spare|Wrote)' $(B)/scan_view.log
$(CAPTURE_SCAN): private THREADS := $(CAPTURE_THREADS)

# One capture of each clock from a state loaded through every chain, compared flop by flop
# with a second copy of the netlist set to the same state through its SI pins
# Each memory's read data are set to the same random word in both copies, so no flop is masked.
# The test fails on a copy of the routed netlist with flops 10 and 11 of chain 3 swapped in the
# chain (tests/faults/swap_chain_flops.py rewires the SI pins of flops 10 to 12, lengths unchanged),
# given as CAPTURE_NETLIST: on the layout of run 03 it gave "CAPTURE FAIL: 8 failures in 4
# patterns", with 24 mismatches in chains 0, 3, 4, 5, 6, 7, 8 and 10. Every whole sign-off plants
# that fault again.
scan-capture: $(CAPTURE_BUILD)/capture.log
	@grep -E '^(CAPTURE|Capture)' $<

$(CAPTURE_BUILD)/netlist/6_final.v: $(FLOW_BUILD)/6_final.odb checks/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@echo "Writing the netlist of $<"
	@NETLIST_DB=$< NETLIST_OUT=$(basename $@) $(call PNR_RUN,checks/write_netlist.tcl) > $(basename $@).log 2>&1 \
	    || (tail -20 $(basename $@).log; false)
$(CAPTURE_BUILD)/netlist/6_final.v: private THREADS := $(CAPTURE_THREADS)

$(CAPTURE_BUILD)/bench/capture_chains.svh $(CAPTURE_BUILD)/bench/capture_access.svh &: $(CAPTURE_SCAN) \
	    checks/capture_bench.py
	python3 checks/capture_bench.py $< --out $(@D)

$(CAPTURE_BUILD)/cells.v: checks/cell_models.py
	@mkdir -p $(@D)
	@test -n "$(CI_CELL_MODELS)" || { echo "FAIL: no cell models of the kit under FLOW_HOME"; false; }
	@python3 checks/cell_models.py --out $@ $(CI_CELL_MODELS)

CAPTURE_SOURCES := models/fakeram7_128x64.sv models/fakeregfile_128x64.sv $(CAPTURE_NETLIST) tb/bfd_capture_tb.sv
$(CAPTURE_BUILD)/capture.log: $(CAPTURE_SOURCES) $(CAPTURE_BUILD)/cells.v \
	    $(CAPTURE_BUILD)/bench/capture_chains.svh $(CAPTURE_BUILD)/bench/capture_access.svh
	@test -n "$(CAPTURE_SIM_RUN)" || { echo "FAIL: no simulator command for the capture test"; false; }
	@echo "Simulating bfd_capture_tb"
	@start=$$(date +%s); \
	$(call CAPTURE_SIM_RUN,$(CAPTURE_BUILD)/bench,$(CAPTURE_BUILD)/cells.v,$(CAPTURE_SOURCES) \
	    +patterns=$(CAPTURE_PATTERNS) +seed=$(CAPTURE_SEED)) > $@.new 2>&1; status=$$?; \
	echo "Capture test took $$(( $$(date +%s) - start )) s" >> $@.new; \
	if [ $$status -ne 0 ] || ! grep -q '^CAPTURE PASS' $@.new; then tail -30 $@.new; false; fi
	@mv $@.new $@
