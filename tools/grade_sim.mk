# Simulation of the grade's unit benches

# Each bench runs in the four-state simulator and in Verilator, built as the sign-off builds its
# benches. A run passes only with exit status 0 and its pass line, and only then is its log kept.
# Once the Verilator executable is linked, its sources, objects and precompiled headers (about
# 145 MB a bench) are deleted, so that CI's build stays within a small disk.
# $(1) bench name, $(2) top, $(3) sources, $(4) word of the pass line
# A bench builds again when its list of sources changes, as when another release's unit is named.
define grade_unit_bench
$(GRADE_BENCH_BUILD)/$(1)/sources: FORCE
	@mkdir -p $$(@D)
	@echo "$(3)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(GRADE_BENCH_BUILD)/$(1)/four_state_$(GRADE_BENCH_SEED).log: $(3) $(GRADE_BENCH_BUILD)/$(1)/sources tools/grade_sim.mk
	@mkdir -p $$(@D)
	@echo "Simulating $(2), seed $(GRADE_BENCH_SEED)"
	@$(SIM) sim --timescale 1ns/1ps --threads 1 --top $(2) $(3) +seed=$(GRADE_BENCH_SEED) > $$@.new 2>&1 \
		|| (grep -m6 -E 'FAIL|rror' $$@.new; tail -3 $$@.new; false)
	@grep -q '^$(4) PASS' $$@.new || (tail -20 $$@.new; false)
	@mv $$@.new $$@

$(GRADE_BENCH_BUILD)/$(1)/verilator/$(2): $(3) $(GRADE_BENCH_BUILD)/$(1)/sources tools/grade_sim.mk
	@mkdir -p $$(@D)
	@echo "Building $(2) in Verilator"
	@verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module $(2) --Mdir $$(@D) -o $(2) $(3) > $(GRADE_BENCH_BUILD)/$(1)/verilator_build.log 2>&1 \
		|| (tail -20 $(GRADE_BENCH_BUILD)/$(1)/verilator_build.log; false)
	@find $$(@D) -type f ! -name $(2) -delete

$(GRADE_BENCH_BUILD)/$(1)/verilator_$(GRADE_BENCH_SEED).log: $(GRADE_BENCH_BUILD)/$(1)/verilator/$(2)
	@echo "Running $(2) in Verilator, seed $(GRADE_BENCH_SEED)"
	@$$< +seed=$(GRADE_BENCH_SEED) > $$@.new 2>&1 || (grep -m6 -E 'FAIL|rror' $$@.new; tail -3 $$@.new; false)
	@grep -q '^$(4) PASS' $$@.new || (tail -20 $$@.new; false)
	@mv $$@.new $$@
endef

# Syndrome weight
# The bench was seen to fail, in both simulators, on a copy of release 1.1's unit with bit 31 of
# group 5 dropped from its count, with "weight: FAIL in cycle 17 (all one): weight 1023, expected
# 1024 from the rows sampled 2 cycles before" and "WEIGHT FAIL: 1946 of 4051 samples wrong", and on
# a copy with one more register on the weight, with "weight 0, expected 1024" in the same cycle and
# "WEIGHT FAIL: 1796 of 4051 samples wrong" (four-state counts).
$(eval $(call grade_unit_bench,synd_weight,bfd_synd_weight_tb,$(GRADE_WEIGHT_SOURCES),WEIGHT))

# Register unit counters
# The bench was seen to fail, in both simulators, on copies of release 1.1's patched unit: with
# every counter updated from a registered copy of the status beat, and with CODEWORDS alone one
# cycle late, each first with "regs: FAIL in cycle 9 (spaced status beats of each result): address
# 10 reads 00000000, expected 00000001"; and with a clear of IRQ_STATUS that wins over a new event,
# with "address 08 reads 00000000, expected 00000001" in the same-cycle phase.
$(eval $(call grade_unit_bench,regs_counters,bfd_regs_counters_tb,$(GRADE_REGS_SOURCES),REGS))

# Suspect scan
# The bench was seen to fail, in both simulators, on a copy with tests/mutants/scan_lane_group.patch
# moved from the first to the third bit found, with "suspects: FAIL in count 3 at lanes 3, 9 and 29
# of column 0: suspect 2 is column 0 lane 21, expected column 0 lane 29" and "SUSPECTS FAIL: 14
# errors in 1956 scans". With the patch as committed, which is mutant 29 of the sign-off, it passes.
$(eval $(call grade_unit_bench,suspect_scan,bfd_suspect_scan_tb,$(GRADE_SCAN_SOURCES),SUSPECTS))
