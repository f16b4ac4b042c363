# Repair and detailed placement
source flow/common.tcl
open_stage 3_2_scan_stitch {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports
# Each port that switches gets a buffer of its own, which sign-off asks for. The nets between
# ports and buffers are then left alone: logic that timing repair rebuilt once joined a port
# straight to a gate and dropped its buffer.
buffer_ports
foreach bterm [[top_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports} {
        $net setDoNotTouch 1
    }
}

# Repair electrical limits and setup
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at placement
estimate_parasitics -placement
report_group_slacks "Setup at the slow corner" max slow
report_group_slacks "Hold at the fast corner, ideal clocks" min fast
foreach group {core_clk fab_clk} {
    report_checks -path_delay max -path_group $group -corner slow -group_path_count 3 \
        -fields {fanout cap slew} -digits 1
}
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
lassign [utilization] cell_area core_area share
puts [format "Utilization %.1f%% (%.1f um2 of cells in %.1f um2 of core)" [expr {100 * $share}] $cell_area $core_area]
report_design_area
report_thresholds

# Estimate static IR drop
# The kit gives M8 and M9 no resistance, which stops the analysis, so they get the extraction
# rules' values. Cells take the timer's default activity, and each SRAM its budgeted power.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net $power_net -voltage $supply_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0
foreach inst [[top_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    }
}
analyze_power_grid -net $power_net -corner slow
analyze_power_grid -net $ground_net -corner slow

save_stage 3_3_detail_place
