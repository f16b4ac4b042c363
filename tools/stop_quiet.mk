# Stop quiet bench

# This file is read from tools.mk, ahead of the Makefile's first target, so the goal is kept.
stop_quiet_default_goal := $(.DEFAULT_GOAL)

STOP_QUIET_BUILD := build/stop_quiet
STOP_QUIET_BENCH := tests/stop_quiet/bfd_stop_quiet_tb.sv
STOP_QUIET_THREADS := 4
STOP_QUIET_SEED ?= 1
STOP_QUIET_CODEWORDS ?= 192
STOP_QUIET_PATCH ?= tests/mutants/sched_kill_stop.patch
STOP_QUIET_MUTANT := $(STOP_QUIET_BUILD)/mutant
STOP_QUIET_MODELS := models/ICGx1_ASAP7_75t_R.sv models/fakeram7_128x64.sv models/fakeregfile_128x64.sv

# RTL files, model package and core_clk period of a design description
stop_quiet_key = $(shell python3 -c 'import functools, json, sys; \
	value = functools.reduce(lambda v, k: v[int(k) if k.isdigit() else k], sys.argv[2:], json.load(open(sys.argv[1]))); \
	print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))
stop_quiet_files = $(call stop_quiet_key,$(1),files)
stop_quiet_model = $(call stop_quiet_key,$(1),model)
stop_quiet_period = $(call stop_quiet_key,$(1),clocks 0 period_ns)

# Run the bench on one copy of the RTL; $(1) log, $(2) RTL files, $(3) model package, $(4) period in ns
# The log's last line is the verdict. A run without it, or whose simulator exits with an
# error, is a failed run.
define stop_quiet_sim
	@mkdir -p $(STOP_QUIET_BUILD)
	@echo "Simulating bfd_stop_quiet_tb on $(dir $(firstword $(2))), $(STOP_QUIET_CODEWORDS) codewords at $(4) ns"
	@$(SIM) sim --timescale 1ns/1ps --threads $(STOP_QUIET_THREADS) --top bfd_stop_quiet_tb $(STOP_QUIET_MODELS) \
		$(2) $(3) $(STOP_QUIET_BENCH) +seed=$(STOP_QUIET_SEED) +codewords=$(STOP_QUIET_CODEWORDS) +period_ns=$(4) \
		> $(1) 2>&1 || { tail -20 $(1); echo "FAIL: the simulator ended with an error, see $(1)"; false; }
	@grep -h '^Stops:' $(1) || true
endef

.PHONY: stop-quiet stop-quiet-mutant

# Release 1.0 in rtl/ and the release 2.0 copy
# The bench fails on the mutant below. The target was seen to fail with STOP_QUIET_CODEWORDS=6,
# too few stops of each kind, with "FAIL: 1 stops with result 0, fewer than 8" and the last line
# "STOP QUIET FAIL: 5 failures".
stop-quiet: grade-src
	$(call stop_quiet_sim,$(STOP_QUIET_BUILD)/release_1.0.log,$(call stop_quiet_files,design.json),\
		$(call stop_quiet_model,design.json),$(call stop_quiet_period,design.json))
	@tail -n 1 $(STOP_QUIET_BUILD)/release_1.0.log | grep '^STOP QUIET PASS' \
		|| { grep -m12 '^FAIL' $(STOP_QUIET_BUILD)/release_1.0.log; tail -n 1 $(STOP_QUIET_BUILD)/release_1.0.log; false; }
	$(call stop_quiet_sim,$(STOP_QUIET_BUILD)/release_2.0.log,$(call stop_quiet_files,grade_1125mhz/design.json),\
		$(call stop_quiet_model,grade_1125mhz/design.json),$(call stop_quiet_period,grade_1125mhz/design.json))
	@tail -n 1 $(STOP_QUIET_BUILD)/release_2.0.log | grep '^STOP QUIET PASS' \
		|| { grep -m12 '^FAIL' $(STOP_QUIET_BUILD)/release_2.0.log; tail -n 1 $(STOP_QUIET_BUILD)/release_2.0.log; false; }

# The mutant that removes stop from the sequencer's kill, which the bench must fail
# The target was seen to fail with STOP_QUIET_PATCH naming a scratch patch that changes only the
# title of bfd_sched.sv, with "FAIL: the bench finds no write after stop on the RTL with
# /tmp/sqprobe/sched_comment.patch".
stop-quiet-mutant:
	@rm -rf $(STOP_QUIET_MUTANT)
	@mkdir -p $(STOP_QUIET_MUTANT)
	@cp --parents $(call stop_quiet_files,design.json) $(STOP_QUIET_MUTANT)/
	@echo "Applying $(STOP_QUIET_PATCH) to $(STOP_QUIET_MUTANT)"
	@patch --quiet -d $(STOP_QUIET_MUTANT) -p1 < $(STOP_QUIET_PATCH)
	@! diff -rq rtl $(STOP_QUIET_MUTANT)/rtl > /dev/null || { echo "FAIL: $(STOP_QUIET_PATCH) changes nothing"; false; }
	$(call stop_quiet_sim,$(STOP_QUIET_BUILD)/mutant.log,$(addprefix $(STOP_QUIET_MUTANT)/,$(call stop_quiet_files,design.json)),\
		$(call stop_quiet_model,design.json),$(call stop_quiet_period,design.json))
	@tail -n 1 $(STOP_QUIET_BUILD)/mutant.log | grep -E '^STOP QUIET FAIL: [1-9][0-9]* writes after stop' \
		|| { tail -n 1 $(STOP_QUIET_BUILD)/mutant.log; echo "FAIL: the bench finds no write after stop on the RTL with $(STOP_QUIET_PATCH)"; false; }
	@echo "KILLED: $(notdir $(STOP_QUIET_PATCH)) by bfd_stop_quiet_tb"

.DEFAULT_GOAL := $(stop_quiet_default_goal)
