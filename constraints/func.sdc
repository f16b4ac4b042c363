# Functional mode
source /opt/signoff/sdc.tcl

# Core clock
if {![info exists core_period]} {
    # The first grade's period in ps; a later grade's constraints set their own and read this file
    set core_period 941
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 4000 [get_ports fab_clk]
set_clock_uncertainty -setup 120 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Hold scan shift off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Hold the clock gates' test enable off in functional operation
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Codeword input stream
set core_outside [at_mean_arrival core_clk]
set codeword_in [get_ports {cw_valid cw_data[*] cw_last}]
set_input_delay {*}$core_outside -max 380 $codeword_in
set_input_delay {*}$core_outside -min 0 $codeword_in
set_output_delay {*}$core_outside -max 380 [get_ports cw_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cw_ready]

# Decoded output stream
set decoded_out [get_ports {dec_valid dec_data[*] dec_last}]
set_output_delay {*}$core_outside -max 420 $decoded_out
set_output_delay {*}$core_outside -min 0 $decoded_out
set_input_delay {*}$core_outside -max 420 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]

# Register port
set fab_outside [at_mean_arrival fab_clk]
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$fab_outside -max 2000 $register_in
set_input_delay {*}$fab_outside -min 0 $register_in
set_output_delay {*}$fab_outside -max 2000 $register_out
set_output_delay {*}$fab_outside -min 0 $register_out

# Resets
# Time each asynchronous reset from its own clock's edge and bound it to one period of that
# clock. It clears the two-flop synchronizer and gates the handshake outputs whenever it falls,
# so no hold check applies.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# Clock crossings
# Bound register port transfers between the asynchronous clocks to one core period. Request and
# acknowledge pass two-flop synchronizers, and address, data and read data are held by the handshake.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Scan ports
# Scan ports carry no data in functional mode. Each is timed from the edge of its chain's
# clock, and chain 15 holds the fab_clk flops.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_in {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside 0 $scan_core_in
set_output_delay {*}$core_outside 0 $scan_core_out
set_input_delay {*}$fab_outside 0 [get_ports scan_in[15]]
set_output_delay {*}$fab_outside 0 [get_ports scan_out[15]]
# Bound scan_in to one core period like an asynchronous input. It reaches only scan data
# pins, which scan_en keeps deselected in functional mode, so no hold check applies.
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
# scan_out carries the last flop of each chain, which nothing reads in functional mode.
set_false_path -to [get_ports scan_out[*]]
