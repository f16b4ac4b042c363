# Scan shift round of the ECO
source flow/common.tcl
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/5_3_fill.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Read the shift constraints with scan enable left free
# The functional constraints hold scan enable at 0, and those of shift at 1, so no other repair
# sees the slew of the scan enable tree, nor hold from the scan inputs to the first flops of the
# chains. This round comes before the functional one, since hold buffers that shift mode adds
# where its setup is slack can cost functional setup, which the functional round then repairs.
read_sdc $::env(SHIFT_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair slew and hold on extracted wires
# The fillers make way first, and come back after the functional round.
remove_fillers
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
set routing [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_signal_layer]
repair_routed_timing -hold_margin $hold_margin -extract_args $extraction -route_args $routing

# Route once more
# Extraction drops the router's patches, so the last route puts them back before saving.
detailed_route {*}$routing -output_drc $build/6_1_eco_drc.rpt
puts "Router violations: [detailed_route_num_drvs]"
save_stage 6_1_eco
