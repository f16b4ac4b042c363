# Continuous integration checks

# The goal of the including Makefile stays its own
checks_default_goal := $(.DEFAULT_GOAL)

FLOW_BUILD ?= build/flow
CI_BUILD := build/ci
CI_THREADS := 4
CI_SIGNOFF_JOBS := 8
CI_SIGNOFF := signoff/hotelier_bfd.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
CI_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The last layout stage of the CI flow, whose netlist and layout the checks read
CI_STAGE ?= 3_2_scan_stitch
CI_LAYOUT := $(FLOW_BUILD)/$(CI_STAGE)
CI_NETLIST := $(CI_BUILD)/netlist/$(CI_STAGE)

# The specification's limits
CI_SLVT_SHARE_MAX := 0.28
CI_SCAN_CHAINS := 16

include tools/equiv.mk
include tools/sim.mk

.PHONY: ci ci-code-table ci-function ci-equiv ci-early ci-own-checks
.PHONY: ci-slvt ci-utilization ci-latency ci-scan ci-handoff ci-spares
.PHONY: ci-layout-head ci-layout-route ci-layout-early ci-layout-handoff

# Checks side by side
# .ci/run makes this target with -j2, so two checks run at a time. The flow's stages take the
# thread count of flow/settings.tcl, and every other check gets the rest of the cores in
# CI_SIGNOFF_JOBS. The function checks of the releases start in the order below, ci-function
# first since it needs no copy of the sources.
CI_FUNCTIONS := ci-function ci-grade ci-grade-lp ci-grade-eco ci-eco

ci: ci-layout-head ci-code-table stop-quiet stop-quiet-mutant $(CI_FUNCTIONS) ci-layout-route ci-layout-early \
		ci-layout-handoff ci-grade-lp-lockstep ci-grade-compact ci-grade-cts
	@echo "ci: all checks passed"

# Layout groups
# Each group runs in a make of its own, one target at a time, so that no two stages of the flow
# run side by side and no two makes check the stages' inputs at once.
ifdef CI_LAYOUT_GROUP
.NOTPARALLEL:
endif
CI_LAYOUT_MAKE = $(MAKE) --no-print-directory CI_LAYOUT_GROUP=yes

# Flow through scan stitching, its equivalence and own checks
ci-layout-head:
	@$(CI_LAYOUT_MAKE) ci-flow ci-equiv ci-own-checks

# Routed layout through the shift-mode ECO
# These stages add about 420 MB to the build, which leaves room for one function check beside
# them but not two, so they wait until only ci-eco, the last to start, is left.
ci-layout-route: | ci-layout-head $(filter-out ci-eco,$(CI_FUNCTIONS))
	@$(CI_LAYOUT_MAKE) $(FLOW_BUILD)/6_1_eco.odb

# Early sign-off beside the final layout, where a slot is free
# The -o keeps this make from checking the stages' inputs while the final layout's make checks
# them.
ci-layout-early: | ci-layout-head $(CI_FUNCTIONS)
	@$(CI_LAYOUT_MAKE) -o $(CI_LAYOUT).odb ci-early

# Final layout and hand-off
# The final stages and views bring the build to its peak, so they wait for every function check.
ci-layout-handoff: | ci-layout-route $(CI_FUNCTIONS)
	@$(CI_LAYOUT_MAKE) ci-handoff

# Code table
ci-code-table:
	python3 scripts/code_table.py check
	python3 scripts/code_table.py check --table tests/cases/code_table_4cycle.txt --expect-fail four-cycle

# Run the sign-off command on some checks
# A run passes only with exit status 0, the verdict PARTIAL and no failed check. Its log
# lies beside its folder, which each run empties. Once a run has passed, the simulators' object
# folders in it (obj/, 60 to 80 MB each) and the mutant check's netlists (rtl.json and the
# proofs' BLIF, 16 MB a run) are deleted, so that CI's build stays within a small disk; the
# reports and logs stay.
define signoff_partial
	@mkdir -p $(2)
	@{ signoff run $(CI_SIGNOFF) $(1) --out $(2) -j $(CI_SIGNOFF_JOBS); echo $$? > $(2).status; } 2>&1 | tee $(2).log
	@test "$$(cat $(2).status)" = 0 || { echo "FAIL: sign-off exited with status $$(cat $(2).status)"; false; }
	@tail -n 1 $(2).log | grep -q '^SIGNOFF PARTIAL' || { echo "FAIL: the verdict is not SIGNOFF PARTIAL"; false; }
	@! grep -q '^FAIL ' $(2).log || { echo "FAIL: a check failed"; false; }
	@find $(2) -depth -type d -name obj -exec rm -rf {} +
	@find $(2) -path '*/mutants/*' \( -name rtl.json -o -name '*.blif' \) -delete
endef

# Function
ci-function:
	$(call signoff_partial,--only $(CI_FUNCTION_CHECKS),$(CI_BUILD)/function)

# Constraints and taps of the stitched layout
ci-early: $(CI_LAYOUT).odb
	$(call signoff_partial,--early $(CI_LAYOUT).def,$(CI_BUILD)/early)

# Equivalence of the stitched netlist with the RTL
ci-equiv: $(CI_BUILD)/equiv/equiv.log
	@grep -m1 'Verdict' $<

# Netlists of the stitched layout, whole and without scan_out
$(CI_NETLIST).v $(CI_NETLIST).no_scan_out.v &: $(CI_LAYOUT).odb checks/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@echo "Writing the netlists of $(CI_LAYOUT).odb"
	@NETLIST_DB=$(CI_LAYOUT).odb NETLIST_OUT=$(CI_NETLIST) \
	$(call PNR_RUN,checks/write_netlist.tcl) > $(CI_NETLIST).log 2>&1 || (tail -20 $(CI_NETLIST).log; false)
	@grep '^Wrote' $(CI_NETLIST).log
$(CI_NETLIST).v $(CI_NETLIST).no_scan_out.v: private THREADS := $(CI_THREADS)

# Own checks
ci-own-checks: ci-slvt ci-utilization ci-latency ci-scan xcheck

# SLVT share of the stitched layout
ci-slvt: $(CI_LAYOUT).odb
	python3 checks/slvt_share.py $(CI_LAYOUT).def --max-share $(CI_SLVT_SHARE_MAX) --settings flow/settings.tcl

# Starting utilization, which the floorplan check measures
# That item was seen to fail on a copy of the floorplan's layout without its SDFHx1 flops,
#   sed '/^ *- .* SDFHx1_ASAP7_75t_R /d' 2_2_scan_swap.def > fewer.def
# given as CHECK_FLOORPLAN_DEF, with "FAIL: starting utilization 41.2%, not 56% +/- 1".
ci-utilization: $(FLOW_BUILD)/floorplan_check.log
	@grep '^pass: starting utilization' $< || { echo "FAIL: $< passes no starting utilization"; false; }

# Issue to syndrome update latency, simulated on the RTL
# The bench was seen to fail on a copy of the syndrome register file with two more
# register stages before the rows, with "FAIL: 0 latencies explain all 3272 column
# updates, 8 cycles the most".
ci-latency: $(CI_BUILD)/latency/latency.log
	@grep '^LATENCY' $<

# Scan shift through every chain of the stitched netlist
# The bench was seen to fail on the netlist with one chain length shortened by one in
# chains.f, and on a copy with one flop's SE pin tied low, each with "SCAN FAIL: 1 of 16 chains".
ci-scan: $(CI_BUILD)/scan/scan.log
	@grep '^SCAN' $<

$(CI_BUILD)/scan/chains.f: $(CI_NETLIST).v checks/scan_chains.py
	@mkdir -p $(@D)
	python3 checks/scan_chains.py $< --chains $(CI_SCAN_CHAINS) --out $@

# The kit models RVT cells only, so a run-time copy adds the LVT and SLVT names.
CI_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
$(CI_BUILD)/scan/cells.v: checks/cell_models.py
	@mkdir -p $(@D)
	@test -n "$(CI_CELL_MODELS)" || { echo "FAIL: no cell models of the kit under FLOW_HOME"; false; }
	@python3 checks/cell_models.py --out $@ $(CI_CELL_MODELS)

# Spare cells of the final layout, held to those of the stitched one
# A layout after a metal-only change names its frozen layout's stitched DEF and the spares it used.
CI_SPARES_REFERENCE ?= $(FLOW_BUILD)/3_2_scan_stitch.def
CI_SPARES_USED ?=
ci-spares: $(FLOW_BUILD)/6_final.def
	python3 checks/spare_cells.py $(CI_SPARES_REFERENCE) $< $(if $(CI_SPARES_USED),--used $(CI_SPARES_USED))

# Hand-off views of the routed layout
# The flow runs on to the final layout and its views. The committed views must equal the
# built ones, and the scan description, abstract, timing models and pin map must pass their
# checks and the capture test.
ci-handoff: views signoff-files
	$(MAKE) check-lef check-lib check-pin-map scan-capture
	$(call signoff_partial,--only rebuilt,$(CI_BUILD)/rebuilt)

.DEFAULT_GOAL := $(checks_default_goal)

