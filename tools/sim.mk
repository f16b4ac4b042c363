# Simulation of the checks' benches

# Latency bench on the RTL
CI_LATENCY_SOURCES := models/ICGx1_ASAP7_75t_R.sv models/fakeram7_128x64.sv models/fakeregfile_128x64.sv \
	$(CI_RTL) tb/bfd_latency_tb.sv
$(CI_BUILD)/latency/latency.log: $(CI_LATENCY_SOURCES) design.json
	@mkdir -p $(@D)
	@echo "Simulating bfd_latency_tb"
	@$(SIM) sim --timescale 1ns/1ps --threads $(CI_THREADS) --top bfd_latency_tb $(CI_LATENCY_SOURCES) \
		> $@.new 2>&1 || (tail -20 $@.new; false)
	@grep -q '^LATENCY PASS' $@.new || (tail -20 $@.new; false)
	@mv $@.new $@

# Scan bench on the stitched netlist, with the kit's cell models and no timing
CI_SCAN_SOURCES := models/fakeram7_128x64.sv models/fakeregfile_128x64.sv $(CI_NETLIST).v tb/bfd_scan_tb.sv
$(CI_BUILD)/scan/scan.log: $(CI_SCAN_SOURCES) $(CI_BUILD)/scan/cells.v $(CI_BUILD)/scan/chains.f
	@mkdir -p $(@D)
	@echo "Simulating bfd_scan_tb"
	@$(SIM) sim -nospecify --timescale 1ns/1ps --threads $(CI_THREADS) --top bfd_scan_tb \
		-f $(CI_BUILD)/scan/chains.f -v $(CI_BUILD)/scan/cells.v $(CI_SCAN_SOURCES) \
		> $@.new 2>&1 || (tail -20 $@.new; false)
	@grep -q '^SCAN PASS' $@.new || (tail -20 $@.new; false)
	@mv $@.new $@
