# Refresh alert ECO of release 1.1

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
# The locked patches of release 1.1, then the corrections of the bench that every later copy takes
ECO_LOCKED_PATCHES := eco/refresh_alert_rtl.patch eco/refresh_alert_model.patch eco/refresh_alert_tb.patch \
	eco/refresh_alert_wrap_tb.patch
BENCH_FIXES := tb_fixes/refresh_start_count.patch
ECO_PATCHES ?= $(ECO_LOCKED_PATCHES) $(BENCH_FIXES)
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv))

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

# Patched copy of the RTL, the model and the testbench
# The copy is made again whenever a source or a patch changes its content.
$(ECO_SRC)/patched.inputs: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(inputs_hash)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.inputs
	@echo "Applying $(words $(ECO_PATCHES)) patches to a copy of rtl/, tb/ and models/"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/models
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb models $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "  $$patch"; \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# Layout of release 1.1: the frozen layout with the change, its reports, streams and views
.PHONY: eco-layout
eco-layout: eco-src
	$(MAKE) final views signoff-files FLOW_KIND=eco FLOW_BUILD=$(ECO_BUILD)/flow

# Sign-off of release 1.1 and the project's own checks on its layout
# The starting utilization is a figure of the floorplan, which the ECO keeps, so its check runs on
# release 1.0's layout alone.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_OWN := FLOW_KIND=eco FLOW_BUILD=$(ECO_FLOW) CI_BUILD=$(ECO_BUILD)/ci CAPTURE_BUILD=$(ECO_BUILD)/capture
.PHONY: eco-signoff eco-signoff-run eco-own

eco-signoff: eco-signoff-run eco-own

eco-signoff-run: eco-layout
	signoff run signoff/hotelier_bfd_eco.toml --out build/signoff/hotelier_bfd_eco

eco-own: eco-layout
	$(MAKE) ci-slvt ci-scan CI_STAGE=6_final $(ECO_OWN)
	$(MAKE) ci-latency xcheck CI_RTL="$(ECO_RTL)" DESIGN_JSON=eco/design.json BENCH_BUILD=$(ECO_BUILD)/bench $(ECO_OWN)
	$(MAKE) eco-wrap
	$(MAKE) check-lef check-lib check-pin-map scan-capture $(ECO_OWN)
	grep -h '^Clock .* insertion delay' $(foreach corner,$(CORNERS),$(ECO_FLOW)/6_final_$(corner).log)

# Function of the patched copy in continuous integration
.PHONY: ci-eco
ci-eco: eco-src eco-wrap
	$(call signoff_partial,--only $(CI_FUNCTION_CHECKS),$(CI_BUILD)/eco_function)
ci-eco: CI_SIGNOFF := signoff/hotelier_bfd_eco.toml

# Wrap of the refresh alert counter
include tools/eco_sim.mk
.PHONY: eco-wrap
eco-wrap: $(ECO_BUILD)/wrap/wrap.log
	@grep '^WRAP' $<
