# Proofs of surviving mutants

# Each mutant is proved in a unit made of the RTL modules that hold it and those that read the
# changed signal, wired as in hotelier_bfd (tests/mutants/bfd_*_unit.sv). Every other input of
# the unit is free, so equality at the unit's ports carries over to the ports of the top. The
# whole top was tried first: its proof from reset for scan_lane_group ended with exit status 2
# (INCONCLUSIVE, no relation between the registers found) after 2,040 s.
#
# A proof in one step compares the reference of the unchanged RTL with the netlist of the mutated
# unit. sched_sample_drain ended undecided that way (exit status 2 after 1,417 s in the
# sequencer, syndrome weight and restart controller, and after 1,021 s in the sequencer and
# syndrome weight), because the checker must match two different adder trees of the weight
# while it searches for the relation between the count registers. It is proved in three steps
# instead (NAME_STEPS := three): each netlist against its own reference, then the two netlists,
# whose adder trees are alike, against each other.
#
# bfd_drain_unit shows the weight only in the cycle of decide. restart_weight_gate is not a
# mutant but the proof that the restart controller reads its weight in that cycle alone.
#
# sched_kill_stop has no proof: it changes writes to the decision and counter memories, which the
# checker compares at the macro pins, and those words are rewritten by the next load before they
# are read again. The top with its register files as logic (set_memory_limit raised, 169,212
# cells), unchanged netlist against mutated netlist, ended with exit status 2 (INCONCLUSIVE)
# after 1,106 s. It is killed instead by the white-box bench of stop_quiet.mk, which fails on the
# writes that columns 0 and 1 make after stop (make stop-quiet-mutant).
MUTANT_BUILD := build/mutproof
MUTANT_NAMES ?= scan_lane_group sched_sample_drain restart_weight_gate
MUTANT_UNPROVED := sched_kill_stop
MUTANT_LIBS = $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh 2>/dev/null)
MUTANT_THREADS := 4
MUTANT_WALL_S := 1800
MUTANT_RESET_CYCLES := 2
MUTANT_PROOF = EQUIV="$(EQUIV)" MUTANT_LIBS="$(MUTANT_LIBS)" MUTANT_THREADS=$(MUTANT_THREADS) \
	MUTANT_WALL_S=$(MUTANT_WALL_S) MUTANT_RESET_CYCLES=$(MUTANT_RESET_CYCLES) tools/mutant_proof.sh

scan_lane_group_TOP := bfd_scan_unit
scan_lane_group_UNIT := tests/mutants/bfd_scan_unit.sv
scan_lane_group_RTL := rtl/bfd_code_pkg.sv rtl/bfd_pkg.sv rtl/bfd_first_three.sv rtl/bfd_lane.sv \
	rtl/bfd_flip_lanes.sv rtl/bfd_suspect_scan.sv rtl/bfd_restart.sv

sched_sample_drain_TOP := bfd_drain_unit
sched_sample_drain_UNIT := tests/mutants/bfd_drain_unit.sv
sched_sample_drain_RTL := rtl/bfd_code_pkg.sv rtl/bfd_pkg.sv rtl/bfd_adder_tree.sv rtl/bfd_synd_weight.sv \
	rtl/bfd_sched.sv
sched_sample_drain_STEPS := three

restart_weight_gate_TOP := bfd_restart
restart_weight_gate_UNIT :=
restart_weight_gate_RTL := rtl/bfd_code_pkg.sv rtl/bfd_pkg.sv rtl/bfd_first_three.sv rtl/bfd_suspect_scan.sv \
	rtl/bfd_restart.sv

# Run every proof, then list the verdicts. Any proof without an EQUIVALENT verdict fails.
.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_NAMES))
mutant-proofs:
	@failed=""; \
	for name in $(MUTANT_NAMES); do \
	  $(MAKE) --no-print-directory mutant-proof-$$name || failed="$$failed $$name"; \
	done; \
	for name in $(MUTANT_NAMES); do \
	  for step in proof_reference proof_mutant proof; do \
	    dir=$(MUTANT_BUILD)/$$name/$$step; test -d $$dir || continue; \
	    log=$$dir/eqcheck.log; test -f $$log || log=$$log.new; \
	    echo "$$name $$step: $$(grep -m1 'Verdict' $$log 2>/dev/null | sed 's/.*Verdict: //' | cut -c1-40)"; \
	  done; \
	done; \
	for name in $(MUTANT_UNPROVED); do \
	  echo "$$name: not proved, killed by the white-box bench of make stop-quiet-mutant"; \
	done; \
	test -z "$$failed" || { echo "FAIL: no proof for$$failed"; false; }

define mutant_proof
# Reference of the unchanged unit
$(MUTANT_BUILD)/$(1)/ref/ref.v: $($(1)_RTL) $($(1)_UNIT) flow/settings.tcl
	@mkdir -p $$(@D)
	@test -n "$(MUTANT_LIBS)" || { echo "FAIL: no libraries from flow/settings.tcl"; false; }
	@echo "Writing the reference of $($(1)_TOP)"
	@$(SYNTH) ref --top $($(1)_TOP) $(addprefix --lib ,$(MUTANT_LIBS)) --findings $$(@D)/findings.txt \
		-o $$@ $($(1)_RTL) $($(1)_UNIT) > $$(@D)/ref.log 2>&1 || (tail -20 $$(@D)/ref.log; false)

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
$(MUTANT_BUILD)/$(1)/synth/net.v: $(MUTANT_BUILD)/$(1)/rtl.done $($(1)_UNIT)
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@echo "Synthesizing $($(1)_TOP) with $(1).patch"
	@$(SYNTH) --top $($(1)_TOP) $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(MUTANT_THREADS) \
		--same-polarity --stages $$(@D)/stages -o $$@ \
		$(addprefix $(MUTANT_BUILD)/$(1)/src/,$($(1)_RTL)) $($(1)_UNIT) \
		> $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)

ifeq ($($(1)_STEPS),three)
mutant-proof-$(1): $(MUTANT_BUILD)/$(1)/proof_reference/eqcheck.log $(MUTANT_BUILD)/$(1)/proof_mutant/eqcheck.log \
	$(MUTANT_BUILD)/$(1)/proof/eqcheck.log

# Reference of the mutated unit
$(MUTANT_BUILD)/$(1)/mutref/ref.v: $(MUTANT_BUILD)/$(1)/rtl.done $($(1)_UNIT)
	@mkdir -p $$(@D)
	@echo "Writing the reference of $($(1)_TOP) with $(1).patch"
	@$(SYNTH) ref --top $($(1)_TOP) $(addprefix --lib ,$(MUTANT_LIBS)) --findings $$(@D)/findings.txt \
		-o $$@ $(addprefix $(MUTANT_BUILD)/$(1)/src/,$($(1)_RTL)) $($(1)_UNIT) \
		> $$(@D)/ref.log 2>&1 || (tail -20 $$(@D)/ref.log; false)

# Netlist of the unchanged unit, built as the mutated one
$(MUTANT_BUILD)/$(1)/synth_reference/net.v: $($(1)_RTL) $($(1)_UNIT)
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@echo "Synthesizing $($(1)_TOP)"
	@$(SYNTH) --top $($(1)_TOP) $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(MUTANT_THREADS) \
		--same-polarity --stages $$(@D)/stages -o $$@ $($(1)_RTL) $($(1)_UNIT) \
		> $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)

# Each netlist against its own reference
$(MUTANT_BUILD)/$(1)/proof_reference/eqcheck.log: $(MUTANT_BUILD)/$(1)/ref/ref.v \
		$(MUTANT_BUILD)/$(1)/synth_reference/net.v tools/mutants.mk tools/mutant_proof.sh
	@$(MUTANT_PROOF) $$(@D) $(MUTANT_BUILD)/$(1)/ref/ref.v $(MUTANT_BUILD)/$(1)/synth_reference/net.v \
		$(MUTANT_BUILD)/$(1)/ref/ref.v.boxes $($(1)_TOP) $(MUTANT_BUILD)/$(1)/synth_reference/stages yes \
		"$(1), netlist of the unchanged $($(1)_TOP) against its RTL"

$(MUTANT_BUILD)/$(1)/proof_mutant/eqcheck.log: $(MUTANT_BUILD)/$(1)/mutref/ref.v \
		$(MUTANT_BUILD)/$(1)/synth/net.v tools/mutants.mk tools/mutant_proof.sh
	@$(MUTANT_PROOF) $$(@D) $(MUTANT_BUILD)/$(1)/mutref/ref.v $(MUTANT_BUILD)/$(1)/synth/net.v \
		$(MUTANT_BUILD)/$(1)/ref/ref.v.boxes $($(1)_TOP) $(MUTANT_BUILD)/$(1)/synth/stages yes \
		"$(1), netlist of the mutated $($(1)_TOP) against its RTL"

# The two netlists against each other
# This step was seen to fail with exit status 1 (NOT-EQUIVALENT, after 5 s) on a scratch patch
# that samples the weight in the drain cycle before the right one.
$(MUTANT_BUILD)/$(1)/proof/eqcheck.log: $(MUTANT_BUILD)/$(1)/synth_reference/net.v \
		$(MUTANT_BUILD)/$(1)/synth/net.v tools/mutants.mk tools/mutant_proof.sh
	@$(MUTANT_PROOF) $$(@D) $(MUTANT_BUILD)/$(1)/synth_reference/net.v $(MUTANT_BUILD)/$(1)/synth/net.v \
		$(MUTANT_BUILD)/$(1)/ref/ref.v.boxes $($(1)_TOP) $(MUTANT_BUILD)/$(1)/synth/stages no \
		"$(1), mutated netlist of $($(1)_TOP) against the unchanged one"
else
mutant-proof-$(1): $(MUTANT_BUILD)/$(1)/proof/eqcheck.log

# The mutated netlist against the reference of the unchanged unit
# The proof of bfd_scan_unit was seen to fail with exit status 1 (NOT-EQUIVALENT, after 753 s)
# on the same stuck bit in the lane of the third bit found, which a port can show. The proof of
# restart_weight_gate was seen to fail with exit status 1 (NOT-EQUIVALENT, after 3 s) on a
# scratch patch that adds 1 to the weight in the cycle of decide.
$(MUTANT_BUILD)/$(1)/proof/eqcheck.log: $(MUTANT_BUILD)/$(1)/ref/ref.v $(MUTANT_BUILD)/$(1)/synth/net.v \
		tools/mutants.mk tools/mutant_proof.sh
	@$(MUTANT_PROOF) $$(@D) $(MUTANT_BUILD)/$(1)/ref/ref.v $(MUTANT_BUILD)/$(1)/synth/net.v \
		$(MUTANT_BUILD)/$(1)/ref/ref.v.boxes $($(1)_TOP) $(MUTANT_BUILD)/$(1)/synth/stages yes \
		"$(1), $($(1)_TOP) with the patch against its RTL"
endif
endef

$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_proof,$(name))))
