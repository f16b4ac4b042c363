# Refresh alert ECO of release 1.1

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES ?= eco/refresh_alert_rtl.patch eco/refresh_alert_model.patch eco/refresh_alert_tb.patch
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
