# Repair steps of the functional ECO that use laypnr's own commands and options

# Setup repair of the new logic on global routes
# laypnr's repair moves cells and changes the clock tree unless told otherwise: -skip_cell_moves,
# -skip_placing_again and -skip_last_gasp keep both as they are. It still moved frozen cells that
# were only marked dont_touch, so the ECO locks them as well.
proc eco_setup_repair {margin} {
    repair_timing -setup -setup_margin $margin -skip_last_gasp -skip_cell_moves -skip_placing_again
}

# Rounds of repair on extracted wires, which route and extract again after each round
proc eco_routed_repair {setup_margin hold_margin extraction routing} {
    set options [list -hold_margin $hold_margin -extract_args $extraction -route_args $routing]
    if {$setup_margin ne ""} {
        lappend options -setup_margin $setup_margin
    }
    repair_routed_timing {*}$options
}
