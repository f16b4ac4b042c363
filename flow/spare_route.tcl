# Spare cell routing
# The router moves neighbours too, so it works on a copy of the layout read from its DEF, in which
# every net but those to route holds its wires as special wiring. Only the new routes are taken
# back into the layout.
source flow/common.tcl
source $::env(ECO_EDITS)
read_physical_libraries
read_def $build/7_1_spare_edit.def
set block [top_block]
set routed {}
foreach name [split [string trim [read [open $build/7_1_spare_edit.nets]]] \n] {
    dict set routed $name 1
}

# Hold the other nets as special wiring
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
        incr held
    }
    $net setSpecial
}
puts "Held nets: $held, with $held_shapes shapes"

# Route the changed nets
set_routing_layers -signal $spare_route_layers
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $spare_route_layers -] 0] \
    -top_routing_layer [lindex [split $spare_route_layers -] 1] -output_drc $build/7_2_spare_route_drc.rpt
puts "Router violations: [detailed_route_num_drvs]"
write_def $build/7_2_spare_route.def
