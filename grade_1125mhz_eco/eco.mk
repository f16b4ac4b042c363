# Release 2.1, the 1.125 GHz grade after a metal-only change

GRADE_ECO_BUILD ?= build/1125mhz_eco
GRADE_ECO_SRC := $(GRADE_ECO_BUILD)/src
GRADE_ECO_FLOW := $(GRADE_ECO_BUILD)/flow
GRADE_ECO_DESIGN := grade_1125mhz_eco/design.json
GRADE_ECO_PATCHES ?= $(wildcard grade_1125mhz_eco/refresh_off_rtl.patch grade_1125mhz_eco/refresh_off_model.patch \
	grade_1125mhz_eco/refresh_off_tb.patch grade_1125mhz_eco/refresh_off_counters_tb.patch)
GRADE_UNIT_BENCHES := $(sort $(wildcard grade_1125mhz/tb/*.sv))
GRADE_ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_ECO_DESIGN)"))["files"]))')

.PHONY: grade-eco-src

grade-eco-src: $(GRADE_ECO_SRC)/patched

# Copy of release 2.0's sources and the grade's unit benches with the patches of release 2.1
$(GRADE_ECO_SRC)/patched.inputs: $(ECO_COPIED) $(ECO_PATCHES) $(GRADE_MODULES) $(GRADE_UNIT_BENCHES) $(GRADE_ECO_PATCHES) FORCE
	$(inputs_hash)

$(GRADE_ECO_SRC)/patched: $(GRADE_ECO_SRC)/patched.inputs $(GRADE_SRC)/patched
	@echo "Copying release 2.0's rtl/, tb/ and models/ with $(words $(GRADE_ECO_PATCHES)) patches of release 2.1"
	@rm -rf $(GRADE_ECO_SRC)/rtl $(GRADE_ECO_SRC)/tb $(GRADE_ECO_SRC)/models $(GRADE_ECO_SRC)/grade_tb
	@mkdir -p $(GRADE_ECO_SRC)
	@cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/models $(GRADE_ECO_SRC)/
	@cp -r grade_1125mhz/tb $(GRADE_ECO_SRC)/grade_tb
	@for patch in $(GRADE_ECO_PATCHES); do \
	    echo "  $$patch"; \
	    patch -d $(GRADE_ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# The copy's files are made by grade-eco-src
$(GRADE_ECO_SRC)/rtl/%.sv $(GRADE_ECO_SRC)/tb/%.sv $(GRADE_ECO_SRC)/grade_tb/%.sv: $(GRADE_ECO_SRC)/patched
	@test -f $@

# Layout of release 2.1: release 2.0's routed layout with the spares rewired, its reports, streams
# and views
GRADE_ECO_LAYOUT = FLOW_KIND=spare FLOW_GRADE=$(GRADE_SETTINGS) FLOW_DESIGN=$(GRADE_ECO_DESIGN) \
	FLOW_BUILD=$(GRADE_ECO_FLOW) ECO_BASE=$(GRADE_FLOW) \
	RTL_FILES="$(subst build/1125mhz_eco/src/,$(GRADE_ECO_SRC)/,$(GRADE_ECO_RTL))"
.PHONY: grade-eco-synth grade-eco-layout

grade-eco-synth: grade-eco-src
	$(MAKE) synth $(GRADE_ECO_LAYOUT)

grade-eco-layout: grade-layout grade-eco-src
	$(MAKE) final views signoff-files $(GRADE_ECO_LAYOUT)

# Sign-off of release 2.1 and the project's own checks on its layout
GRADE_ECO_SPARES_USED := spare_nand2_38,spare_inv_38
GRADE_ECO_OWN := $(GRADE_ECO_LAYOUT) CI_BUILD=$(GRADE_ECO_BUILD)/ci CAPTURE_BUILD=$(GRADE_ECO_BUILD)/capture
.PHONY: grade-eco-signoff grade-eco-signoff-run grade-eco-own grade-eco-lef-outline grade-eco-masks

grade-eco-signoff: grade-eco-signoff-run grade-eco-own

grade-eco-signoff-run: grade-eco-layout
	signoff run signoff/hotelier_bfd_1125mhz_eco.toml --out build/signoff/hotelier_bfd_1125mhz_eco

grade-eco-own: grade-eco-layout
	$(MAKE) ci-slvt ci-scan CI_STAGE=6_final $(GRADE_ECO_OWN)
	$(MAKE) ci-spares CI_STAGE=6_final CI_SPARES_REFERENCE=$(GRADE_FLOW)/3_2_scan_stitch.def \
	    CI_SPARES_USED=$(GRADE_ECO_SPARES_USED) $(GRADE_ECO_OWN)
	$(MAKE) ci-latency xcheck CI_RTL="$(GRADE_ECO_RTL)" DESIGN_JSON=$(GRADE_ECO_DESIGN) \
	    BENCH_BUILD=$(GRADE_ECO_BUILD)/bench $(GRADE_ECO_OWN)
	$(MAKE) check-lef check-lib check-pin-map scan-capture $(GRADE_ECO_OWN)
	$(MAKE) grade-eco-lef-outline grade-eco-masks $(GRADE_ECO_OWN)
	$(MAKE) grade-benches GRADE_REGS_MODULE=$(GRADE_ECO_SRC)/rtl/bfd_regs.sv \
	    GRADE_REGS_BENCH=$(GRADE_ECO_SRC)/grade_tb/bfd_regs_counters_tb.sv GRADE_BENCH_BUILD=$(GRADE_ECO_BUILD)/benches
	grep -h '^Clock .* insertion delay' $(foreach corner,$(CORNERS),$(GRADE_ECO_FLOW)/6_final_$(corner).log)

# Pins and outline of the abstract against release 2.0's final layout
grade-eco-lef-outline: $(V)/$(TOP).lef $(GRADE_FLOW)/6_final.def checks/lef_check.py
	python3 checks/lef_check.py $(V)/$(TOP).lef $(GRADE_FLOW)/6_final.def --layers $(LEF_LAYERS) \
	    --tolerance $(LEF_TOLERANCE) --clearance $(LEF_CLEARANCE)

# Masks of the change
# The metal and via masks from V4 up must equal release 2.0's. The comparison merges each layer, so
# a via's landing inside a cell pin leaves M1 as it was.
GRADE_ECO_HELD_MASKS := V4,M5,V5,M6,V6,M7,V7,M8,V8,M9
grade-eco-masks: $(GRADE_FLOW)/6_final.gds $(GRADE_ECO_FLOW)/6_final.gds scripts/mask_diff.py
	python3 scripts/mask_diff.py $(GRADE_FLOW)/6_final.gds $(GRADE_ECO_FLOW)/6_final.gds \
	    --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --held $(GRADE_ECO_HELD_MASKS) --flat M1

# Picture of the changed area, with the spares' names and the changed nets in colour
GRADE_ECO_PICTURE_AREA := 133 49 148.5 58
comma := ,
.PHONY: grade-eco-picture
grade-eco-picture: $(GRADE_ECO_FLOW)/6_final.def flow/spare_picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(GRADE_ECO_FLOW)/spare_area.png) \
	PICTURE_AREA="$(GRADE_ECO_PICTURE_AREA)" PICTURE_NETS="$$(cat $(GRADE_ECO_FLOW)/7_1_spare_edit.nets)" \
	PICTURE_CELLS="$(subst $(comma), ,$(GRADE_ECO_SPARES_USED))" \
	    $(call VIEWER_RUN,flow/spare_picture.tcl) > $(GRADE_ECO_FLOW)/spare_picture.log 2>&1
	convert $(GRADE_ECO_FLOW)/spare_area.png -resize 1400x -colors 64 PNG8:runs/07_spare_area.png

include grade_1125mhz_eco/function.mk
