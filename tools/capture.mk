# Simulation of the capture test

# Capture bench on the routed netlist, with the kit's cell models and no timing
# Arguments: include folder, cell models, other sources and plusargs
CAPTURE_SIM_RUN = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(CAPTURE_THREADS) \
	--build-threads $(CAPTURE_THREADS) --top bfd_capture_tb +incdir+$(1) -v $(2) $(3)
