# Regression of the top-level testbench

REGRESS_BUILD ?= build/regress
REGRESS_JOBS ?= 4
REGRESS_SEEDS ?= $(shell seq 101 196)
REGRESS_CODEWORDS ?= 2000
REGRESS_BINARY := $(REGRESS_BUILD)/verilator/bfd_tb

.PHONY: regress

# Build the bench as the sign-off builds it, again only when a source changes
$(REGRESS_BINARY): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(DESIGN_JSON)
	@mkdir -p $(REGRESS_BUILD)
	$(MAKE) --no-print-directory bench-build BENCH_BUILD=$(REGRESS_BUILD) SIM_THREADS=$(REGRESS_JOBS)

# Run the seeds side by side, one single-thread process each, then summarize every log
regress: $(REGRESS_BINARY)
	@rm -rf $(REGRESS_BUILD)/logs
	@mkdir -p $(REGRESS_BUILD)/logs
	@echo "Regression: $(words $(REGRESS_SEEDS)) seeds of $(REGRESS_CODEWORDS) codewords, $(REGRESS_JOBS) at a time"
	@start=$$(date +%s); \
	printf '%s\n' $(REGRESS_SEEDS) | xargs -P $(REGRESS_JOBS) -I SEED sh -c ' \
	  log=$(REGRESS_BUILD)/logs/seed_SEED.log; begin=$$(date +%s); \
	  $(REGRESS_BINARY) +test=regress +seed=SEED +codewords=$(REGRESS_CODEWORDS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; echo "REGRESS EXIT $$status after $$(( $$(date +%s) - begin )) s" >> $$log; \
	  summary=$$(grep -h "^REGRESS SUMMARY" $$log); echo "seed SEED: exit $$status,$${summary#*:}"'; \
	python3 scripts/regress_summary.py --seconds $$(( $$(date +%s) - start )) --out $(REGRESS_BUILD)/summary.rst \
	  $(REGRESS_BUILD)/logs/seed_*.log
