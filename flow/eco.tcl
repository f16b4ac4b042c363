# Functional round of the ECO
source flow/common.tcl
open_stage 6_1_eco {slow fast}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair on extracted wires
# Each round repairs slew, capacitance, setup and hold, routes the changed nets again and
# extracts anew, and a round that loses is taken back.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
set routing [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_signal_layer]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extraction -route_args $routing

# Route once more
# Extraction drops the router's patches, so the last route puts them back before saving.
detailed_route {*}$routing -output_drc $build/6_final_drc.rpt
puts "Router violations: [detailed_route_num_drvs]"

# Route the nets of the last violations again
# Violations between two nets at their pins stay where the router left them. Their wires are
# taken up and the nets routed again from global routes, for at most route_closing_rounds rounds.
for {set round 1} {$round <= $route_closing_rounds && [detailed_route_num_drvs] > 0} {incr round} {
    set report [open $build/6_final_drc.rpt]
    set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $report]] { set name }]]
    close $report
    puts "Round $round: routing [llength $names] nets again: [join $names {, }]"
    global_route -start_incremental
    foreach name $names {
        set wire [[[top_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$routing -output_drc $build/6_final_drc.rpt
    puts "Router violations: [detailed_route_num_drvs]"
}
check_antennas

# Fill every gap in the rows again; the taps stay where they are
filler_placement $filler_masters
global_connect
check_placement -verbose
save_stage 6_final
