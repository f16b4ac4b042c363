# Release 2.0, the 1.125 GHz grade

GRADE_BUILD ?= build/1125mhz
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_SETTINGS := grade_1125mhz/settings.tcl
GRADE_DESIGN := grade_1125mhz/design.json
GRADE_MODULES := $(sort $(wildcard grade_1125mhz/rtl/*.sv))
GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
# The design description names the default copy, so a build elsewhere reads its own copy instead.
GRADE_LAYOUT = FLOW_GRADE=$(GRADE_SETTINGS) FLOW_DESIGN=$(GRADE_DESIGN) FLOW_BUILD=$(GRADE_FLOW) \
	RTL_FILES="$(subst build/1125mhz/src/,$(GRADE_SRC)/,$(GRADE_RTL))"

.PHONY: grade-src grade-synth grade-place grade-groute grade-layout grade-pins

grade-src: $(GRADE_SRC)/patched

# Copy of release 1.1's sources with the grade's own modules
# The copy takes the patches of release 1.1 and then the whole modules that the grade changes.
$(GRADE_SRC)/patched.inputs: $(ECO_COPIED) $(ECO_PATCHES) $(GRADE_MODULES) FORCE
	$(inputs_hash)

$(GRADE_SRC)/patched: $(GRADE_SRC)/patched.inputs
	@echo "Copying rtl/, tb/ and models/ with $(words $(ECO_PATCHES)) patches and $(words $(GRADE_MODULES)) modules"
	@rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/models
	@mkdir -p $(GRADE_SRC)
	@cp -r rtl tb models $(GRADE_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "  $$patch"; \
	    patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@for module in $(GRADE_MODULES); do \
	    echo "  $$module"; \
	    cp $$module $(GRADE_SRC)/rtl/; \
	done
	@touch $@

# Layout stages of the grade
grade-synth: grade-src
	$(MAKE) synth $(GRADE_LAYOUT)

grade-place: grade-src
	$(MAKE) place $(GRADE_LAYOUT)

grade-groute: grade-src
	$(MAKE) groute $(GRADE_LAYOUT)

grade-layout: grade-src
	$(MAKE) final views signoff-files $(GRADE_LAYOUT)

# Sign-off of release 2.0 and the project's own checks on its layout
GRADE_OWN := $(GRADE_LAYOUT) CI_BUILD=$(GRADE_BUILD)/ci CAPTURE_BUILD=$(GRADE_BUILD)/capture
.PHONY: grade-signoff grade-signoff-run grade-own check-lef-outline

grade-signoff: grade-signoff-run grade-own

grade-signoff-run: grade-layout
	signoff run signoff/hotelier_bfd_1125mhz.toml --out build/signoff/hotelier_bfd_1125mhz

grade-own: grade-layout
	$(MAKE) ci-slvt ci-scan ci-spares CI_STAGE=6_final $(GRADE_OWN)
	$(MAKE) ci-utilization $(GRADE_OWN)
	$(MAKE) ci-latency xcheck CI_RTL="$(GRADE_RTL)" DESIGN_JSON=$(GRADE_DESIGN) BENCH_BUILD=$(GRADE_BUILD)/bench $(GRADE_OWN)
	$(MAKE) check-lef check-lib check-pin-map scan-capture $(GRADE_OWN)
	$(MAKE) check-lef-outline grade-benches $(GRADE_OWN)
	grep -h '^Clock .* insertion delay' $(foreach corner,$(CORNERS),$(GRADE_FLOW)/6_final_$(corner).log)

# Pins and outline of the grade's abstract against the final layout of release 1.1
check-lef-outline: $(V)/$(TOP).lef $(ECO_FLOW)/6_final.def checks/lef_check.py
	python3 checks/lef_check.py $(V)/$(TOP).lef $(ECO_FLOW)/6_final.def --layers $(LEF_LAYERS) \
	    --tolerance $(LEF_TOLERANCE) --clearance $(LEF_CLEARANCE)

# Function of the grade's copy in continuous integration
GRADE_CI_CHECKS := lock,design,bench,coverage,mutants
.PHONY: ci-grade
ci-grade: grade-src grade-refresh-evidence grade-refresh-count-faults grade-benches
	$(call signoff_partial,--only $(GRADE_CI_CHECKS),$(CI_BUILD)/grade_function)
ci-grade: CI_SIGNOFF := signoff/hotelier_bfd_1125mhz.toml

# Simulation sources of the grade from another copy than the one the design description names
grade_sim_sources = SIM_RTL="$(subst build/1125mhz/src/,$(1)/,$(GRADE_RTL))" \
	SIM_BENCH="$(subst build/1125mhz/src/,$(1)/,$(GRADE_BENCH_FILES))"

# Refresh count of the bench, uncorrected and corrected
# The uncorrected copy takes release 1.1's locked patches alone, so its refresh test counts
# REFRESH_ALERTS from 0. At 889 ps the registers test ahead of it raises 3 alerts with seed 7, and
# the run must still fail at the refresh test's first count with the recorded message. The
# corrected copy must pass that run and the one with the tests in the other order. Seen to fail
# with GRADE_DESIGN set to a copy of the design description at 941 ps, where the uncorrected run
# fails with "REFRESH_ALERTS is 1, 0 alerts were raised", with "FAIL: the uncorrected run
# registers,refresh with seed 7 no longer fails as recorded".
GRADE_UNCORRECTED := $(GRADE_BUILD)/uncorrected
GRADE_UNCORRECTED_PATCHES := $(ECO_LOCKED_PATCHES)
GRADE_ORDER := $(GRADE_BUILD)/order
GRADE_REFRESH_MISS := REFRESH_ALERTS is 3, 0 alerts were raised
GRADE_REFRESH_ORDERS := registers,refresh refresh,registers
.PHONY: grade-refresh-evidence
grade-refresh-evidence: grade-src
	@$(MAKE) --no-print-directory grade-src GRADE_BUILD=$(GRADE_UNCORRECTED) ECO_PATCHES="$(GRADE_UNCORRECTED_PATCHES)"
	@test -f $(GRADE_UNCORRECTED)/src/tb/bfd_tb.sv && ! grep -q refresh_start_count $(GRADE_UNCORRECTED)/src/tb/bfd_tb.sv \
	    || { echo "FAIL: $(GRADE_UNCORRECTED)/src/tb/bfd_tb.sv is missing or has the corrected start count"; false; }

	@echo "Uncorrected bench, registers,refresh with seed 7"
	@rm -f $(GRADE_UNCORRECTED)/sim/registers,refresh_7.log
	@$(MAKE) --no-print-directory sim DESIGN_JSON=$(GRADE_DESIGN) BENCH_BUILD=$(GRADE_UNCORRECTED) \
	    TEST=registers,refresh SEED=7 $(call grade_sim_sources,$(GRADE_UNCORRECTED)/src) \
	    > $(GRADE_UNCORRECTED)/registers,refresh_7_make.log 2>&1 || true
	@log=$(GRADE_UNCORRECTED)/sim/registers,refresh_7.log; \
	    grep -q 'core_clk 889 ps' $$log && grep -qx 'BENCH FAIL' $$log && grep -q '$(GRADE_REFRESH_MISS)' $$log \
	    || { echo "FAIL: the uncorrected run registers,refresh with seed 7 no longer fails as recorded"; false; }
	@echo "FAILS AS RECORDED: uncorrected bench, registers,refresh with seed 7 at 889 ps: $(GRADE_REFRESH_MISS)"

	@mkdir -p $(GRADE_ORDER)
	@for order in $(GRADE_REFRESH_ORDERS); do \
	    echo "Corrected bench, $$order with seed 7"; \
	    rm -f $(GRADE_ORDER)/sim/$${order}_7.log; \
	    $(MAKE) --no-print-directory sim DESIGN_JSON=$(GRADE_DESIGN) BENCH_BUILD=$(GRADE_ORDER) \
	        TEST=$$order SEED=7 $(call grade_sim_sources,$(GRADE_SRC)) > $(GRADE_ORDER)/$${order}_7_make.log 2>&1 \
	        || { echo "FAIL: the corrected bench fails $$order with seed 7: $$(tail -1 $(GRADE_ORDER)/sim/$${order}_7.log)"; exit 1; }; \
	    echo "PASS: corrected bench, $$order with seed 7 at 889 ps, $$(grep -m1 'refresh test starts' $(GRADE_ORDER)/sim/$${order}_7.log | sed 's/^bfd_tb: //')"; \
	done

# Faults of the refresh count that the corrected bench must catch
# Each sed script in tb_fixes/ plants one fault in a copy of the grade's register unit: one alert
# of the refresh test missed in REFRESH_ALERTS, or counted twice. Every fault must fail both orders
# of the refresh run with seed 7 with a REFRESH_ALERTS error. Seen to fail with a script that only
# renames a comment, with "FAIL: comment_renamed, registers,refresh: the corrected bench passes".
GRADE_COUNT_FAULTS := build/fixes/refresh_count_faults
GRADE_COUNT_FAULT_SCRIPTS := tb_fixes/refresh_alert_missed.sed tb_fixes/refresh_alert_doubled.sed
.PHONY: grade-refresh-count-faults
grade-refresh-count-faults: grade-src
	@failed=""; \
	for script in $(GRADE_COUNT_FAULT_SCRIPTS); do \
	    fault=$$(basename $$script .sed); \
	    folder=$(GRADE_COUNT_FAULTS)/$$fault; \
	    mkdir -p $$folder; \
	    sed -f $$script $(GRADE_SRC)/rtl/bfd_regs.sv > $$folder/bfd_regs.sv || exit 1; \
	    if cmp -s $(GRADE_SRC)/rtl/bfd_regs.sv $$folder/bfd_regs.sv; then \
	        echo "FAIL: $$script changes nothing in bfd_regs.sv"; exit 1; \
	    fi; \
	    for order in $(GRADE_REFRESH_ORDERS); do \
	        log=$$folder/sim/$${order}_7.log; \
	        rm -f $$log; \
	        if $(MAKE) --no-print-directory sim DESIGN_JSON=$(GRADE_DESIGN) BENCH_BUILD=$$folder TEST=$$order SEED=7 \
	            SIM_RTL="$(subst $(GRADE_SRC)/rtl/bfd_regs.sv,$$folder/bfd_regs.sv,$(subst build/1125mhz/src/,$(GRADE_SRC)/,$(GRADE_RTL)))" \
	            SIM_BENCH="$(subst build/1125mhz/src/,$(GRADE_SRC)/,$(GRADE_BENCH_FILES))" \
	            > $$folder/$${order}_7_make.log 2>&1; then \
	            failed="$$failed $$fault/$$order"; \
	            echo "FAIL: $$fault, $$order: the corrected bench passes"; \
	        elif grep -qx 'BENCH FAIL' $$log && grep -q '^ERROR .*REFRESH_ALERTS' $$log; then \
	            echo "CAUGHT: $$fault, $$order: $$(grep -m1 '^ERROR .*REFRESH_ALERTS' $$log | sed 's/^ERROR \[[^]]*\] //')"; \
	        else \
	            failed="$$failed $$fault/$$order"; \
	            echo "FAIL: $$fault, $$order: no REFRESH_ALERTS error, $$(tail -1 $$log 2>/dev/null)"; \
	        fi; \
	    done; \
	done; \
	test -z "$$failed" || { echo "FAIL:$$failed"; false; }

# The copy's files are made by grade-src
$(GRADE_SRC)/rtl/%.sv $(GRADE_SRC)/tb/%.sv: $(GRADE_SRC)/patched
	@test -f $@

# Unit benches of the grade's changed stages and of the suspect scan
# Each bench reads its module from the grade's copy unless GRADE_*_MODULE names another file.
GRADE_BENCH_BUILD ?= $(GRADE_BUILD)/benches
GRADE_BENCH_SEED ?= 1
GRADE_BENCHES := synd_weight regs_counters suspect_scan
GRADE_WEIGHT_MODULE ?= $(GRADE_SRC)/rtl/bfd_synd_weight.sv
GRADE_REGS_MODULE ?= $(GRADE_SRC)/rtl/bfd_regs.sv
GRADE_SCAN_MODULE ?= $(GRADE_SRC)/rtl/bfd_suspect_scan.sv
GRADE_PACKAGES := $(GRADE_SRC)/rtl/bfd_code_pkg.sv $(GRADE_SRC)/rtl/bfd_pkg.sv
GRADE_WEIGHT_SOURCES := $(GRADE_PACKAGES) $(GRADE_SRC)/rtl/bfd_adder_tree.sv $(GRADE_WEIGHT_MODULE) \
	grade_1125mhz/tb/bfd_synd_weight_tb.sv
GRADE_REGS_BENCH ?= grade_1125mhz/tb/bfd_regs_counters_tb.sv
GRADE_REGS_SOURCES := $(GRADE_REGS_MODULE) $(GRADE_REGS_BENCH)
GRADE_SCAN_SOURCES := $(GRADE_PACKAGES) $(GRADE_SRC)/rtl/bfd_first_three.sv $(GRADE_SCAN_MODULE) \
	grade_1125mhz/tb/bfd_suspect_scan_tb.sv
GRADE_BENCH_RUNS := four_state verilator

include tools/grade_sim.mk

.PHONY: grade-benches $(addprefix grade-bench-,$(GRADE_BENCHES))

# Run every bench in both simulators, one line each, and fail if any run failed
# The copy comes first, because the benches' own makes check its inputs too and must not do so
# while another make copies it.
grade-benches: | grade-src
	@failed=""; \
	for bench in $(GRADE_BENCHES); do \
	  for run in $(GRADE_BENCH_RUNS); do \
	    log=$(GRADE_BENCH_BUILD)/$$bench/$${run}_$(GRADE_BENCH_SEED).log; \
	    out=$(GRADE_BENCH_BUILD)/$$bench/$${run}_make.log; \
	    mkdir -p $(GRADE_BENCH_BUILD)/$$bench; \
	    if $(MAKE) --no-print-directory $$log > $$out 2>&1; then \
	      echo "$$bench, $$run: $$(grep -m1 ' PASS' $$log)"; \
	    else \
	      failed="$$failed $$bench/$$run"; \
	      echo "$$bench, $$run: FAIL, $$(grep -m1 -E 'FAIL|rror' $$out)"; \
	    fi; \
	  done; \
	done; \
	test -z "$$failed" || { echo "FAIL:$$failed"; false; }

$(addprefix grade-bench-,$(GRADE_BENCHES)): grade-bench-%:
	@$(MAKE) --no-print-directory grade-benches GRADE_BENCHES=$*

# Regression of the grade's copy, at the period of the grade's design description
# The design description names the copy in build/1125mhz/src, which GRADE_BUILD can move.
GRADE_REGRESS_BUILD ?= $(GRADE_BUILD)/regress
GRADE_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["bench"]["files"]))')
.PHONY: grade-regress
grade-regress: grade-src
	$(MAKE) regress DESIGN_JSON=$(GRADE_DESIGN) REGRESS_BUILD=$(GRADE_REGRESS_BUILD) \
	    SIM_RTL="$(subst build/1125mhz/src/,$(GRADE_SRC)/,$(GRADE_RTL))" \
	    SIM_BENCH="$(subst build/1125mhz/src/,$(GRADE_SRC)/,$(GRADE_BENCH_FILES))"

# Pins of release 1.1, which the grade keeps
GRADE_PINS_FROM := build/eco/flow/6_final.def
grade-pins: $(GRADE_PINS_FROM) flow/pin_table.py
	python3 flow/pin_table.py $(GRADE_PINS_FROM) --out grade_1125mhz/pins.txt

# Path reports of the placed grade
# The stage paths give the worst path into each register group of the syndrome weight, from
# its last registers onward, and from dec_ready.
.PHONY: grade-paths
GRADE_PATHS := $(GRADE_FLOW)/paths
GRADE_PATHS_RUN = FLOW_GRADE=$(GRADE_SETTINGS) FLOW_BUILD=$(GRADE_FLOW) PATHS_STAGE=3_3_detail_place \
	PATHS_CORNER=slow PATHS_MODE=func PATHS_OUT=$(GRADE_PATHS) $(call PNR_RUN,$(1))

grade-paths: $(GRADE_FLOW)/3_3_detail_place.odb
	@mkdir -p $(GRADE_PATHS)
	@echo "Paths of the placed grade in $(GRADE_FLOW)"
	@$(call GRADE_PATHS_RUN,flow/path_report.tcl) > $(GRADE_PATHS)/slow_func.log 2>&1 \
	    || { tail -20 $(GRADE_PATHS)/slow_func.log; false; }
	@$(call GRADE_PATHS_RUN,flow/stage_paths.tcl) > $(GRADE_PATHS)/stage_paths.log 2>&1 \
	    || { tail -20 $(GRADE_PATHS)/stage_paths.log; false; }
	@sed -n '/^Stage /,/^port paths/p' $(GRADE_PATHS)/near_critical.txt
	@cat $(GRADE_PATHS)/stage_paths.txt

# Proofs against release 1.1
# Each changed module is proved against its text in release 1.1, renamed, from a reset, with every
# input free. The boundary proof shows that the sequencer reads the weight two cycles after it
# samples, which is where the weight proof compares.
.PHONY: grade-proof grade-proof-regs grade-proof-weight grade-proof-decide grade-reference
GRADE_PROOF := $(GRADE_BUILD)/proof
GRADE_REFERENCE := $(GRADE_PROOF)/release_1.1

grade-proof: grade-proof-regs grade-proof-weight grade-proof-decide

# Release 1.1's sources, patched as its ECO patches them
grade-reference:
	@$(MAKE) --no-print-directory eco-src ECO_BUILD=$(GRADE_REFERENCE)

# Run one proof in its folder, where only PASS passes
define grade_proof_run
	@echo "Proof $(1)"
	@cd $(GRADE_PROOF)/$(1) && sby -f $(1).sby > $(1).log 2>&1; status=$$?; \
	    grep -E 'summary: engine|DONE' $(1).log | tail -2; \
	    test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(1).log
endef

grade-proof-regs: grade-src grade-reference
	@rm -rf $(GRADE_PROOF)/regs_equiv
	@mkdir -p $(GRADE_PROOF)/regs_equiv
	sed 's/^module bfd_regs /module bfd_regs_ref /' $(GRADE_REFERENCE)/src/rtl/bfd_regs.sv \
	    > $(GRADE_PROOF)/regs_equiv/bfd_regs_ref.sv
	cp $(GRADE_SRC)/rtl/bfd_regs.sv grade_1125mhz/proof/regs_equiv.sv grade_1125mhz/proof/regs_equiv.sby \
	    $(GRADE_PROOF)/regs_equiv/
	$(call grade_proof_run,regs_equiv)

grade-proof-weight: grade-src grade-reference
	@rm -rf $(GRADE_PROOF)/weight_equiv
	@mkdir -p $(GRADE_PROOF)/weight_equiv
	sed 's/^module bfd_synd_weight/module bfd_synd_weight_ref/' $(GRADE_REFERENCE)/src/rtl/bfd_synd_weight.sv \
	    > $(GRADE_PROOF)/weight_equiv/bfd_synd_weight_ref.sv
	cp $(addprefix $(GRADE_SRC)/rtl/,bfd_code_pkg.sv bfd_pkg.sv bfd_adder_tree.sv bfd_synd_weight.sv) \
	    grade_1125mhz/proof/weight_equiv.sv grade_1125mhz/proof/weight_equiv.sby $(GRADE_PROOF)/weight_equiv/
	$(call grade_proof_run,weight_equiv)

grade-proof-decide: grade-src
	@rm -rf $(GRADE_PROOF)/sched_decide
	@mkdir -p $(GRADE_PROOF)/sched_decide
	cp $(addprefix $(GRADE_SRC)/rtl/,bfd_code_pkg.sv bfd_pkg.sv bfd_sched.sv) \
	    grade_1125mhz/proof/sched_decide.sv grade_1125mhz/proof/sched_decide.sby $(GRADE_PROOF)/sched_decide/
	$(call grade_proof_run,sched_decide)
