# Proofs of surviving mutants

# Each mutant is proved in a unit made of the RTL modules that hold it and those that read the
# changed signal, wired as in hotelier_bfd (tests/mutants/bfd_*_unit.sv). Every other input of
# the unit is free, so equality at the unit's ports carries over to the ports of the top. The
# whole top was tried first: its proof from reset for scan_lane_group ended with exit status 2
# (INCONCLUSIVE, no relation between the registers found) after 2,040 s.
# sched_kill_stop has no unit, because it changes writes to the decision and counter memories,
# which the checker compares at the macro pins. The proof of sched_sample_drain ends undecided
# (exit status 2), because the count registers of the syndrome weight differ between boundaries
# and the checker finds no relation that bounds them, also in a run of 2,400 s. Until it
# is decided, make mutant-proofs fails.
MUTANT_BUILD := build/mutproof
MUTANT_NAMES ?= scan_lane_group sched_sample_drain
MUTANT_LIBS = $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh 2>/dev/null)
MUTANT_THREADS := 4
MUTANT_WALL_S := 1800
MUTANT_RESET_CYCLES := 2

scan_lane_group_TOP := bfd_scan_unit
scan_lane_group_RTL := rtl/bfd_code_pkg.sv rtl/bfd_pkg.sv rtl/bfd_first_three.sv rtl/bfd_lane.sv \
	rtl/bfd_flip_lanes.sv rtl/bfd_suspect_scan.sv rtl/bfd_restart.sv

sched_sample_drain_TOP := bfd_sample_unit
sched_sample_drain_RTL := rtl/bfd_code_pkg.sv rtl/bfd_pkg.sv rtl/bfd_adder_tree.sv rtl/bfd_first_three.sv \
	rtl/bfd_suspect_scan.sv rtl/bfd_restart.sv rtl/bfd_synd_weight.sv rtl/bfd_sched.sv

# Run every proof, then list the verdicts. Any proof without an EQUIVALENT verdict fails.
.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_NAMES))
mutant-proofs:
	@failed=""; \
	for name in $(MUTANT_NAMES); do \
	  $(MAKE) --no-print-directory mutant-proof-$$name || failed="$$failed $$name"; \
	done; \
	for name in $(MUTANT_NAMES); do \
	  log=$(MUTANT_BUILD)/$$name/proof/eqcheck.log; test -f $$log || log=$$log.new; \
	  echo "$$name: $$(grep -m1 'Verdict' $$log 2>/dev/null | sed 's/.*Verdict: //' | cut -c1-40)"; \
	done; \
	test -z "$$failed" || { echo "FAIL: no proof for$$failed"; false; }

define mutant_proof
mutant-proof-$(1): $(MUTANT_BUILD)/$(1)/proof/eqcheck.log

# Reference of the unchanged unit
$(MUTANT_BUILD)/$(1)/ref/ref.v: $($(1)_RTL) tests/mutants/$($(1)_TOP).sv flow/settings.tcl
	@mkdir -p $$(@D)
	@test -n "$(MUTANT_LIBS)" || { echo "FAIL: no libraries from flow/settings.tcl"; false; }
	@echo "Writing the reference of $($(1)_TOP)"
	@$(SYNTH) ref --top $($(1)_TOP) $(addprefix --lib ,$(MUTANT_LIBS)) --findings $$(@D)/findings.txt \
		-o $$@ $($(1)_RTL) tests/mutants/$($(1)_TOP).sv > $$(@D)/ref.log 2>&1 || (tail -20 $$(@D)/ref.log; false)

# Copy of the unit's RTL with the mutant
$(MUTANT_BUILD)/$(1)/rtl.done: tests/mutants/$(1).patch $($(1)_RTL)
	@rm -rf $(MUTANT_BUILD)/$(1)/src
	@mkdir -p $(MUTANT_BUILD)/$(1)/src
	@cp --parents $($(1)_RTL) $(MUTANT_BUILD)/$(1)/src/
	@echo "Applying $$<"
	@patch --quiet -d $(MUTANT_BUILD)/$(1)/src -p1 < $$<
	@for file in $($(1)_RTL); do cmp -s $$$$file $(MUTANT_BUILD)/$(1)/src/$$$$file || exit 0; done; \
		echo "FAIL: $$< changes nothing"; false
	@touch $$@

# Netlist of the mutated unit, with its stages as hints for the proof
$(MUTANT_BUILD)/$(1)/synth/net.v: $(MUTANT_BUILD)/$(1)/rtl.done tests/mutants/$($(1)_TOP).sv
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@echo "Synthesizing $($(1)_TOP) with mutant $(1)"
	@$(SYNTH) --top $($(1)_TOP) $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(MUTANT_THREADS) \
		--same-polarity --stages $$(@D)/stages -o $$@ \
		$(addprefix $(MUTANT_BUILD)/$(1)/src/,$($(1)_RTL)) tests/mutants/$($(1)_TOP).sv \
		> $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)

# The checker refuses paths through a symbolic link, so it runs in the real folder with its
# inputs in the folder below. Only exit status 0 with an EQUIVALENT verdict passes. The proof
# of bfd_scan_unit was seen to fail with exit status 1 (NOT-EQUIVALENT, after 753 s) on the
# same stuck bit in the lane of the third bit found, which a port can show.
$(MUTANT_BUILD)/$(1)/proof/eqcheck.log: $(MUTANT_BUILD)/$(1)/ref/ref.v $(MUTANT_BUILD)/$(1)/synth/net.v tools/mutants.mk
	@rm -rf $$(@D)
	@mkdir -p $$(@D)/in
	@cp $(MUTANT_BUILD)/$(1)/ref/ref.v $(MUTANT_BUILD)/$(1)/ref/ref.v.boxes $$(@D)/in/
	@cp $(MUTANT_BUILD)/$(1)/synth/net.v $$(@D)/in/netlist.v
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$($(1)_TOP)'"; \
	   echo "verilog_design2_top: '$($(1)_TOP)'"; \
	   echo "mode: reset"; \
	   echo "reset: {rst_n: 0}"; \
	   echo "reset_cycles: $(MUTANT_RESET_CYCLES)"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "threads: $(MUTANT_THREADS)"; \
	   echo "budget_wall_s: $(MUTANT_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: detail.log"; \
	   echo "liberty_files:"; \
	   printf "  - '%s'\n" $(MUTANT_LIBS); \
	   echo "hints: ['$$$$(readlink -f $(MUTANT_BUILD)/$(1)/synth/stages)']"; \
	 } > $$(@D)/job.yaml
	@echo "Proving $($(1)_TOP) with mutant $(1) equal to the RTL"
	@cd "$$$$(readlink -f $$(@D))" && { start=$$$$(date +%s); \
		$(EQUIV) --config job.yaml > eqcheck.log.new 2>&1; status=$$$$?; \
		echo "$(1): exit status $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
		grep -m1 'Verdict' eqcheck.log.new | cut -c1-200; \
		test $$$$status = 0 || { echo "FAIL: the check exited with status $$$$status"; false; }; }
	@grep -q 'Verdict: EQUIVALENT (exit 0)' $$@.new || { echo "FAIL: no EQUIVALENT verdict"; false; }
	@mv $$@.new $$@
endef

$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_proof,$(name))))
