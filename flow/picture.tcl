# Layout pictures
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw {} {
    # Draw cells and macros
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    save_image -resolution 0.08 $::env(PICTURE_PNG)

    # Draw congestion markers over the cells
    if {[info exists ::env(PICTURE_MARKERS)]} {
        set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(PICTURE_MARKERS)]
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Layers/*" visible false
        gui::select_marker_category $category
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
        save_image -resolution 0.08 $::env(PICTURE_CONGESTION_PNG)
    }
}
gui::show draw false
