# Timing of the final layout at each corner
source flow/common.tcl
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
define_corners $corner
foreach lib [corner_libs [dict get $corner_names $corner]] {
    read_liberty -corner $corner $lib
}
read_db $build/$stage.odb
source $platform_dir/setRC.tcl

# Extract, keep the parasitics and time with them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.$corner.spef
read_spef -corner $corner $build/$stage.$corner.spef

# Read the constraints once the wires are known, since the port budgets take the clock arrival of
# a reference register, which the constraints look up as they are read.
set ::clock_tree_built 1
read_sdc $func_sdc

# Report
report_group_slacks "Setup at the $corner corner, extracted" max $corner
report_group_slacks "Hold at the $corner corner, extracted" min $corner
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/clock_report.tcl
