# Global route
source flow/common.tcl
open_stage 4_1_cts {slow fast}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_rc -clock -layer $clock_wire_layer

# Route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/congestion.rpt -allow_congestion -verbose

# Repair timing on the global routes
# The routes of the cells that repair moves or adds are updated when the incremental route closes.
estimate_parasitics -global_routing
report_group_slacks "Setup at the slow corner, global routes before repair" max slow
report_group_slacks "Hold at the fast corner, global routes before repair" min fast
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/congestion.rpt

# Report
estimate_parasitics -global_routing
report_group_slacks "Setup at the slow corner, global routes" max slow
report_group_slacks "Hold at the fast corner, global routes" min fast
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1
lassign [utilization] cell_area core_area share
puts [format "Utilization %.1f%% (%.1f um2 of cells in %.1f um2 of core)" [expr {100 * $share}] $cell_area $core_area]
save_stage 5_1_global_route
