# Lock-step runs of releases 2.1 and 2.2

# Both releases run side by side under the pair top, which takes the name hotelier_bfd, so the
# locked bench drives it unchanged. Each release's modules are copied with a prefix of their own.
LOCKSTEP_BUILD := $(GRADE_LP_BUILD)/lockstep
LOCKSTEP_PAIR := tests/lockstep/bfd_lockstep_pair.sv
LOCKSTEP_CHECK := python3 tests/lockstep/lockstep_logs.py
LOCKSTEP_RENAME := python3 tests/lockstep/rename_modules.py --top hotelier_bfd
LOCKSTEP_LATE_PATCH ?= tests/lockstep/late_write_gate.patch
LOCKSTEP_LATE := $(LOCKSTEP_BUILD)/late
LOCKSTEP_TIMEOUT ?= 1200
LOCKSTEP_SEEDS ?= $(shell seq 101 196)
LOCKSTEP_CODEWORDS ?= 2000

# Poppy, not the Verilator executable of bench-build, runs every simulation here. On the pair's
# workload run Poppy took 0.9 s from the sources, where the executable built by bench-build's
# command ran in 0.3 s but took 590 s to build. Poppy was also faster on the long runs, with 85 s
# against 133 s on the restore workload and 25 s against 86 s on regression seed 101.
# A Poppy run with one thread keeps about 1.2 processors busy, so three run at a time.
LOCKSTEP_JOBS ?= 3
LOCKSTEP_SIM := $(SIM) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --top bfd_tb

# Sources of both copies and the period of release 2.2
LOCKSTEP_OLD_RTL = $(subst build/1125mhz_eco/src/,$(GRADE_ECO_SRC)/,$(GRADE_ECO_RTL))
LOCKSTEP_NEW_RTL = $(subst build/1125mhz_lp/src/,$(GRADE_LP_SRC)/,$(GRADE_LP_RTL))
LOCKSTEP_BENCH = $(subst build/1125mhz_lp/src/,$(GRADE_LP_SRC)/,\
	$(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_LP_DESIGN)"))["bench"]["files"]))'))
LOCKSTEP_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(GRADE_LP_DESIGN)"))["clocks"][0]["period_ns"])')
LOCKSTEP_PLUSARGS = python3 -c 'import json; print("\n".join(json.load(open("$(GRADE_LP_DESIGN)"))["bench"]["plusargs"]))'
# The restore workload, by far the longest run, starts first
LOCKSTEP_MORE_RUNS := "+test=restore_workload +seed=1"

# Write the source list of a pair; $(1) list, $(2) folder of release 2.2's renamed copy
define lockstep_list
	@cat $(LOCKSTEP_BUILD)/r22/shared.f $(LOCKSTEP_BUILD)/r21/sources.f $(2)/sources.f > $(1)
	@printf '%s\n' $(LOCKSTEP_PAIR) $(SIM_MODELS) $(LOCKSTEP_BENCH) >> $(1)
endef

# Run the pair once for each line of $(2)/plusargs.txt; $(1) source list, $(2) folder, $(3) word of the exit line
# Each log gets an exit line with the simulator's status, 124 after a time-out.
define lockstep_runs
	@echo "Lock-step simulations: $$(wc -l < $(2)/plusargs.txt) at $(LOCKSTEP_PERIOD) ns, $(LOCKSTEP_JOBS) at a time"
	@start=$$(date +%s); \
	xargs -P $(LOCKSTEP_JOBS) -I ARGS sh -c ' \
	  name=$$(echo "ARGS" | tr -d + | tr " " ,); log=$(2)/$$name.log; begin=$$(date +%s); \
	  timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP_SIM) -f $(1) ARGS +period_ns=$(LOCKSTEP_PERIOD) > $$log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - begin )); echo "$(3) EXIT $$status after $$seconds s" >> $$log; \
	  echo "  $$name: exit $$status after $$seconds s, $$(grep -E "^LOCKSTEP (PASS|FAIL)" $$log || echo no LOCKSTEP verdict)"' \
	  < $(2)/plusargs.txt; \
	echo "Wall time $$(( $$(date +%s) - start )) s"
endef

# Logs of the plusargs in $(1)/plusargs.txt
lockstep_logs = $$(sed -e 's/+//g' -e 's/ /,/g' -e 's|^|$(1)/|' -e 's|$$|.log|' $(1)/plusargs.txt)

.PHONY: grade-lp-lockstep-sources grade-lp-lockstep-runs grade-lp-lockstep-regress grade-lp-lockstep-late \
	grade-lp-duty ci-grade-lp-lockstep grade-lp-lockstep-open

# Renamed copies of both releases
# The packages and the bench are shared, so they must be the same in both copies.
grade-lp-lockstep-sources: grade-lp-src
	@rm -rf $(LOCKSTEP_BUILD)/r21 $(LOCKSTEP_BUILD)/r22
	@$(LOCKSTEP_RENAME) --prefix r21_ --expect bfd_sram_sp bfd_sram_2p --out $(LOCKSTEP_BUILD)/r21 $(LOCKSTEP_OLD_RTL)
	@$(LOCKSTEP_RENAME) --prefix r22_ --expect bfd_sram_sp bfd_sram_2p bfd_clock_gate \
	    --out $(LOCKSTEP_BUILD)/r22 $(LOCKSTEP_NEW_RTL)
	@test $$(wc -l < $(LOCKSTEP_BUILD)/r21/shared.f) -eq $$(wc -l < $(LOCKSTEP_BUILD)/r22/shared.f) \
	    || { echo "FAIL: the two copies have different numbers of package files"; exit 1; }
	@paste -d ' ' $(LOCKSTEP_BUILD)/r21/shared.f $(LOCKSTEP_BUILD)/r22/shared.f | while read -r old new; do \
	    cmp -s $$old $$new || { echo "FAIL: $$old and $$new differ, so they can't be shared"; exit 1; }; \
	done
	@for file in $(LOCKSTEP_BENCH); do \
	    cmp -s $$file $$(echo $$file | sed 's|$(GRADE_LP_SRC)/|$(GRADE_ECO_SRC)/|') \
	        || { echo "FAIL: $$file differs between the copies"; exit 1; }; \
	done
	$(call lockstep_list,$(LOCKSTEP_BUILD)/pair.f,$(LOCKSTEP_BUILD)/r22)

# The design description's runs and the restore workload
# Seen to fail with LOCKSTEP_TIMEOUT=20, where the restore workload ends with "the simulation timed
# out", and on a scratch copy of the pair top that compares reg_irq with its inverse, with "LOCKSTEP
# FAIL, 31797 mismatches, first [0] core_clk fall, reg_irq: release 2.1 X, ...".
grade-lp-lockstep-runs: grade-lp-lockstep-sources
	@rm -rf $(LOCKSTEP_BUILD)/runs
	@mkdir -p $(LOCKSTEP_BUILD)/runs
	@echo $(LOCKSTEP_MORE_RUNS) > $(LOCKSTEP_BUILD)/runs/plusargs.txt
	@$(LOCKSTEP_PLUSARGS) >> $(LOCKSTEP_BUILD)/runs/plusargs.txt
	@test $$(wc -l < $(LOCKSTEP_BUILD)/runs/plusargs.txt) -gt 1 || { echo "FAIL: $(GRADE_LP_DESIGN) lists no run"; exit 1; }
	$(call lockstep_runs,$(LOCKSTEP_BUILD)/pair.f,$(LOCKSTEP_BUILD)/runs,RUN)
	@$(LOCKSTEP_CHECK) --name lockstep_runs $(call lockstep_logs,$(LOCKSTEP_BUILD)/runs)

# Regression seeds, with the frame summary of make regress
grade-lp-lockstep-regress: grade-lp-lockstep-sources
	@rm -rf $(LOCKSTEP_BUILD)/regress
	@mkdir -p $(LOCKSTEP_BUILD)/regress
	@for seed in $(LOCKSTEP_SEEDS); do \
	    echo "+test=regress +seed=$$seed +codewords=$(LOCKSTEP_CODEWORDS)"; \
	done > $(LOCKSTEP_BUILD)/regress/plusargs.txt
	$(call lockstep_runs,$(LOCKSTEP_BUILD)/pair.f,$(LOCKSTEP_BUILD)/regress,REGRESS)
	@python3 scripts/regress_summary.py --out $(LOCKSTEP_BUILD)/regress/summary.rst \
	    $(call lockstep_logs,$(LOCKSTEP_BUILD)/regress); \
	frames=$$?; \
	$(LOCKSTEP_CHECK) --name lockstep_regress $(call lockstep_logs,$(LOCKSTEP_BUILD)/regress) \
	    > $(LOCKSTEP_BUILD)/regress/lockstep.txt; \
	pairs=$$?; \
	grep -v '^PASS:' $(LOCKSTEP_BUILD)/regress/lockstep.txt; \
	test $$frames -eq 0 -a $$pairs -eq 0

# Release 2.2 with u_dec_mem0's write gate a cycle late, which the lock step must catch
# The workload run must end in LOCKSTEP FAIL with at least one mismatch and a non-zero exit. Seen to
# fail with LOCKSTEP_LATE_PATCH naming a scratch patch that changes only the title of
# bfd_sram_2p.sv, with "no mismatch found (LOCKSTEP PASS)".
grade-lp-lockstep-late: grade-lp-lockstep-sources
	@rm -rf $(LOCKSTEP_LATE)
	@mkdir -p $(LOCKSTEP_LATE)/src
	@cp -r $(GRADE_LP_SRC)/rtl $(LOCKSTEP_LATE)/src/
	@echo "Applying $(LOCKSTEP_LATE_PATCH) to a copy of release 2.2's RTL"
	@patch -d $(LOCKSTEP_LATE)/src -p1 -s --no-backup-if-mismatch < $(LOCKSTEP_LATE_PATCH)
	@$(LOCKSTEP_RENAME) --prefix r22_ --expect bfd_sram_sp bfd_sram_2p bfd_clock_gate --out $(LOCKSTEP_LATE)/r22 \
	    $(subst $(GRADE_LP_SRC)/,$(LOCKSTEP_LATE)/src/,$(LOCKSTEP_NEW_RTL))
	$(call lockstep_list,$(LOCKSTEP_LATE)/pair.f,$(LOCKSTEP_LATE)/r22)
	@echo "+test=workload +seed=1" > $(LOCKSTEP_LATE)/plusargs.txt
	$(call lockstep_runs,$(LOCKSTEP_LATE)/pair.f,$(LOCKSTEP_LATE),RUN)
	@$(LOCKSTEP_CHECK) --expect-mismatch --name lockstep_late $(call lockstep_logs,$(LOCKSTEP_LATE))

# Access duty of release 2.1's macros on both workloads
# Each pin's cycles of use must equal the pulses of release 2.2's gated clock. Seen to fail on a
# scratch copy of the pair top that counts u_dec_mem0's wclk from its read enable, with "u_dec_mem0
# wclk: release 2.1 uses it in 9432 cycles, release 2.2's gated clock pulses 9576 times".
grade-lp-duty: grade-lp-lockstep-sources
	@rm -rf $(LOCKSTEP_BUILD)/duty
	@mkdir -p $(LOCKSTEP_BUILD)/duty
	@printf '%s\n' "+test=workload +seed=1" "+test=restore_workload +seed=1" > $(LOCKSTEP_BUILD)/duty/plusargs.txt
	$(call lockstep_runs,$(LOCKSTEP_BUILD)/pair.f,$(LOCKSTEP_BUILD)/duty,RUN)
	@$(LOCKSTEP_CHECK) --name duty_workload --duty $(LOCKSTEP_BUILD)/duty_workload.txt \
	    $(LOCKSTEP_BUILD)/duty/test=workload,seed=1.log
	@$(LOCKSTEP_CHECK) --name duty_restore_workload --duty $(LOCKSTEP_BUILD)/duty_restore_workload.txt \
	    $(LOCKSTEP_BUILD)/duty/test=restore_workload,seed=1.log

# Lock step in continuous integration
ci-grade-lp-lockstep: grade-lp-lockstep-runs grade-lp-lockstep-late grade-lp-lockstep-open

# Release 2.2 with the register files' read gates stuck open, which the gated pulse count must catch
# Such a gate changes no output, so the sign-off's mutant of a gate enable stuck at 1 survives the
# benches. The workload run must pass the lock step and fail only on the pulse count. Seen to fail
# with the enable written as (read_enable | 1'b0) in place of 1'b1, with "FAIL: the pulse count
# passes with the read gates held open".
LOCKSTEP_OPEN := $(LOCKSTEP_BUILD)/open
grade-lp-lockstep-open: grade-lp-lockstep-sources
	@rm -rf $(LOCKSTEP_OPEN)
	@mkdir -p $(LOCKSTEP_OPEN)/src
	@cp -r $(GRADE_LP_SRC)/rtl $(LOCKSTEP_OPEN)/src/
	@echo "Holding the read gates of bfd_sram_2p open in a copy of release 2.2's RTL"
	@sed -i 's/^    \.enable      (read_enable),$$/    .enable      (1'"'"'b1),/' $(LOCKSTEP_OPEN)/src/rtl/bfd_sram_2p.sv
	@! cmp -s $(GRADE_LP_SRC)/rtl/bfd_sram_2p.sv $(LOCKSTEP_OPEN)/src/rtl/bfd_sram_2p.sv \
	    || { echo "FAIL: the read gate's enable was not found in bfd_sram_2p.sv"; exit 1; }
	@$(LOCKSTEP_RENAME) --prefix r22_ --expect bfd_sram_sp bfd_sram_2p bfd_clock_gate --out $(LOCKSTEP_OPEN)/r22 \
	    $(subst $(GRADE_LP_SRC)/,$(LOCKSTEP_OPEN)/src/,$(LOCKSTEP_NEW_RTL))
	$(call lockstep_list,$(LOCKSTEP_OPEN)/pair.f,$(LOCKSTEP_OPEN)/r22)
	@echo "+test=workload +seed=1" > $(LOCKSTEP_OPEN)/plusargs.txt
	$(call lockstep_runs,$(LOCKSTEP_OPEN)/pair.f,$(LOCKSTEP_OPEN),RUN)
	@log=$(LOCKSTEP_OPEN)/test=workload,seed=1.log; \
	grep -q '^LOCKSTEP PASS' $$log || { echo "FAIL: the open read gates changed an output"; exit 1; }; \
	if $(LOCKSTEP_CHECK) --name lockstep_open $$log > $(LOCKSTEP_OPEN)/check.txt; then \
	    echo "FAIL: the pulse count passes with the read gates held open"; exit 1; \
	fi; \
	grep -q "rclk: release 2.1 uses it in .* release 2.2's gated clock pulses" $(LOCKSTEP_OPEN)/check.txt \
	    || { echo "FAIL: the check failed for another reason"; cat $(LOCKSTEP_OPEN)/check.txt; exit 1; }; \
	echo "CAUGHT: $$(grep -m1 -o 'u_[a-z_0-9]* rclk: release 2.1 uses it in [0-9]* cycles, release 2.2.s gated clock pulses [0-9]* times' $(LOCKSTEP_OPEN)/check.txt)"
