# Simulation targets of the testbench

BENCH_BUILD ?= build/bench
SIM_THREADS ?= 4
TEST ?= workload
SEED ?= 1
START ?= x

DESIGN_JSON ?= design.json
DESIGN_KEY = python3 -c 'import functools, json, sys; print("\n".join(functools.reduce(lambda v, k: v[k], sys.argv[1].split("."), json.load(open("$(DESIGN_JSON)")))))'
# Period of the first clock, which the sign-off also gives every run
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
SIM_RTL ?= $(shell $(DESIGN_KEY) files)
SIM_BENCH ?= $(shell $(DESIGN_KEY) bench.files)
SIM_MODELS ?= models/fakeram7_128x64.sv models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.sv

# A random start state of the decoder, where START=random
SIM_START_random = --two-state=random:$(SEED) --two-state-module hotelier_bfd
SIM_START_x =

.PHONY: sim xcheck bench bench-build

# One run of the top-level testbench in four states
sim:
	@mkdir -p $(BENCH_BUILD)/sim
	poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_START_$(START)) --top bfd_tb \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) +test=$(TEST) +seed=$(SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/sim/$(TEST)_$(SEED).log 2>&1; \
	  status=$$?; tail -3 $(BENCH_BUILD)/sim/$(TEST)_$(SEED).log; \
	  test $$status -eq 0 && tail -1 $(BENCH_BUILD)/sim/$(TEST)_$(SEED).log | grep -qx 'BENCH PASS'

# Control outputs known after each reset, from an unknown start
xcheck:
	@mkdir -p $(BENCH_BUILD)/xcheck
	poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top bfd_reset_x_tb \
	  $(SIM_RTL) $(SIM_MODELS) tb/bfd_reset_x_tb.sv > $(BENCH_BUILD)/xcheck/xcheck.log 2>&1; \
	  status=$$?; grep '^xcheck' $(BENCH_BUILD)/xcheck/xcheck.log; \
	  test $$status -eq 0 && grep -q '^xcheck: PASS' $(BENCH_BUILD)/xcheck/xcheck.log

# Every run of the testbench, built as the sign-off builds it
bench-build:
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module bfd_tb --Mdir $(BENCH_BUILD)/verilator -o bfd_tb \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(BENCH_BUILD)/verilator.log 2>&1 || (tail -20 $(BENCH_BUILD)/verilator.log; false)

bench: bench-build
	@$(DESIGN_KEY) bench.plusargs | while read -r arguments; do \
	  name=$$(echo $$arguments | tr -d + | tr ' ' ','); \
	  $(BENCH_BUILD)/verilator/bfd_tb $$arguments +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$name.log 2>&1; \
	  echo "$$name: $$(grep -v '^- ' $(BENCH_BUILD)/$$name.log | tail -1) $$(grep '^FIGURE' $(BENCH_BUILD)/$$name.log | tr '\n' ' ')"; \
	done

