# Functional mode, 1.125 GHz grade of hotelier_bfd, generated from the final layout by flow/view_constraints.tcl
# The clocks are propagated through the block's own trees. Port delays count from the mean
# arrival of their clock at the block's registers, which the block's own constraints measure when
# they are read. Here it is the clock pin of the register nearest the mean at every corner of the
# final layout, so a timer follows that pin at each corner with the block's netlist and parasitics.
# Mean arrival (slow / typical / fast) and reference pin:
#   core_clk 167.8 / 121.8 / 97.4 ps, u_lanes.gen_lane[15].u_lane.counter_p[0]$_DFF_P_/CLK
#   fab_clk 53.9 / 38.9 / 31.0 ps, u_reg_port.reg_rdata[21]$_DFFE_PP_/CLK
