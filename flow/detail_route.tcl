# Detailed route
source flow/common.tcl
open_stage 5_1_global_route {slow fast}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $func_sdc

# Route
# Signals and clocks stay on M2 to M7, with the cells' pins on M1. M8 and M9 carry the supplies.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_signal_layer \
    -droute_time_limit $route_time_limit -output_drc $build/5_2_detail_route_drc.rpt
puts "Router violations: [detailed_route_num_drvs]"

# Call the router again where a grade asks
# The router ends a call after four rounds that leave violations at pins (DRT-9910), and a further
# call goes on from there. Each call has the same time limit.
if {[info exists route_calls]} {
    for {set call 2} {$call <= $route_calls && [detailed_route_num_drvs] > 0} {incr call} {
        detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_signal_layer \
            -droute_time_limit $route_time_limit -output_drc $build/5_2_detail_route_drc.rpt
        puts "Router violations after call $call: [detailed_route_num_drvs]"
    }
}

# Check antennas and wiring
check_antennas
check_wiring

save_stage 5_2_detail_route
