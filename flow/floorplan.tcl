# Floorplan
source flow/common.tcl

# Read design
read_physical_libraries
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [top_block]

# Size core from the scan netlist
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [instance_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [instance_area $inst]}]
    }
    if {[regexp "^$plain_flop\$" [$master getName]]} {
        incr plain_flops
    }
}
set scan_area [expr {$cell_area + $plain_flops * $scan_flop_area_gain}]
set core_area [expr {($scan_area + $macro_area) / $utilization}]
foreach library [[ord::get_db] getLibs] {
    if {[$library findSite $site] ne "NULL"} {
        set site_object [$library findSite $site]
    }
}
set row_height [microns [$site_object getHeight]]
set site_width [microns [$site_object getWidth]]
set core_rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$core_sites * $site_width}]

# Keep the outline of an earlier release where the settings give its core size
if {[llength $core_size]} {
    lassign $core_size core_width core_height
}
puts [format "Cells %.1f um2, %d flops to swap, %.1f um2 with scan; macros %.1f um2" \
          $cell_area $plain_flops $scan_area $macro_area]
puts [format "Core %.3f x %.3f um at %.1f%% utilization" $core_width $core_height \
          [expr {100 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]

# Make die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Arrangement settings that only some grades give
# checkpoint_orients turns the checkpoint SRAMs, west to east. channel_srams_below_pins stacks
# both channel SRAMs below the codeword pins. pin_order_table names a table of an earlier layout
# whose order along each edge the pins keep. register_file_clear_of_checkpoints lets the register
# file band rise past the checkpoint SRAMs' halo only east of them, and lanes_clear_of_west_column
# the lane band reach west only below the west column's upper SRAM. suspect_scan_region names the
# cells that a region beside the oscillation counter SRAMs takes.
foreach {name value} {checkpoint_orients {MY MY} channel_srams_below_pins 0 pin_order_table {}
                      register_file_clear_of_checkpoints 0 lanes_clear_of_west_column 0 suspect_scan_region {}
                      suspect_scan_areas {codeword_opening row_gap}} {
    if {![info exists $name]} {
        set $name $value
    }
}

# Find macros by kind
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
foreach {kind rule} $macro_kinds {
    lassign $rule master pattern
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set macros($kind) [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
    puts "Macros $kind: [llength $macros($kind)]"
}
set ram [[lindex $macros(chan) 0] getMaster]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]
set regfile [[lindex $macros(dec) 0] getMaster]
set regfile_width [microns [$regfile getWidth]]
set regfile_height [microns [$regfile getHeight]]

# Place checkpoint SRAMs at the north-west corner
# MY turns the pins, which the kit puts on the west edge, to face east. A row is left spare at
# the top, since place_macro puts the pins on tracks and may move a macro up.
# A grade can turn the second one R0, so that both face the channel between them.
set ckpt_bottom [expr {$core_top - $ram_height - $row_height}]
set x $core_left
foreach inst $macros(ckpt) orient $checkpoint_orients {
    place_macro -macro_name [$inst getName] -location [list $x $ckpt_bottom] -orientation $orient
    set x [expr {$x + $ram_width + $macro_channel}]
}
set ckpt_right [expr {$x - $macro_channel}]

# Place channel SRAMs on the west edge, around the codeword pins
# A grade can stack both below the pins, which then face the west end of the lane band.
set chan_low_top [expr {$core_bottom + $ram_height}]
set chan_high_bottom [expr {$ckpt_bottom - 2 * $macro_halo - $ram_height}]
if {$channel_srams_below_pins} {
    set chan_high_bottom [expr {$chan_low_top + 2 * $macro_halo}]
}
place_macro -macro_name [[lindex $macros(chan) 0] getName] -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [[lindex $macros(chan) 1] getName] -location [list $core_left $chan_high_bottom] -orientation MY
set west_column_right [expr {$core_left + $ram_width}]
set codeword_low [expr {$chan_low_top + $macro_halo}]
set codeword_high [expr {$chan_high_bottom - $macro_halo}]
set west_upper_bottom $chan_high_bottom
if {$channel_srams_below_pins} {
    set codeword_low [expr {$chan_high_bottom + $ram_height + $macro_halo}]
    set codeword_high [expr {$ckpt_bottom - $macro_halo}]
    set west_upper_bottom $ckpt_bottom
}

# Place working decision and oscillation SRAMs along the south edge
# Pairs stand mirrored (MY, then R0) so that their pins face a shared channel opening north. The
# row starts beside the channel SRAMs and ends where a row centred on the datapath would, and the
# width left over opens a gap after the oscillation SRAMs. With that width split between the two
# ends, the suspect scan and the write rotators filled the west end, and their wires to the lanes
# crossed the first SRAM and the west end of the lanes.
set south_macros [lmap item $south_order { lindex $macros([lindex $item 0]) [lindex $item 1] }]
set row_width [expr {6 * $regfile_width + 3 * $macro_channel}]
set datapath_left [expr {$west_column_right + $macro_channel}]
set x [expr {$site_width * round(($west_column_right + $macro_halo) / $site_width)}]
set south_gap [expr {($core_right + $datapath_left + $row_width) / 2 - $x - $row_width}]

# Each SRAM of the row moves by less than half a track, so that an M5 track passes just outside its
# pins on the channel side. Over the pins, that track drew vias whose M4 ends came too close to the
# SRAM's own supply stripes, and routing could not clear them.
set track_xs [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer_vertical]] getGridX]
proc pin_access_shift {pin_edge outward} {
    global track_xs pin_access_gap
    set target [dbu [expr {$pin_edge + $outward * $pin_access_gap}]]
    set best [lindex $track_xs 0]
    foreach track $track_xs {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    microns [expr {$best - $target}]
}
set channels {}
set pair 0
foreach {left right} $south_macros {
    if {$pair == $south_gap_after} {
        set gap_left $x
        set x [expr {$x + $south_gap}]
        set gap_right $x
    }
    incr pair
    set x [expr {$x + [pin_access_shift [expr {$x + $regfile_width}] 1]}]
    place_macro -macro_name [$left getName] -location [list $x $core_bottom] -orientation MY
    set channel_left [expr {$x + $regfile_width}]
    set x [expr {$channel_left + $macro_channel}]
    set x [expr {$x + [pin_access_shift $x -1]}]
    lappend channels [list $channel_left $x]
    place_macro -macro_name [$right getName] -location [list $x $core_bottom] -orientation R0
    set x [expr {$x + $regfile_width}]
}
set south_right $x
foreach kind [array names macros] {
    foreach inst $macros($kind) {
        $inst setPlacementStatus FIRM
    }
}

# Pin sides
# The south pins share the gap in the SRAM row and the stretch east of the row. The gap takes the
# clock, reset, test controls and the first half of the scan chains, and the east stretch the
# second half.
set side_names {west left east right north top south bottom}
set pin_ranges [dict create \
    west [list $codeword_low $codeword_high] \
    east [list $core_bottom $core_top] \
    north [list [expr {$ckpt_right + $macro_halo}] $core_right] \
    south [list [expr {$gap_left + $macro_halo}] [expr {$gap_right - $macro_halo}]] \
    south_east [list [expr {$south_right + $macro_halo}] $core_right]]
set pin_groups {}
foreach {side patterns} $pin_sides {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set group $side
                if {$side eq "south" && [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind chain] &&
                    $chain >= $scan_chain_count / 2} {
                    set group south_east
                }
                dict lappend pin_groups $group $name
                break
            }
        }
    }
}
if {$pin_table eq "" && $pin_order_table ne ""} {
    # Keep each edge's pin order from an earlier layout's table
    # Each group's pins are spread evenly, in the table's order along the edge and each on a track
    # of its layer, over the stretch that they held in the table where it lies in the group's range
    # and still gives them three tracks each, else over the whole range.
    set order {}
    set file [open $pin_order_table]
    while {[gets $file line] >= 0} {
        if {$line ne "" && [string index $line 0] ne "#"} {
            lassign $line name layer x y
            dict set order $name [list $layer $x $y]
        }
    }
    close $file
    set die_box [$block getDieArea]
    set die_right [microns [$die_box xMax]]
    set die_top [microns [$die_box yMax]]
    set tech [[ord::get_db] getTech]
    set placed_pins 0
    dict for {group names} $pin_groups {
        lassign [dict get $pin_ranges $group] low high
        set side [lindex [split $group _] 0]
        set vertical_edge [expr {$side in {west east}}]
        set ranked {}
        foreach name $names {
            if {![dict exists $order $name]} {
                error "$pin_order_table has no pin $name"
            }
            lassign [dict get $order $name] layer x y
            lappend ranked [list $name $layer [expr {$vertical_edge ? $y : $x}]]
        }
        set ranked [lsort -real -index 2 $ranked]
        set layer [lindex $ranked 0 1]
        set track_grid [$block findTrackGrid [$tech findLayer $layer]]
        set all_tracks [expr {$vertical_edge ? [$track_grid getGridY] : [$track_grid getGridX]}]
        set count [llength $ranked]
        set old_low [expr {max($low, [lindex $ranked 0 2])}]
        set old_high [expr {min($high, [lindex $ranked end 2])}]
        set held 0
        foreach track $all_tracks {
            if {[microns $track] >= $old_low && [microns $track] <= $old_high} {
                incr held
            }
        }
        if {$held > 3 * ($count - 1)} {
            set low $old_low
            set high $old_high
        }
        set tracks {}
        foreach track $all_tracks {
            if {[microns $track] >= $low && [microns $track] <= $high} {
                lappend tracks $track
            }
        }
        set step [expr {double([llength $tracks] - 1) / max(1, $count - 1)}]
        if {$step < 3} {
            error [format "pins %s: %d pins on %d tracks from %.2f to %.2f" $group $count [llength $tracks] $low $high]
        }
        set index 0
        foreach item $ranked {
            lassign $item name layer
            set track [microns [lindex $tracks [expr {int(round($index * $step))}]]]
            set size [expr {$vertical_edge ? {0.084 0.024} : {0.024 0.084}}]
            set location [dict get [list west [list 0.042 $track] east [list [expr {$die_right - 0.042}] $track] \
                                         north [list $track [expr {$die_top - 0.042}]] south [list $track 0.042]] $side]
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size
            foreach bpin [[$block findBTerm $name] getBPins] {
                $bpin setPlacementStatus PLACED
            }
            incr index
            incr placed_pins
        }
        puts [format "Pins %s: %d from %.2f to %.2f in the order of %s" $group $count $low $high $pin_order_table]
    }
    if {$placed_pins != [llength [dict keys $order]]} {
        error "placed $placed_pins pins of the [llength [dict keys $order]] in $pin_order_table"
    }
} elseif {$pin_table eq ""} {
    dict for {group names} $pin_groups {
        lassign [dict get $pin_ranges $group] low high
        set edge [dict get $side_names [lindex [split $group _] 0]]
        puts [format "Pins %s: %d from %.2f to %.2f" $group [llength $names] $low $high]
        set_io_pin_constraint -pin_names $names -region $edge:$low-$high
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.144
} else {
    # Place each pin where the table puts it
    # place_pin fixes a pin, and the pins of an earlier layout are only placed.
    set file [open $pin_table]
    set placed_pins 0
    while {[gets $file line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        foreach bpin [[$block findBTerm $name] getBPins] {
            $bpin setPlacementStatus PLACED
        }
        incr placed_pins
    }
    close $file
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL"} {
            incr signal_pins
        }
    }
    if {$placed_pins != $signal_pins} {
        error "$pin_table places $placed_pins pins of $signal_pins"
    }
    puts "Pins from $pin_table: $placed_pins"
}

# Regions for the flip lanes and the syndrome register file
# Each band spans the datapath and takes its height from its own cells' area at the region
# density, counted with the scan flops that replace the plain ones. The register file's band lies
# on top of the lanes' band.
# The top-level gates that a region's cells alone drive, mostly inverters on the flops' QN and the
# lanes' adders, are placed outside the band when they are not in the region, and each of their
# nets then crosses the band's edge.
proc region_members {pattern} {
    global region_glue
    set members [instances_matching $pattern]
    if {!$region_glue} {
        return $members
    }
    set inside {}
    foreach inst $members {
        dict set inside $inst 1
    }
    set glue {}
    foreach inst [[top_block] getInsts] {
        if {[dict exists $inside $inst] || [regexp {[./]} [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set inputs 0
        set driven 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr inputs
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![dict exists $inside $driver]} {
                set driven 0
                break
            }
        }
        if {$driven && $inputs} {
            lappend glue $inst
        }
    }
    puts "Region cells of $pattern: [llength $members], and [llength $glue] top-level gates that they drive"
    concat $members $glue
}
proc region_cells_area {pattern} {
    global plain_flop scan_flop_area_gain
    set area 0.0
    foreach inst [region_members $pattern] {
        set area [expr {$area + [instance_area $inst]}]
        if {[regexp "^$plain_flop\$" [[$inst getMaster] getName]]} {
            set area [expr {$area + $scan_flop_area_gain}]
        }
    }
    return $area
}
proc make_region {name pattern boxes} {
    set block [top_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box left bottom right top
        odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [region_members $pattern] {
        $group addInst $inst
        incr count
    }
    foreach box $boxes {
        puts [format "Region %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $name $count {*}$box]
    }
}
set region_left $datapath_left
set region_right [expr {$core_right - $macro_channel}]
set region_width [expr {$region_right - $region_left}]

set lanes_bottom [expr {$core_bottom + $regfile_height + $lanes_gap}]
set lanes_density [expr {$lanes_density eq "" ? $region_density : $lanes_density}]
set lanes_left [expr {$lanes_reach_west ? $west_column_right + $macro_halo : $region_left}]
set lanes_height [expr {[region_cells_area $region_lanes] / $lanes_density / ($region_right - $lanes_left)}]
set lanes_top [expr {$row_height * round(($lanes_bottom + $lanes_height) / $row_height)}]
set lanes_boxes [list [list $lanes_left $lanes_bottom $region_right $lanes_top]]

# A lane band that reaches west must stay below the west column's upper SRAM.
# A grade can let the band reach west only below that SRAM's halo. The band then rises by the
# area of the corner that it leaves.
set west_clearance_bottom [expr {$row_height * floor(($west_upper_bottom - $macro_halo) / $row_height)}]
if {$lanes_reach_west && $lanes_top > $west_upper_bottom && $lanes_clear_of_west_column} {
    set corner_area [expr {($region_left - $lanes_left) * ($lanes_top - $west_clearance_bottom)}]
    set lanes_top [expr {$row_height * round(($lanes_top + $corner_area / ($region_right - $region_left)) / $row_height)}]
    set lanes_boxes [list [list $lanes_left $lanes_bottom $region_right $west_clearance_bottom] \
                         [list $region_left $west_clearance_bottom $region_right $lanes_top]]
} elseif {$lanes_reach_west && $lanes_top > $west_upper_bottom} {
    error [format "lane band top %.2f um rises beside the west column's upper SRAM at %.2f um" $lanes_top $west_upper_bottom]
}
set register_file_area [expr {[region_cells_area $region_register_file] / $region_density}]
set register_file_top [expr {$row_height * round(($lanes_top + $register_file_area / $region_width) / $row_height)}]
set register_file_boxes [list [list $region_left $lanes_top $region_right $register_file_top]]

# Keep the register file band clear of the checkpoint SRAMs where a grade asks
# The band then takes the full width up to the SRAMs' halo and only the width east of them above.
set ckpt_clearance_bottom [expr {$row_height * floor(($ckpt_bottom - $macro_halo) / $row_height)}]
if {$register_file_clear_of_checkpoints && $register_file_top > $ckpt_clearance_bottom} {
    set upper_left [expr {$ckpt_right + $macro_halo}]
    set upper_area [expr {$register_file_area - $region_width * ($ckpt_clearance_bottom - $lanes_top)}]
    set register_file_top [expr {$row_height * round(($ckpt_clearance_bottom + $upper_area / ($region_right - $upper_left)) / $row_height)}]
    set register_file_boxes [list [list $region_left $lanes_top $region_right $ckpt_clearance_bottom] \
                                 [list $upper_left $ckpt_clearance_bottom $region_right $register_file_top]]
}
make_region lanes $region_lanes $lanes_boxes
make_region register_file $region_register_file $register_file_boxes

# Keep the suspect scan beside the oscillation counter SRAMs where a grade asks
# The scan reads all four counter SRAMs during a restore. Left free in a smaller core, a third of
# it spread over the SRAM row below the lanes, and its wires overflowed M6, the only horizontal
# layer over the SRAMs. Its region takes the codeword pin opening of the west column and the gap
# in the SRAM row, where it stood in the larger outline.
# suspect_scan_areas names the areas that the region takes, of the two.
if {$suspect_scan_region ne ""} {
    set areas [dict create \
        codeword_opening [list $core_left $codeword_low $west_column_right $codeword_high] \
        row_gap [list [expr {$gap_left + $macro_halo}] $core_bottom [expr {$gap_right - $macro_halo}] [expr {$core_bottom + $regfile_height}]]]
    make_region suspect_scan $suspect_scan_region [lmap area $suspect_scan_areas { dict get $areas $area }]
}

# Keep logic out of the SRAM channels
# Each channel carries the pins of two SRAMs, which leave it through its mouth. Global placement
# once spread the suspect scan into the channels, and its wires filled the mouths. A soft blockage
# keeps global placement out and leaves the rows to the tie cells of the write masks and to buffers.
foreach channel $channels {
    lassign $channel channel_left channel_right
    create_blockage -region [list $channel_left $core_bottom $channel_right [expr {$core_bottom + $regfile_height}]] -soft
}

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $tap_halo -halo_width_y $tap_halo

# Power grid
source flow/power_grid.tcl

# Save
set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area
save_stage 2_1_floorplan
