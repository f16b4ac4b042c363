# Area and routing demand report

# Read the request
foreach variable {FLOW_BUILD AREA_STAGE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "area report: $variable is not set"
    }
}
source flow/common.tcl
if {[info exists ::env(AREA_THREADS)]} {
    set_thread_count $::env(AREA_THREADS)
}
set stage $::env(AREA_STAGE)
set sections {cells space routes}
if {[info exists ::env(AREA_SECTIONS)]} {
    set sections $::env(AREA_SECTIONS)
}
foreach section $sections {
    if {$section ni {cells space routes}} {
        error "area report: unknown section $section, not cells, space or routes"
    }
}
set region_names {lanes register_file}
if {[info exists ::env(AREA_REGIONS)]} {
    set region_names $::env(AREA_REGIONS)
}
set database $build/$stage.odb
if {![file exists $database]} {
    error "area report: no stage database $database"
}

# Open the stage
# The libraries are read first, so that the masters know which of them are sequential.
read_libraries
read_db $database
set block [top_block]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set halo [dbu $macro_halo]
puts "Area report of $database, sections: [join $sections {, }]"
puts ""

# Box arithmetic, in database units
proc box_coords {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc box_of {object} {
    box_coords [$object getBBox]
}
proc value_or {table key default} {
    expr {[dict exists $table $key] ? [dict get $table $key] : $default}
}
proc grow {box by} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}
proc clip {box limit} {
    lassign $box x0 y0 x1 y1
    lassign $limit l0 m0 l1 m1
    set x0 [expr {max($x0, $l0)}]
    set y0 [expr {max($y0, $m0)}]
    set x1 [expr {min($x1, $l1)}]
    set y1 [expr {min($y1, $m1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    list $x0 $y0 $x1 $y1
}
proc square_microns {area} {
    expr {$area / double([[top_block] getDbUnitsPerMicron]) ** 2}
}
proc box_area {box} {
    if {![llength $box]} {
        return 0.0
    }
    lassign $box x0 y0 x1 y1
    expr {double($x1 - $x0) * ($y1 - $y0)}
}

# Area of a union of boxes within a window, by slabs between their x edges
proc union_area {boxes window} {
    set clipped {}
    foreach box $boxes {
        set box [clip $box $window]
        if {[llength $box]} {
            lappend clipped $box
        }
    }
    set xs {}
    foreach box $clipped {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -integer -unique $xs]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach box $clipped {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $right <= $x1} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0
        set top ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$top eq "" || $low > $top} {
                incr covered [expr {$high - $low}]
                set top $high
            } elseif {$high > $top} {
                incr covered [expr {$high - $top}]
                set top $high
            }
        }
        set area [expr {$area + double($right - $left) * $covered}]
    }
    return $area
}

# Find the macros by kind
set macros {}
foreach {kind rule} $macro_kinds {
    lassign $rule master_name pattern
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
            lappend macros [list $kind$index $kind $inst]
            incr found
        }
    }
    if {!$found} {
        error "area report: no $kind macros ($master_name) in $stage"
    }
}
set macros [lsort -dictionary -index 0 $macros]
set macro_insts [lmap item $macros { lindex $item 2 }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $macro_insts} {
        error "area report: macro [$inst getName] matches no kind of macro_kinds"
    }
}
set halo_boxes [lmap inst $macro_insts { grow [box_of $inst] $halo }]

# Find the regions
set regions {}
foreach name $region_names {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        error "area report: no region $name in $stage, which has: [lmap item [$block getRegions] { $item getName }]"
    }
    set group [$block findGroup $name]
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    if {![llength $boxes]} {
        error "area report: region $name has no boundary"
    }
    lappend regions [list $name $boxes [expr {$group eq "NULL" ? 0 : [llength [$group getInsts]]}]]
}
set region_boxes [concat {*}[lmap item $regions { lindex $item 1 }]]

# Sort cells by kind
# Names come first, since the flow names the cells that it adds; masters sort the rest.
set port_buffers [expr {[info exists buffered_constant_ports] ? $buffered_constant_ports : {}}]
proc cell_kind {inst} {
    global port_buffers
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $master_name]} {
        return tap
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $master_name]} {
        return filler
    }
    if {[regexp {^spare_} $name]} {
        return spare
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        return hold
    }
    if {[regexp {^(rebuffer|load_slew|split|wire)[0-9]+$} $name]} {
        return repair
    }
    if {[regexp {^remap[0-9]+$} $name]} {
        return remap
    }
    if {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^scan_(enable|out)_.*buffer} $name]} {
        return port
    }
    foreach port $port_buffers {
        if {[string match ${port}_buffer* $name]} {
            return port
        }
    }
    if {[regexp {^(clkbuf|clkload)_} $name] || [regexp {_clock_buffer$} $name]} {
        return clock
    }
    if {[string match ICG* $master_name]} {
        return gate
    }
    if {[string match TIE* $master_name]} {
        return tie
    }
    # Synthesis names its own cells _N_ at the top or by their place in the hierarchy
    if {![regexp {^_[0-9]+_$|[./$]|\\\[} $name]} {
        return other
    }
    if {[$master isSequential]} {
        return flop
    }
    return logic
}
set kinds {flop scan logic remap hold repair port clock gate spare tie tap filler other}
set kind_titles {
    flop "storage flip-flops, at a plain flop's area"
    scan "scan flip-flops' extra area"
    logic "logic of synthesis"
    remap "logic rebuilt by timing repair"
    hold "hold buffers"
    repair "timing-repair buffers and inverters"
    port "port, scan-enable and scan-out buffers"
    clock "clock tree buffers"
    gate "clock gates"
    spare "spare cells and their tie cells"
    tie "other tie cells"
    tap "taps"
    filler "fillers"
    other "cells of no known kind"
}

# Plain twin of each scan flop
set plain_of {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp "^$plain_flop\$" [$master getName]]} {
            dict set plain_of [regsub "^$plain_flop\$" [$master getName] $scan_flop] $master
        }
    }
}

# Collect standard cells
# Each cell is kept by its box and kind for the density counts below.
set cells {}
set area_of {}
set count_of {}
set others {}
set flops_without_twin 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set kind [cell_kind $inst]
    set name [$inst getName]
    if {[regexp {^(u_[A-Za-z0-9_]+|gen_[A-Za-z0-9_]+)} $name -> unit]} {
        regsub {[0-9]+$} $unit "" unit
    } else {
        set unit top
    }
    set area [instance_area $inst]
    if {$kind eq "flop" && [dict exists $plain_of [$master getName]]} {
        set plain [dict get $plain_of [$master getName]]
        set storage [expr {[microns [$plain getWidth]] * [microns [$plain getHeight]]}]
        dict incr count_of "$unit scan"
        dict set area_of "$unit scan" [expr {[value_or $area_of "$unit scan" 0.0] + $area - $storage}]
        set area $storage
    } elseif {$kind eq "flop" && ![regexp "^$plain_flop\$" [$master getName]]} {
        incr flops_without_twin
    }
    if {$kind eq "other" && [llength $others] < 5} {
        lappend others $name
    }
    dict incr count_of "$unit $kind"
    dict set area_of "$unit $kind" [expr {[value_or $area_of "$unit $kind" 0.0] + $area}]
    if {$kind ni {tap filler}} {
        lappend cells [concat [box_of $inst] [expr {[$master getWidth] * double([$master getHeight])}]]
    }
}
set units [lsort -unique [lmap key [dict keys $area_of] { lindex $key 0 }]]

# Report cell area by unit and kind
if {"cells" in $sections} {
    puts "Table cell_area: Standard-cell area at $stage by unit and kind, um2"
    puts "Note: a scan flop counts under flop at the area of the DFFHQN of its drive and under scan with the rest;"
    puts "Note: $flops_without_twin flops have no plain twin and count whole under flop; macros are not counted."
    puts [format "%-16s %s %10s" unit [join [lmap kind $kinds { format %9s $kind }] " "] total]
    set column_totals {}
    foreach unit [concat $units total] {
        set row {}
        set sum 0.0
        foreach kind $kinds {
            if {$unit eq "total"} {
                set value [value_or $column_totals $kind 0.0]
            } else {
                set value [value_or $area_of "$unit $kind" 0.0]
                dict set column_totals $kind [expr {[value_or $column_totals $kind 0.0] + $value}]
            }
            set sum [expr {$sum + $value}]
            lappend row [format %9.1f $value]
        }
        puts [format "%-16s %s %10.1f" $unit [join $row " "] $sum]
    }
    puts ""

    puts "Table cell_kinds: Standard cells at $stage by kind"
    puts "Note: cells of scan count the scan flops, whose storage share is in the cells of flop as well."
    puts [format "%-7s %8s %10s  %s" kind cells "area" description]
    foreach kind $kinds {
        set count 0
        set area 0.0
        foreach unit $units {
            incr count [value_or $count_of "$unit $kind" 0]
            set area [expr {$area + [value_or $area_of "$unit $kind" 0.0]}]
        }
        puts [format "%-7s %8d %10.1f  %s" $kind $count $area [dict get $kind_titles $kind]]
    }
    puts ""
    if {[llength $others]} {
        puts "Cells of no known kind, for example: [join $others {, }]"
        puts ""
    }
}

# Cell area within a window, counted by overlap, less the parts inside some boxes
proc cell_area_in {window {excluded {}}} {
    global cells
    lassign $window w0 v0 w1 v1
    set area 0.0
    foreach cell $cells {
        lassign $cell x0 y0 x1 y1
        if {$x1 <= $w0 || $x0 >= $w1 || $y1 <= $v0 || $y0 >= $v1} {
            continue
        }
        set area [expr {$area + double(min($x1, $w1) - max($x0, $w0)) * (min($y1, $v1) - max($y0, $v0))}]
    }
    foreach box $excluded {
        set inner [clip $box $window]
        if {[llength $inner]} {
            set area [expr {$area - [cell_area_in $inner]}]
        }
    }
    return $area
}

# Free area and cell density of a window
# Free area is the window less the macros with their halos and less any excluded boxes.
proc window_density {window {excluded {}}} {
    global halo_boxes
    set free [expr {[box_area $window] - [union_area [concat $halo_boxes $excluded] $window]}]
    set area [cell_area_in $window $excluded]
    list [square_microns [box_area $window]] [square_microns $free] [square_microns $area] \
        [expr {$free > 0 ? $area / $free : 0.0}]
}

# Find the spaces between macros
# Macros with the same bottom edge form a row, and with the same west edge a column. A space
# between neighbours that is wider than two halos is kept, as a channel where a soft blockage
# covers it.
set soft_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft_blockages [box_of $blockage]
    }
}
proc neighbour_spaces {axis} {
    global macros
    set lines {}
    foreach item $macros {
        lassign [box_of [lindex $item 2]] x0 y0 x1 y1
        dict lappend lines [expr {$axis eq "row" ? $y0 : $x0}] [list [lindex $item 0] $x0 $y0 $x1 $y1]
    }
    set spaces {}
    dict for {edge members} $lines {
        set members [lsort -integer -index [expr {$axis eq "row" ? 1 : 2}] $members]
        foreach low [lrange $members 0 end-1] high [lrange $members 1 end] {
            lassign $low low_name a0 b0 a1 b1
            lassign $high high_name c0 d0 c1 d1
            if {$axis eq "row"} {
                lappend spaces [list $low_name-$high_name $a1 [expr {max($b0, $d0)}] $c0 [expr {min($b1, $d1)}] $edge]
            } else {
                lappend spaces [list $low_name-$high_name [expr {max($a0, $c0)}] $b1 [expr {min($a1, $c1)}] $d0 $edge]
            }
        }
    }
    return $spaces
}
set strips {}
foreach axis {row column} {
    foreach space [neighbour_spaces $axis] {
        lassign $space name x0 y0 x1 y1 edge
        set width [expr {$axis eq "row" ? $x1 - $x0 : $y1 - $y0}]
        if {$width <= 2 * $halo || $x1 <= $x0 || $y1 <= $y0} {
            continue
        }
        set box [list $x0 $y0 $x1 $y1]
        set kind "$axis-strip"
        foreach blockage $soft_blockages {
            if {[box_area [clip $blockage $box]] > 0.5 * [box_area $box]} {
                set kind channel
            }
        }
        if {$kind ne "channel" && $axis eq "row" && $edge == [lindex $core_box 1]} {
            set kind row-gap
        }
        lappend strips [list $name $kind $box]
    }
}
foreach blockage $soft_blockages {
    set matched 0
    foreach strip $strips {
        if {[box_area [clip $blockage [lindex $strip 2]]] > 0} {
            set matched 1
        }
    }
    if {!$matched} {
        lappend strips [list blockage[llength $strips] blockage $blockage]
    }
}

# Find the strip between the west column and the datapath
# The west column holds the macros on the core's west edge, and the datapath begins where the
# last band of the regions does. The strip takes the longest stretch between the halos of other
# macros, and the bands inside it are left out of its free area.
set west_right ""
foreach inst $macro_insts {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 == [lindex $core_box 0] && ($west_right eq "" || $x1 > $west_right)} {
        set west_right $x1
    }
}
set datapath_left [tcl::mathfunc::max {*}[lmap box $region_boxes { lindex $box 0 }]]
if {$west_right ne "" && $datapath_left > $west_right + $halo} {
    set covered {}
    foreach box $halo_boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 > $west_right + $halo && $x0 < $datapath_left} {
            lappend covered [list $y0 $y1]
        }
    }
    set best {}
    set low [lindex $core_box 1]
    foreach span [concat [lsort -integer -index 0 $covered] [list [list [lindex $core_box 3] [lindex $core_box 3]]]] {
        lassign $span y0 y1
        if {$y0 > $low && (![llength $best] || $y0 - $low > [lindex $best 1] - [lindex $best 0])} {
            set best [list $low $y0]
        }
        set low [expr {max($low, $y1)}]
    }
    if {[llength $best]} {
        lappend strips [list west-datapath west-strip [list $west_right [lindex $best 0] $datapath_left [lindex $best 1]]]
    }
}

# Size the density bins and the routing strips at sixteen rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin [expr {16 * $row_height}]

# Report macros and the spaces kept clear
if {"space" in $sections} {
    puts "Table macros: Macros at $stage with their halos of $macro_halo um"
    puts "Note: the halo is the settings' macro_halo; with-halo area is clipped to the core."
    puts [format "%-8s %-20s %-6s %9s %9s %9s %9s %9s %10s" macro master orient x0 y0 x1 y1 "area" "with_halo"]
    set total 0.0
    set total_halo 0.0
    foreach item $macros {
        lassign $item label kind inst
        set box [box_of $inst]
        set area [square_microns [box_area $box]]
        set with_halo [square_microns [box_area [clip [grow $box $halo] $core_box]]]
        set total [expr {$total + $area}]
        set total_halo [expr {$total_halo + $with_halo}]
        puts [format "%-8s %-20s %-6s %9.3f %9.3f %9.3f %9.3f %9.1f %10.1f" $label [[$inst getMaster] getName] \
                  [$inst getOrient] {*}[lmap value $box { microns $value }] $area $with_halo]
    }
    puts [format "%-8s %-20s %-6s %9s %9s %9s %9s %9.1f %10.1f" total - - - - - - $total $total_halo]
    puts ""

    puts "Table strips: Channels and strips kept clear of cells at $stage"
    puts "Note: free is the strip less macros with halos and less the region bands; cells are standard cells"
    puts "Note: other than taps and fillers, counted by overlap; density is cells over free."
    puts [format "%-20s %-13s %9s %9s %9s %9s %9s %9s %9s %8s" strip kind x0 y0 x1 y1 "area" free cells density]
    foreach strip $strips {
        lassign $strip name kind box
        lassign [window_density $box $region_boxes] area free cell_area density
        puts [format "%-20s %-13s %9.3f %9.3f %9.3f %9.3f %9.1f %9.1f %9.1f %7.1f%%" $name $kind \
                  {*}[lmap value $box { microns $value }] $area $free $cell_area [expr {100 * $density}]]
    }
    puts ""

    puts "Table density: Cell density at $stage in the region bands and the rest of the core"
    puts "Note: free is the window less macros with halos; the rest of the core also leaves out the bands."
    puts [format "%-16s %10s %10s %10s %8s %6s" window "area" free cells density members]
    foreach item $regions {
        lassign $item name boxes members
        set sums {0.0 0.0 0.0}
        foreach box $boxes {
            lassign [window_density $box] area free cell_area
            set sums [lmap sum $sums value [list $area $free $cell_area] { expr {$sum + $value} }]
        }
        lassign $sums area free cell_area
        puts [format "%-16s %10.1f %10.1f %10.1f %7.1f%% %6d" $name $area $free $cell_area \
                  [expr {100 * $cell_area / $free}] $members]
    }
    lassign [window_density $core_box $region_boxes] area free cell_area density
    puts [format "%-16s %10.1f %10.1f %10.1f %7.1f%% %6s" rest_of_core $area $free $cell_area [expr {100 * $density}] -]
    lassign [window_density $core_box] area free cell_area density
    puts [format "%-16s %10.1f %10.1f %10.1f %7.1f%% %6s" core $area $free $cell_area [expr {100 * $density}] -]
    puts ""

    # Lay a density grid over the core
    # A bin that macros and halos cover by three quarters or more is drawn M, and the others by
    # their density in tenths.
    set low_density 0.20
    lassign $core_box core_x0 core_y0 core_x1 core_y1
    set columns [expr {int(ceil(double($core_x1 - $core_x0) / $bin))}]
    set lines [expr {int(ceil(double($core_y1 - $core_y0) / $bin))}]
    array set bin_cells {}
    foreach cell $cells {
        lassign $cell x0 y0 x1 y1
        set first_column [expr {max(0, ($x0 - $core_x0) / $bin)}]
        set last_column [expr {min($columns - 1, ($x1 - 1 - $core_x0) / $bin)}]
        set first_line [expr {max(0, ($y0 - $core_y0) / $bin)}]
        set last_line [expr {min($lines - 1, ($y1 - 1 - $core_y0) / $bin)}]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set b0 [expr {$core_x0 + $column * $bin}]
            for {set line $first_line} {$line <= $last_line} {incr line} {
                set c0 [expr {$core_y0 + $line * $bin}]
                set overlap [expr {double(min($x1, $b0 + $bin) - max($x0, $b0)) * (min($y1, $c0 + $bin) - max($y0, $c0))}]
                set bin_cells($column,$line) [expr {[info exists bin_cells($column,$line)] ? $bin_cells($column,$line) + $overlap : $overlap}]
            }
        }
    }
    array set bin_density {}
    array set bin_free {}
    set map {}
    for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
        set text ""
        for {set column 0} {$column < $columns} {incr column} {
            set box [clip [list [expr {$core_x0 + $column * $bin}] [expr {$core_y0 + $line * $bin}] \
                               [expr {$core_x0 + ($column + 1) * $bin}] [expr {$core_y0 + ($line + 1) * $bin}]] $core_box]
            set free [expr {[box_area $box] - [union_area $halo_boxes $box]}]
            set bin_free($column,$line) $free
            if {$free < 0.25 * [box_area $box]} {
                append text M
                continue
            }
            set area [expr {[info exists bin_cells($column,$line)] ? $bin_cells($column,$line) : 0.0}]
            set bin_density($column,$line) [expr {$area / $free}]
            append text [expr {min(9, int(10 * $bin_density($column,$line)))}]
        }
        lappend map $text
    }
    puts [format "Density map at %s: %d x %d bins of %.2f um from the core's south-west corner, north up" \
              $stage $columns $lines [microns $bin]]
    puts "M: macros and halos cover three quarters or more; digits: cell density over free area in tenths"
    foreach text $map {
        puts "  $text"
    }
    puts ""

    # Group the sparse bins
    # Bins below the low density that touch side by side form one cluster, which is named by the
    # strip that holds most of it.
    array set cluster_of {}
    set clusters {}
    foreach key [lsort -dictionary [array names bin_density]] {
        if {$bin_density($key) >= $low_density || [info exists cluster_of($key)]} {
            continue
        }
        set index [llength $clusters]
        set members {}
        set queue [list $key]
        set cluster_of($key) $index
        while {[llength $queue]} {
            set queue [lassign $queue current]
            lappend members $current
            lassign [split $current ,] column line
            foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
                set next "[expr {$column + $dx}],[expr {$line + $dy}]"
                if {[info exists bin_density($next)] && $bin_density($next) < $low_density &&
                    ![info exists cluster_of($next)]} {
                    set cluster_of($next) $index
                    lappend queue $next
                }
            }
        }
        lappend clusters $members
    }
    puts "Table sparse: Clusters of bins below [expr {round(100 * $low_density)}]% cell density at $stage"
    puts "Note: area and cells are summed over the cluster's free area; strip names the strip that overlaps it most."
    puts [format "%-7s %5s %9s %9s %9s %9s %9s %9s %8s  %s" cluster bins x0 y0 x1 y1 free cells density strip]
    set index 0
    set sparse_bins 0
    set sparse_area 0.0
    foreach members $clusters {
        set free 0.0
        set area 0.0
        set bounds {}
        foreach key $members {
            lassign [split $key ,] column line
            set free [expr {$free + $bin_free($key)}]
            set area [expr {$area + $bin_density($key) * $bin_free($key)}]
            set box [clip [list [expr {$core_x0 + $column * $bin}] [expr {$core_y0 + $line * $bin}] \
                               [expr {$core_x0 + ($column + 1) * $bin}] [expr {$core_y0 + ($line + 1) * $bin}]] $core_box]
            if {![llength $bounds]} {
                set bounds $box
            } else {
                set bounds [list [expr {min([lindex $bounds 0], [lindex $box 0])}] [expr {min([lindex $bounds 1], [lindex $box 1])}] \
                                [expr {max([lindex $bounds 2], [lindex $box 2])}] [expr {max([lindex $bounds 3], [lindex $box 3])}]]
            }
        }
        set best other
        set best_overlap 0.0
        foreach strip $strips {
            set overlap 0.0
            foreach key $members {
                lassign [split $key ,] column line
                set box [list [expr {$core_x0 + $column * $bin}] [expr {$core_y0 + $line * $bin}] \
                             [expr {$core_x0 + ($column + 1) * $bin}] [expr {$core_y0 + ($line + 1) * $bin}]]
                set overlap [expr {$overlap + [box_area [clip [lindex $strip 2] $box]]}]
            }
            if {$overlap > $best_overlap} {
                set best_overlap $overlap
                set best [lindex $strip 0]
            }
        }
        incr sparse_bins [llength $members]
        set sparse_area [expr {$sparse_area + $free}]
        puts [format "%-7d %5d %9.3f %9.3f %9.3f %9.3f %9.1f %9.1f %7.1f%%  %s" $index [llength $members] \
                  {*}[lmap value $bounds { microns $value }] [square_microns $free] [square_microns $area] \
                  [expr {100 * $area / $free}] $best]
        incr index
    }
    puts ""
    puts [format "Sparse bins at %s: %d of %d open bins, %.1f um2 of free area, in %d clusters" $stage $sparse_bins \
              [array size bin_density] [square_microns $sparse_area] [llength $clusters]]
    puts ""
}

# Stop here without the routing section
if {"routes" ni $sections} {
    exit
}

# Check that the stage holds global routes
set routed_nets 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr routed_nets
    }
}
if {!$routed_nets} {
    error "area report: $stage holds no global routes"
}

# Collect routing layers
set tech [[ord::get_db] getTech]
set route_layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$layer eq "NULL" || $grid eq "NULL"} {
        error "area report: layer $name has no tracks in $stage"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks($name) [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set across($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set along($name) [$layer getSpacing]
    set direction($name) [expr {$horizontal ? "H" : "V"}]
    lappend route_layers $name
}
foreach name $route_layers {
    set reserve($name) [expr {[dict exists $groute_adjustments $name] ? [dict get $groute_adjustments $name] : 0.0}]
}

# Place a master's shape as its instance stands
proc placed_box {inst box} {
    set master [$inst getMaster]
    lassign [box_of $inst] x y
    set width [$master getWidth]
    set height [$master getHeight]
    lassign $box x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 { list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] }
        MY { list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}] }
        MX { list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}] }
        R180 { list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}] }
        default { error "area report: macro [$inst getName] stands [$inst getOrient], which the report does not turn" }
    }
}

# Collect blockages by layer
# Power straps, rails and their vias, macro obstructions and pins, and routing obstructions
# block a track over the shape's length, where the shape grown by the layer's spacing and half
# its width covers the track's centre line.
array set shapes {}
array set via_shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                lappend shapes([[$sbox getTechLayer] getName]) [box_coords $sbox]
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {![info exists via_shapes($via)]} {
                set via_shapes($via) [lmap box [$via getBoxes] {
                    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }]
            }
            lassign [$sbox getViaXY] x y
            foreach item $via_shapes($via) {
                lassign $item layer x0 y0 x1 y1
                lappend shapes($layer) [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
        }
    }
}
array set macro_cover {}
foreach inst $macro_insts {
    set master [$inst getMaster]
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL"} {
            lappend shapes([$layer getName]) [placed_box $inst [box_coords $obstruction]]
            lappend macro_cover([$master getName],[$layer getName]) [box_coords $obstruction]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    lappend shapes([$layer getName]) [placed_box $inst [box_coords $box]]
                }
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
        lappend shapes([[$box getTechLayer] getName]) [box_coords $box]
    }
}

# Report the layers that the macros block
puts "Table macro_layers: Share of each macro master that its obstructions cover, by layer"
puts [format "%-20s %s" master [join [lmap name [concat M1 $route_layers] { format %6s $name }] " "]]
foreach master_name [lsort -unique [lmap inst $macro_insts { [$inst getMaster] getName }]] {
    set master [[ord::get_db] findMaster $master_name]
    set outline [list 0 0 [$master getWidth] [$master getHeight]]
    set row {}
    foreach name [concat M1 $route_layers] {
        set boxes [expr {[info exists macro_cover($master_name,$name)] ? $macro_cover($master_name,$name) : {}}]
        lappend row [format %5.1f%% [expr {100 * [union_area $boxes $outline] / [box_area $outline]}]]
    }
    puts [format "%-20s %s" $master_name [join $row " "]]
}
puts ""

# Merge the blocked spans of each track
foreach name $route_layers {
    set list $tracks($name)
    set horizontal [expr {$direction($name) eq "H"}]
    array unset spans
    foreach box [expr {[info exists shapes($name)] ? $shapes($name) : {}}] {
        lassign $box x0 y0 x1 y1
        if {$horizontal} {
            lassign [list $y0 $y1 $x0 $x1] low high start end
        } else {
            lassign [list $x0 $x1 $y0 $y1] low high start end
        }
        set low [expr {$low - $across($name)}]
        set high [expr {$high + $across($name)}]
        set first [expr {[lsearch -sorted -integer -bisect $list $low] + 1}]
        if {[lindex $list [expr {$first - 1}]] eq $low} {
            incr first -1
        }
        set span [list [expr {$start - $along($name)}] [expr {$end + $along($name)}]]
        for {set index $first} {$index < [llength $list] && [lindex $list $index] <= $high} {incr index} {
            lappend spans($index) $span
        }
    }
    array unset blocked_spans $name,*
    foreach index [array names spans] {
        set merged {}
        foreach span [lsort -integer -index 0 $spans($index)] {
            lassign $span start end
            if {[llength $merged] && $start <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
            } else {
                lappend merged $span
            }
        }
        set blocked_spans($name,$index) $merged
    }
}

# Read the global routes
# The router writes its routes as segments between gcell centres. A segment on one layer is
# wire, and its length is shared out among the gcells that it crosses.
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
    error "area report: $stage has no gcell grid"
}
set gcell_xs [lsort -integer -unique [concat [$gcell_grid getGridX] [lindex $die_box 2]]]
set gcell_ys [lsort -integer -unique [concat [$gcell_grid getGridY] [lindex $die_box 3]]]
set channel [file tempfile segments_file area_routes.txt]
close $channel
write_global_route_segments $segments_file
set channel [open $segments_file]
array set usage {}
set wire_count 0
set via_count 0
while {[gets $channel line] >= 0} {
    if {[llength $line] != 6} {
        continue
    }
    lassign $line xa ya layer_a xb yb layer_b
    if {$layer_a ne $layer_b} {
        incr via_count
        continue
    }
    if {![info exists direction($layer_a)] || ($xa == $xb && $ya == $yb)} {
        continue
    }
    incr wire_count
    if {$ya == $yb} {
        set row [lsearch -sorted -integer -bisect $gcell_ys $ya]
        if {$xa > $xb} {
            lassign [list $xb $xa] xa xb
        }
        set first [lsearch -sorted -integer -bisect $gcell_xs $xa]
        set last [lsearch -sorted -integer -bisect $gcell_xs $xb]
        for {set column $first} {$column <= $last} {incr column} {
            set length [expr {min($xb, [lindex $gcell_xs $column+1]) - max($xa, [lindex $gcell_xs $column])}]
            if {$length > 0} {
                set key $layer_a,$column,$row
                set usage($key) [expr {[info exists usage($key)] ? $usage($key) + $length : $length}]
            }
        }
    } else {
        set column [lsearch -sorted -integer -bisect $gcell_xs $xa]
        if {$ya > $yb} {
            lassign [list $yb $ya] ya yb
        }
        set first [lsearch -sorted -integer -bisect $gcell_ys $ya]
        set last [lsearch -sorted -integer -bisect $gcell_ys $yb]
        for {set row $first} {$row <= $last} {incr row} {
            set length [expr {min($yb, [lindex $gcell_ys $row+1]) - max($ya, [lindex $gcell_ys $row])}]
            if {$length > 0} {
                set key $layer_a,$column,$row
                set usage($key) [expr {[info exists usage($key)] ? $usage($key) + $length : $length}]
            }
        }
    }
}
close $channel
file delete $segments_file
if {!$wire_count} {
    error "area report: the global routes of $stage hold no wire on [join $route_layers {, }]"
}
puts [format "Global routes of %s: %d nets, %d wire segments and %d vias between gcells of %.2f um" \
          $stage $routed_nets $wire_count $via_count [microns [expr {[lindex $gcell_xs 1] - [lindex $gcell_xs 0]}]]]
puts ""

# Supply and demand of one layer in a window, in um of track
proc window_routing {name window} {
    global tracks direction blocked_spans reserve usage gcell_xs gcell_ys
    lassign $window x0 y0 x1 y1
    if {$direction($name) eq "H"} {
        lassign [list $y0 $y1 $x0 $x1] low high start end
    } else {
        lassign [list $x0 $x1 $y0 $y1] low high start end
    }
    set list $tracks($name)
    set first [expr {[lsearch -sorted -integer -bisect $list $low] + 1}]
    if {[lindex $list [expr {$first - 1}]] eq $low} {
        incr first -1
    }
    set count 0
    set blocked 0
    for {set index $first} {$index < [llength $list] && [lindex $list $index] < $high} {incr index} {
        incr count
        if {![info exists blocked_spans($name,$index)]} {
            continue
        }
        foreach span $blocked_spans($name,$index) {
            lassign $span a b
            if {$b > $start && $a < $end} {
                incr blocked [expr {min($b, $end) - max($a, $start)}]
            }
        }
    }
    set raw [expr {double($count) * ($end - $start)}]
    set supply [expr {($raw - $blocked) * (1 - $reserve($name))}]

    # Share each gcell's wire by the part of the gcell inside the window
    set demand 0.0
    set first_column [lsearch -sorted -integer -bisect $gcell_xs $x0]
    set last_column [lsearch -sorted -integer -bisect $gcell_xs [expr {$x1 - 1}]]
    set first_row [lsearch -sorted -integer -bisect $gcell_ys $y0]
    set last_row [lsearch -sorted -integer -bisect $gcell_ys [expr {$y1 - 1}]]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set g0 [lindex $gcell_xs $column]
        set g1 [lindex $gcell_xs $column+1]
        set share_x [expr {double(min($g1, $x1) - max($g0, $x0)) / ($g1 - $g0)}]
        for {set row $first_row} {$row <= $last_row} {incr row} {
            if {![info exists usage($name,$column,$row)]} {
                continue
            }
            set h0 [lindex $gcell_ys $row]
            set h1 [lindex $gcell_ys $row+1]
            set share [expr {$share_x * (min($h1, $y1) - max($h0, $y0)) / ($h1 - $h0)}]
            set demand [expr {$demand + $share * $usage($name,$column,$row)}]
        }
    }
    list $count [microns $raw] [microns $blocked] [microns [expr {$raw - $blocked - $supply}]] [microns $supply] [microns $demand]
}

# Lay the windows
set windows {}
foreach item $regions {
    lassign $item name boxes
    set number 0
    foreach box $boxes {
        lappend windows [list [expr {[llength $boxes] > 1 ? "${name}_$number" : $name}] $box]
        incr number
    }
}
foreach item $macros {
    lappend windows [list "over_[lindex $item 0]" [box_of [lindex $item 2]]]
}
set strip_depth $bin
foreach strip $strips {
    lassign $strip name kind box
    lappend windows [list $name $box]
    if {$kind eq "channel"} {
        lassign $box x0 y0 x1 y1
        lappend windows [list "$name-mouth" [list $x0 $y1 $x1 [expr {$y1 + $strip_depth}]]]
    }
}

# Lay a window along each stretch of pins on every die edge
# A window reaches from the die edge to a bin's depth into the core, and pins more than a
# channel's width apart start a new stretch.
lassign $die_box die_x0 die_y0 die_x1 die_y1
lassign $core_box core_x0 core_y0 core_x1 core_y1
set side_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [box_of $bpin]
        lassign $box x0 y0 x1 y1
        if {$x0 == $die_x0} {
            dict lappend side_pins west [list $y0 $y1]
        } elseif {$x1 == $die_x1} {
            dict lappend side_pins east [list $y0 $y1]
        } elseif {$y1 == $die_y1} {
            dict lappend side_pins north [list $x0 $x1]
        } elseif {$y0 == $die_y0} {
            dict lappend side_pins south [list $x0 $x1]
        }
    }
}
set pin_stretches {}
foreach side {west east north south} {
    if {![dict exists $side_pins $side]} {
        continue
    }
    set stretches {}
    foreach span [lsort -integer -index 0 [dict get $side_pins $side]] {
        lassign $span low high
        if {[llength $stretches] && $low - [lindex $stretches end 1] <= [dbu $macro_channel]} {
            lset stretches end 1 [expr {max([lindex $stretches end 1], $high)}]
            lset stretches end 2 [expr {[lindex $stretches end 2] + 1}]
        } else {
            lappend stretches [list $low $high 1]
        }
    }
    set number 0
    foreach stretch $stretches {
        lassign $stretch low high count
        set name [expr {[llength $stretches] > 1 ? "${side}_pins_$number" : "${side}_pins"}]
        switch $side {
            west { set box [list $die_x0 $low [expr {$core_x0 + $strip_depth}] $high] }
            east { set box [list [expr {$core_x1 - $strip_depth}] $low $die_x1 $high] }
            north { set box [list $low [expr {$core_y1 - $strip_depth}] $high $die_y1] }
            south { set box [list $low $die_y0 $high [expr {$core_y0 + $strip_depth}]] }
        }
        lappend windows [list $name $box]
        lappend pin_stretches [list $name $count]
        incr number
    }
}
if {![llength $pin_stretches]} {
    error "area report: no pins on the die edges of $stage"
}

# Report supply and demand
puts "Table routing: Global-route supply and demand at $stage by window and layer, um of track"
puts "Note: supply is the window's tracks times their length, less blocked, less the router's reserve (groute_adjustments)"
puts "Note: taken off what is left; blocked counts straps, rails, their vias, macro obstructions and pins."
puts "Note: demand is the router's wire length in the window, each gcell's wire shared by the part of it inside."
puts [format "%-22s %-5s %3s %6s %10s %10s %9s %10s %10s %7s" window layer dir tracks raw blocked reserve supply demand use]
foreach window $windows {
    lassign $window name box
    foreach layer $route_layers {
        lassign [window_routing $layer $box] count raw blocked held supply demand
        set use [expr {$supply > 0 ? [format %6.1f%% [expr {100 * $demand / $supply}]] : "-"}]
        puts [format "%-22s %-5s %3s %6d %10.1f %10.1f %9.1f %10.1f %10.1f %7s" $name $layer $direction($layer) \
                  $count $raw $blocked $held $supply $demand $use]
    }
}
puts ""

puts "Table windows: Routing windows at $stage, um"
puts [format "%-22s %9s %9s %9s %9s %5s" window x0 y0 x1 y1 pins]
foreach window $windows {
    lassign $window name box
    set pins -
    foreach stretch $pin_stretches {
        if {[lindex $stretch 0] eq $name} {
            set pins [lindex $stretch 1]
        }
    }
    puts [format "%-22s %9.3f %9.3f %9.3f %9.3f %5s" $name {*}[lmap value $box { microns $value }] $pins]
}
puts ""
