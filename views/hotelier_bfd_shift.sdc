# Scan shift mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 120 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 120 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Select the scan inputs of every flop for shifting
set_case_analysis 1 [get_ports scan_en]
# Hold the clock gates open, so that the gated flops shift too
set_case_analysis 1 [get_ports test_mode]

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

# Core clock ports
# Scan chain 15 holds the fab_clk flops, so its ports go with the fabric clock.
set core_outside [at_mean_arrival core_clk]
set core_in [get_ports {cw_valid cw_data[*] cw_last dec_ready}]
set core_out [get_ports {cw_ready dec_valid dec_data[*] dec_last}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 3000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# Fabric clock ports
set fab_outside [at_mean_arrival fab_clk]
set fab_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set fab_out [get_ports {reg_ack reg_rdata[*] reg_irq scan_out[15]}]
set_input_delay {*}$fab_outside -max 3000 $fab_in
set_input_delay {*}$fab_outside -min 0 $fab_in
set_output_delay {*}$fab_outside -max 3000 $fab_out
set_output_delay {*}$fab_outside -min 0 $fab_out

# Resets
# Time each asynchronous reset from its own clock's edge, with the port budget of this mode,
# and bound it to one shift period. It clears the two-flop synchronizer and gates the
# handshake outputs whenever it falls, so no hold check applies.
set_input_delay {*}$core_outside -max 3000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$fab_outside -max 3000 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# Clock crossings
# Bound transfers between the asynchronous clocks to one shift period. No chain crosses
# between them, and the functional crossings pass two-flop synchronizers.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
