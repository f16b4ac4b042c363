# Global placement
source flow/common.tcl
open_stage 2_2_scan_swap

# Leave scan enable to the stitching step, which buffers it by location
set enable_net [[[top_block] findBTerm $scan_enable_port] getNet]
$enable_net setDoNotTouch 1

# Place
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 3_1_global_place
