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
set ckpt_bottom [expr {$core_top - $ram_height - $row_height}]
set x $core_left
foreach inst $macros(ckpt) {
    place_macro -macro_name [$inst getName] -location [list $x $ckpt_bottom] -orientation MY
    set x [expr {$x + $ram_width + $macro_channel}]
}
set ckpt_right [expr {$x - $macro_channel}]

# Place channel SRAMs on the west edge, around the codeword pins
set chan_low_top [expr {$core_bottom + $ram_height}]
set chan_high_bottom [expr {$ckpt_bottom - 2 * $macro_halo - $ram_height}]
place_macro -macro_name [[lindex $macros(chan) 0] getName] -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [[lindex $macros(chan) 1] getName] -location [list $core_left $chan_high_bottom] -orientation MY
set west_column_right [expr {$core_left + $ram_width}]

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
    west [list [expr {$chan_low_top + $macro_halo}] [expr {$chan_high_bottom - $macro_halo}]] \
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
if {$pin_table eq ""} {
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
proc make_region {name pattern left bottom right top} {
    set block [top_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [region_members $pattern] {
        $group addInst $inst
        incr count
    }
    puts [format "Region %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $name $count $left $bottom $right $top]
}
set region_left $datapath_left
set region_right [expr {$core_right - $macro_channel}]
set region_width [expr {$region_right - $region_left}]

set lanes_bottom [expr {$core_bottom + $regfile_height + $lanes_gap}]
set lanes_density [expr {$lanes_density eq "" ? $region_density : $lanes_density}]
set lanes_left [expr {$lanes_reach_west ? $west_column_right + $macro_halo : $region_left}]
set lanes_height [expr {[region_cells_area $region_lanes] / $lanes_density / ($region_right - $lanes_left)}]
set lanes_top [expr {$row_height * round(($lanes_bottom + $lanes_height) / $row_height)}]
# A lane band that reaches west must stay below the upper channel SRAM, whose pins face its west end.
if {$lanes_reach_west && $lanes_top > $chan_high_bottom} {
    error [format "lane band top %.2f um rises beside the upper channel SRAM at %.2f um" $lanes_top $chan_high_bottom]
}
set register_file_height [expr {[region_cells_area $region_register_file] / $region_density / $region_width}]
set register_file_top [expr {$row_height * round(($lanes_top + $register_file_height) / $row_height)}]
make_region lanes $region_lanes $lanes_left $lanes_bottom $region_right $lanes_top
make_region register_file $region_register_file $region_left $lanes_top $region_right $register_file_top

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
