# Function of release 2.1

# The design description names the default copy, so a build elsewhere reads its own copy instead.
GRADE_ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_ECO_DESIGN)"))["bench"]["files"]))')
GRADE_ECO_SIM_RTL = $(subst build/1125mhz_eco/src/,$(GRADE_ECO_SRC)/,$(GRADE_ECO_RTL))
GRADE_ECO_SIM_BENCH = $(subst build/1125mhz_eco/src/,$(GRADE_ECO_SRC)/,$(GRADE_ECO_BENCH_FILES))

# Regression of the copy, at the period of the design description
GRADE_ECO_REGRESS_BUILD ?= $(GRADE_ECO_BUILD)/regress
.PHONY: grade-eco-regress grade-eco-alerts
grade-eco-regress: grade-eco-src
	$(MAKE) regress DESIGN_JSON=$(GRADE_ECO_DESIGN) REGRESS_BUILD=$(GRADE_ECO_REGRESS_BUILD) \
	    SIM_RTL="$(GRADE_ECO_SIM_RTL)" SIM_BENCH="$(GRADE_ECO_SIM_BENCH)"
	@$(MAKE) --no-print-directory grade-eco-alerts

# Refresh alerts of the regression's frames
# The bench compares IRQ_STATUS and REFRESH_ALERTS with the reference model after every status beat.
# This tally gives how often the rule of release 2.1 was met: codewords corrected after restores at a
# working REFRESH_THRESHOLD of 0, which raised the alert in releases 1.1 and 2.0. It fails when a
# frame at a threshold of 0 raised the alert, when a frame line lacks a field, or when no frame line
# or no such codeword is found. It was seen to fail on release 2.0's bench, seeds 101 to 103 of 200
# codewords from make sim TEST=regress on the grade's design description, with their logs copied to
# GRADE_ECO_ALERT_LOGS=build/1125mhz_eco/regress_2.0/logs: "FAIL: 13 frames at REFRESH_THRESHOLD 0
# raised the refresh alert".
GRADE_ECO_ALERT_LOGS ?= $(GRADE_ECO_REGRESS_BUILD)/logs
grade-eco-alerts:
	@test -n "$$(ls $(GRADE_ECO_ALERT_LOGS)/seed_*.log 2>/dev/null)" \
	    || { echo "FAIL: no seed logs in $(GRADE_ECO_ALERT_LOGS)"; false; }
	@cat $(GRADE_ECO_ALERT_LOGS)/seed_*.log | awk ' \
	  /^REGRESS frame / { \
	    split("", field); \
	    for (i = 4; i < NF; i += 2) field[$$i] = $$(i + 1); \
	    if (("beats" in field) && ("result" in field)) { framing++; next; } \
	    if (!("refresh" in field) || !("alert" in field) || !("result" in field) || !("restores" in field)) { \
	      unread++; print "unread frame line: " $$0; next; \
	    } \
	    frames++; \
	    if (field["alert"] != 0) alerts++; \
	    if (field["refresh"] != 0) next; \
	    off++; \
	    if (field["result"] == 0 && field["restores"] > 0) restored++; \
	    if (field["alert"] != 0) raised++; \
	  } \
	  END { \
	    printf "Refresh alerts: %d codewords and %d framing frames, %d alerts\n", frames, framing, alerts; \
	    printf "REFRESH_THRESHOLD 0: %d codewords, %d of them corrected after restores, %d alerts\n", off, restored, raised; \
	    if (frames == 0) { print "FAIL: no frame line read"; exit 1 } \
	    if (unread) { printf "FAIL: %d frame lines without their fields\n", unread; exit 1 } \
	    if (raised) { printf "FAIL: %d frames at REFRESH_THRESHOLD 0 raised the refresh alert\n", raised; exit 1 } \
	    if (restored == 0) { print "FAIL: no codeword corrected after restores at REFRESH_THRESHOLD 0"; exit 1 } \
	    print "PASS: no frame at REFRESH_THRESHOLD 0 raised the refresh alert" \
	  }'

# The bench against the rule of releases 1.1 and 2.0
# The copy with release 2.0's register unit raises the alert after restores at a working
# REFRESH_THRESHOLD of 0. The target passes only while the run registers,refresh with seed 7 fails
# there on that case, and passes on the copy itself. It was seen to fail with the copy's own unit
# (GRADE_ECO_OLD_REGS=build/1125mhz_eco/src/rtl/bfd_regs.sv), with "FAIL: the bench does not fail on
# the rule of releases 1.1 and 2.0".
GRADE_ECO_OLD_REGS ?= $(GRADE_SRC)/rtl/bfd_regs.sv
GRADE_ECO_OLD_BUILD := $(GRADE_ECO_BUILD)/old_rule
GRADE_ECO_OLD_LOG := $(GRADE_ECO_OLD_BUILD)/sim/registers,refresh_7.log
GRADE_ECO_OLD_MISS := result 0, [0-9]* restores, [0-9]* corrected, REFRESH_THRESHOLD 0: IRQ_STATUS bit 2 is 1
.PHONY: grade-eco-old-rule
grade-eco-old-rule: grade-eco-src
	@rm -f $(GRADE_ECO_OLD_LOG)
	-$(MAKE) --no-print-directory sim DESIGN_JSON=$(GRADE_ECO_DESIGN) BENCH_BUILD=$(GRADE_ECO_OLD_BUILD) \
	    TEST=registers,refresh SEED=7 SIM_BENCH="$(GRADE_ECO_SIM_BENCH)" \
	    SIM_RTL="$(subst $(GRADE_ECO_SRC)/rtl/bfd_regs.sv,$(GRADE_ECO_OLD_REGS),$(GRADE_ECO_SIM_RTL))"
	@grep -q '^BENCH FAIL' $(GRADE_ECO_OLD_LOG) && grep -q '$(GRADE_ECO_OLD_MISS)' $(GRADE_ECO_OLD_LOG) \
	    || { echo "FAIL: the bench does not fail on the rule of releases 1.1 and 2.0"; false; }
	@echo "PASS: the bench fails on $(GRADE_ECO_OLD_REGS): $$(grep -m1 '$(GRADE_ECO_OLD_MISS)' $(GRADE_ECO_OLD_LOG) | sed 's/^.*: result/result/')"
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(GRADE_ECO_DESIGN) BENCH_BUILD=$(GRADE_ECO_BUILD)/bench \
	    TEST=registers,refresh SEED=7 SIM_RTL="$(GRADE_ECO_SIM_RTL)" SIM_BENCH="$(GRADE_ECO_SIM_BENCH)"
	@echo "PASS: the bench passes on the copy's own register unit"

# Function of the copy in continuous integration
GRADE_ECO_CI_CHECKS := lock,design,bench,coverage,mutants
.PHONY: ci-grade-eco
ci-grade-eco: grade-eco-src grade-eco-old-rule
	$(call signoff_partial,--only $(GRADE_ECO_CI_CHECKS),$(GRADE_ECO_BUILD)/ci/function)
ci-grade-eco: CI_SIGNOFF := signoff/hotelier_bfd_1125mhz_eco.toml
