# Functional mode, 1.125 GHz grade of hotelier_bfd, generated from the final layout by flow/view_constraints.tcl
# The clocks are propagated through the block's own trees. Port delays count from the mean
# arrival of their clock at the block's registers, which the block's own constraints measure when
# they are read. Here it is the clock pin of the register nearest the mean at every corner of the
# final layout, so a timer follows that pin at each corner with the block's netlist and parasitics.
# Mean arrival (slow / typical / fast) and reference pin:
#   core_clk 199.3 / 147.8 / 119.6 ps, u_lanes.gen_lane[100].u_lane.syndrome_f[3]$_DFF_P_/CLK
#   fab_clk 66.0 / 47.6 / 38.0 ps, u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK

# Core clock
create_clock -name core_clk -period 889 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 4000 [get_ports fab_clk]
set_propagated_clock [get_clocks fab_clk]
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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64}]

# Codeword input stream
set_input_delay -clock core_clk -reference_pin [get_pins {u_lanes.gen_lane[100].u_lane.syndrome_f[3]$_DFF_P_/CLK}] -max 380 [get_ports {cw_valid cw_data[*] cw_last}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_lanes.gen_lane[100].u_lane.syndrome_f[3]$_DFF_P_/CLK}] -min 0 [get_ports {cw_valid cw_data[*] cw_last}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_lanes.gen_lane[100].u_lane.syndrome_f[3]$_DFF_P_/CLK}] -max 380 [get_ports cw_ready]
set_output_delay -clock core_clk -reference_pin [get_pins {u_lanes.gen_lane[100].u_lane.syndrome_f[3]$_DFF_P_/CLK}] -min 0 [get_ports cw_ready]

# Decoded output stream
set_output_delay -clock core_clk -reference_pin [get_pins {u_lanes.gen_lane[100].u_lane.syndrome_f[3]$_DFF_P_/CLK}] -max 420 [get_ports {dec_valid dec_data[*] dec_last}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_lanes.gen_lane[100].u_lane.syndrome_f[3]$_DFF_P_/CLK}] -min 0 [get_ports {dec_valid dec_data[*] dec_last}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_lanes.gen_lane[100].u_lane.syndrome_f[3]$_DFF_P_/CLK}] -max 420 [get_ports dec_ready]
set_input_delay -clock core_clk -reference_pin [get_pins {u_lanes.gen_lane[100].u_lane.syndrome_f[3]$_DFF_P_/CLK}] -min 0 [get_ports dec_ready]

# Register port
set_input_delay -clock fab_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay -clock fab_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay -clock fab_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] -max 2000 [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_output_delay -clock fab_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] -min 0 [get_ports {reg_ack reg_rdata[*] reg_irq}]

# Resets
# Time each asynchronous reset from its own clock's edge and bound it to one period of that
# clock. It clears the two-flop synchronizer and gates the handshake outputs whenever it falls,
# so no hold check applies.
set_input_delay -clock core_clk -reference_pin [get_pins {u_lanes.gen_lane[100].u_lane.syndrome_f[3]$_DFF_P_/CLK}] 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 889 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock fab_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] 0 [get_ports fab_rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# Clock crossings
# Bound register port transfers between the asynchronous clocks to one core period. Request and
# acknowledge pass two-flop synchronizers, and address, data and read data are held by the handshake.
set_max_delay -ignore_clock_latency 889 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Scan ports
# Scan ports carry no data in functional mode. Each is timed from the edge of its chain's
# clock, and chain 15 holds the fab_clk flops.
set_input_delay -clock core_clk -reference_pin [get_pins {u_lanes.gen_lane[100].u_lane.syndrome_f[3]$_DFF_P_/CLK}] 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_lanes.gen_lane[100].u_lane.syndrome_f[3]$_DFF_P_/CLK}] 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock fab_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] 0 [get_ports {scan_in[15]}]
set_output_delay -clock fab_clk -reference_pin [get_pins {u_reg_port.reg_rdata[24]$_DFFE_PP_/CLK}] 0 [get_ports {scan_out[15]}]
# Bound scan_in to one core period like an asynchronous input. It reaches only scan data
# pins, which scan_en keeps deselected in functional mode, so no hold check applies.
set_max_delay -ignore_clock_latency 889 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out carries the last flop of each chain, which nothing reads in functional mode.
set_false_path -to [get_ports {scan_out[*]}]
