# Spare cells
# Sourced by the stitching step once the chains stand, so that no spare joins a chain.
if {$spare_share <= 0} {
    return
}

# Count the standard cells
set spare_counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} ||
        [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    incr spare_counted
}

# Read the cluster
# Gates and their tie cells take one row of a cluster and the flops the row above.
proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no spare master $name"
    }
    return $master
}
set spare_gates {}
set spare_flops {}
set spare_cluster_size 0
foreach {kind item} $spare_cluster {
    lassign $item master_name count level
    if {$level ni {low high}} {
        error "spare $kind is tied $level, not low or high"
    }
    set master [spare_master $master_name]
    for {set number 0} {$number < $count} {incr number} {
        if {[$master isSequential]} {
            lappend spare_flops [list $kind $master $level]
        } else {
            lappend spare_gates [list $kind $master $level]
        }
    }
    incr spare_cluster_size $count
}
set spare_ties [list [spare_master $spare_tie_low] [spare_master $spare_tie_high]]
set spare_gate_width 0
foreach master $spare_ties {
    incr spare_gate_width [$master getWidth]
}
foreach item $spare_gates {
    incr spare_gate_width [[lindex $item 1] getWidth]
}
set spare_flop_width 0
foreach item $spare_flops {
    incr spare_flop_width [[lindex $item 1] getWidth]
}
set spare_width [expr {max($spare_gate_width, $spare_flop_width)}]
set spare_wanted [expr {max(1, round($spare_share * $spare_counted))}]
set clusters_wanted [expr {($spare_wanted + $spare_cluster_size - 1) / $spare_cluster_size}]

# A grade can fix the number of clusters, so that a later layout has an earlier one's spares.
# The grid then grows until that many fit, and only that many are made, in grid order.
if {[info exists spare_cluster_count]} {
    set clusters_wanted $spare_cluster_count
}

# Collect rows, keep-outs and regions
set spare_site [[lindex [$block getRows] 0] getSite]
set site_width [$spare_site getWidth]
set row_height [$spare_site getHeight]
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set spare_regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend spare_regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Say where a cluster fits: the name of the region that holds it whole, "" for none, or
# "blocked" where it leaves the rows, touches a keep-out or crosses a region's edge.
proc spare_fit {left bottom} {
    global spare_rows spare_keep_outs spare_regions spare_width row_height
    set right [expr {$left + $spare_width}]
    set top [expr {$bottom + 2 * $row_height}]
    foreach y [list $bottom [expr {$bottom + $row_height}]] {
        set on_row 0
        foreach segment [expr {[dict exists $spare_rows $y] ? [dict get $spare_rows $y] : {}}] {
            lassign $segment row_left row_right
            if {$row_left <= $left && $right <= $row_right} {
                set on_row 1
            }
        }
        if {!$on_row} {
            return blocked
        }
    }
    foreach box $spare_keep_outs {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
            return blocked
        }
    }
    set inside ""
    foreach box $spare_regions {
        lassign $box name x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
            if {$x0 <= $left && $right <= $x1 && $y0 <= $bottom && $top <= $y1} {
                set inside $name
            } else {
                return blocked
            }
        }
    }
    return $inside
}

# Lay the grid
# Each grid cell of the core takes a cluster at its centre, moved up or down by a few rows where
# that spot is blocked. The grid grows until enough clusters fit.
set core [$block getCoreArea]
for {set points $clusters_wanted} {1} {incr points} {
    set columns [expr {max(1, round(sqrt($points * [$core dx] / double([$core dy]))))}]
    set lines [expr {($points + $columns - 1) / $columns}]
    set spare_places {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns - $spare_width / 2}]
            set y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines - $row_height}]
            set x [expr {[$core xMin] + $site_width * round(($x - [$core xMin]) / $site_width)}]
            set y [expr {[$core yMin] + $row_height * round(($y - [$core yMin]) / $row_height)}]
            foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
                set bottom [expr {$y + $shift * $row_height}]
                set fit [spare_fit $x $bottom]
                if {$fit ne "blocked"} {
                    lappend spare_places [list $x $bottom $fit]
                    break
                }
            }
        }
    }
    if {[llength $spare_places] >= $clusters_wanted} {
        if {[info exists spare_cluster_count]} {
            set spare_places [lrange $spare_places 0 [expr {$spare_cluster_count - 1}]]
        }
        break
    }
    if {$points > 100 * $clusters_wanted} {
        error "no grid takes $clusters_wanted spare clusters"
    }
}

# Place one row of a cluster from its left end
proc spare_place_row {inst_list left bottom} {
    global spare_rows
    set x $left
    foreach inst $inst_list {
        foreach segment [dict get $spare_rows $bottom] {
            lassign $segment row_left row_right orient
            if {$row_left <= $x && $x < $row_right} {
                $inst setOrient $orient
            }
        }
        $inst setLocation $x $bottom
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}

# Make the clusters
# Gates, tie cells and tie nets are dont_touch, which keeps repair and buffering off them. The
# flops stay free, because the tree builder stops at a dont_touch flop.
set spare_clock_net [[$block findBTerm $spare_clock] getNet]
set spare_counts {}
set spare_table {}
set cluster 0
foreach place $spare_places {
    lassign $place left bottom region
    set group [expr {$region eq "" ? "NULL" : [$block findGroup $region]}]
    set tie_nets {}
    set tie_insts {}
    foreach level {low high} master $spare_ties {
        set net [odb::dbNet_create $block "spare_${level}_$cluster"]
        set tie [odb::dbInst_create $block $master "spare_tie_${level}_$cluster"]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $tie setDoNotTouch 1
        dict set tie_nets $level $net
        lappend tie_insts $tie
    }
    set gate_insts $tie_insts
    set flop_insts {}
    set names {}
    foreach item [concat $spare_gates $spare_flops] {
        lassign $item kind master level
        set number [expr {[dict exists $spare_counts $kind] ? [dict get $spare_counts $kind] : 0}]
        dict incr spare_counts $kind
        set inst [odb::dbInst_create $block $master "spare_${kind}_$number"]
        lappend names [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect $spare_clock_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [dict get $tie_nets $level]
            }
        }
        if {[$master isSequential]} {
            lappend flop_insts $inst
        } else {
            $inst setDoNotTouch 1
            lappend gate_insts $inst
        }
    }
    dict for {level net} $tie_nets {
        $net setDoNotTouch 1
    }
    spare_place_row $gate_insts $left $bottom
    spare_place_row $flop_insts $left [expr {$bottom + $row_height}]
    if {$group ne "NULL"} {
        foreach inst [concat $gate_insts $flop_insts] {
            $group addInst $inst
        }
    }
    lappend spare_table [list $cluster [microns $left] [microns $bottom] \
                             [expr {$region eq "" ? "-" : $region}] $names]
    incr cluster
}

# Report
set spare_total [expr {$cluster * $spare_cluster_size}]
puts [format "Spare cells: %d in %d clusters on a %d x %d grid, %.2f%% of %d cells, and %d tie cells" \
          $spare_total $cluster $columns $lines [expr {100.0 * $spare_total / $spare_counted}] \
          $spare_counted [expr {2 * $cluster}]]
puts [format "  %-6s %-22s %6s %s" kind master count tied]
foreach {kind item} $spare_cluster {
    lassign $item master_name count level
    puts [format "  %-6s %-22s %6d %s" $kind $master_name [dict get $spare_counts $kind] $level]
}
puts [format "  %-7s %9s %9s  %-13s %s" cluster x y region spares]
foreach row $spare_table {
    lassign $row index x y region names
    puts [format "  %-7d %9.3f %9.3f  %-13s %s" $index $x $y $region [join $names]]
}
