# Filler cells
source flow/common.tcl
open_stage 5_2_detail_route {slow fast}

# Fill every gap in the rows; the taps stay where they are
filler_placement $filler_masters
global_connect
check_placement -verbose
save_stage 5_3_fill

# Report timing on extracted wires
# The database and DEF are written first, since extraction drops the router's patches.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $func_sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_group_slacks "Setup at the slow corner, extracted" max slow
report_group_slacks "Hold at the fast corner, extracted" min fast
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
