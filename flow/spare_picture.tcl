# Picture of the spare cell change
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw {} {
    # Show cell outlines with their names, the changed nets and the used spares
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    set group 0
    foreach name $::env(PICTURE_NETS) {
        select -type Net -name $name -highlight $group
        incr group
    }
    foreach name $::env(PICTURE_CELLS) {
        select -type Inst -name $name -highlight $group
    }
    save_image -area $::env(PICTURE_AREA) -resolution 0.004 $::env(PICTURE_PNG)
}
gui::show draw false
