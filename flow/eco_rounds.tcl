# Repair rounds of the functional ECO on extracted wires
source flow/common.tcl
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/7_1_eco.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $build/7_1_eco_changes.tcl
set block [top_block]

# Hold the frozen layout
# Frozen cells neither move nor change size, and frozen nets that the ECO left alone get no
# buffers, so that the rounds repair the new logic and the nets that it touched alone.
set new_names {}
foreach name $eco_new_insts {
    dict set new_names $name 1
}
set touched_names {}
foreach name $eco_touched_nets {
    dict set touched_names $name 1
}
set held_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "Held: [llength $held_insts] cells and [llength $held_nets] nets"

# Repair shift mode, then functional mode
# As in the layout flow's rounds, shift is read with scan enable left free, so that hold from
# the scan inputs and along the chains is repaired, and the functional round follows.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
set routing [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_signal_layer]
source $::env(ECO_REPAIR)
read_sdc $::env(SHIFT_SDC)
eco_routed_repair "" $hold_margin $extraction $routing
read_sdc $func_sdc
eco_routed_repair $setup_margin $hold_margin $extraction $routing

# Release the frozen layout
foreach inst $held_insts {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Route once more
# Extraction drops the router's patches, so the last route puts them back before saving.
detailed_route {*}$routing -output_drc $build/6_final_drc.rpt
puts "Router violations: [detailed_route_num_drvs]"
check_antennas

# Fill every gap in the rows again; the taps stay where they are
filler_placement $filler_masters
global_connect
check_placement -verbose
save_stage 6_final
