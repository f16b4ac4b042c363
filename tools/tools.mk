# Tool commands

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = SYNTH_OUT=$(1) SYNTH_FILES="$(2)" $(SYNTH) $(SYNTH_SCRIPT)

# Placement and routing
PNR := laypnr
PNR_RUN = $(PNR) -no_splash -exit -threads $(THREADS) $(1)
# Timer settings of the timing models and their check
PNR_MODEL_TIMING := tools/model_timing.tcl
PNR_ECO_REPAIR := tools/eco_repair.tcl

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# Layout streams
GDS_MERGE := klayout -zz

# Pictures
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit $(1)

include tools/stop_quiet.mk
