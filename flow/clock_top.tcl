# Top level of the core clock

# Settings, from the grade:
#   clock_top_nodes  {name parent master ?x y?} each; the node without a parent is driven by the
#                    clock port, and a node without a place stands at the mean of its children
#   clock_top_taps   {name parent master box ?pull? ?lead?} each; box {x0 y0 x1 y1} in microns, first
#                    match wins; a tap stands at its sinks' centre, or the share pull of the way towards
#                    its parent, and its registers are balanced to lead ps after the mean
#   clock_top_gates  {pattern node} each: the node that a register clock gate whose name matches
#                    hangs on, first match; each gate moves to the centre of its registers
#   clock_top_gate_master  master that the register clock gates take, where given
#   clock_top_rule   create_ndr options of a routing rule for the nets that the nodes drive
source flow/clock_balance.tcl
set block [top_block]
set clock_net [[$block findBTerm $clock_top_port] getNet]

proc clock_top_place {inst x y} {
    set master [$inst getMaster]
    set core [[top_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [dbu $x] - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [dbu $y] - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Put a clock cell into the group of the region that holds a point, so that legalizing keeps it
# there: the bands are fenced, and a cell of no group is pushed out to their edges.
proc clock_top_join_region {inst x y} {
    foreach region [[top_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {[dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
                return
            }
        }
    }
}

proc clock_top_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [microns [expr {$sum_x / [llength $iterms]}]] [microns [expr {$sum_y / [llength $iterms]}]]
}

# Move each register clock gate to the centre of its registers
set clock_top_gate_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    if {[info exists clock_top_gate_master]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_top_gate_master]
    }
    set centre [clock_top_centre $loads]
    clock_top_place $inst {*}$centre
    clock_top_join_region $inst {*}$centre
    lappend clock_top_gate_pins $iterm
}

# Sort the sinks into the taps' boxes
set clock_top_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || $iterm in $clock_top_gate_pins} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set tap ""
    foreach item $clock_top_taps {
        lassign $item name parent master box
        lassign $box x0 y0 x1 y1
        if {[microns $x] >= $x0 && [microns $x] < $x1 && [microns $y] >= $y0 && [microns $y] < $y1} {
            set tap $name
            break
        }
    }
    if {$tap eq ""} {
        error "clock top level: no tap box holds [[$iterm getInst] getName] at [microns $x] [microns $y]"
    }
    dict lappend clock_top_sinks $tap $iterm
}

# Make the buffers and nets of the top level
set clock_top_children {}
set clock_top_places {}
foreach item [concat $clock_top_nodes $clock_top_taps] {
    lassign $item name parent master
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_top_${name}_buffer]
    set net [odb::dbNet_create $block clock_top_$name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    dict lappend clock_top_children $parent $name
}
foreach item $clock_top_taps {
    lassign $item name
    if {![dict exists $clock_top_sinks $name]} {
        error "clock top level: tap $name has no sinks"
    }
    foreach iterm [dict get $clock_top_sinks $name] {
        $iterm disconnect
        $iterm connect [$block findNet clock_top_$name]
    }
    dict set clock_top_places $name [clock_top_centre [dict get $clock_top_sinks $name]]
}
foreach iterm $clock_top_gate_pins {
    set gate [[$iterm getInst] getName]
    set node ""
    foreach item $clock_top_gates {
        if {[regexp [lindex $item 0] [string map {\\ {}} $gate]]} {
            set node [lindex $item 1]
            break
        }
    }
    if {$node eq ""} {
        error "clock top level: no node for clock gate $gate"
    }
    $iterm disconnect
    $iterm connect [$block findNet clock_top_$node]
}

# Place the nodes, children first, and join each to its parent
proc clock_top_node_place {name} {
    global clock_top_nodes clock_top_children clock_top_places
    if {[dict exists $clock_top_places $name]} {
        return [dict get $clock_top_places $name]
    }
    set item [lsearch -inline -index 0 $clock_top_nodes $name]
    if {[llength $item] == 5} {
        set place [lrange $item 3 4]
    } else {
        set xs {}
        set ys {}
        foreach child [dict get $clock_top_children $name] {
            lassign [clock_top_node_place $child] x y
            lappend xs $x
            lappend ys $y
        }
        set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    dict set clock_top_places $name $place
    return $place
}
# Pull taps towards their parents where a grade asks
foreach item $clock_top_taps {
    lassign $item name parent master box pull
    if {$pull ne ""} {
        lassign [dict get $clock_top_places $name] x y
        lassign [clock_top_node_place $parent] parent_x parent_y
        dict set clock_top_places $name [list [expr {$x + $pull * ($parent_x - $x)}] [expr {$y + $pull * ($parent_y - $y)}]]
    }
}

set clock_top_tap_nets {}
foreach item [concat $clock_top_nodes $clock_top_taps] {
    lassign $item name parent
    set inst [$block findInst clock_top_${name}_buffer]
    clock_top_place $inst {*}[clock_top_node_place $name]
    clock_top_join_region $inst {*}[clock_top_node_place $name]
    if {$parent eq ""} {
        [$inst findITerm A] connect $clock_net
    } else {
        [$inst findITerm A] connect [$block findNet clock_top_$parent]
    }
    if {[lsearch -index 0 $clock_top_taps $name] >= 0} {
        lappend clock_top_tap_nets clock_top_$name
    }
}
foreach iterm $clock_top_gate_pins {
    lappend clock_top_tap_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}

# Give the nodes' nets their own routing rule where a grade asks
if {[info exists clock_top_rule]} {
    create_ndr -name clock_top {*}$clock_top_rule
    foreach item $clock_top_nodes {
        assign_ndr -ndr clock_top -net clock_top_[lindex $item 0]
    }
}

# Report the top level
foreach item [concat $clock_top_nodes $clock_top_taps] {
    lassign $item name parent master
    lassign [dict get $clock_top_places $name] x y
    set sinks [expr {[dict exists $clock_top_sinks $name] ? [llength [dict get $clock_top_sinks $name]] : 0}]
    puts [format "Clock top level %-8s %-8s %-22s at %6.1f %6.1f, %4d sinks" $name \
              [expr {$parent eq "" ? $clock_top_port : $parent}] $master $x $y $sinks]
}
puts "Clock top level: [llength $clock_top_gate_pins] register clock gates on [join [lsort -unique [lmap item $clock_top_gates { lindex $item 1 }]] {, }]"
detailed_placement

# Move the tree builder's buffers to the centre of their loads
# The builder places its cells clear of the fenced bands, up to 25 um from the registers that they
# clock. Each buffer whose loads' centre lies in a band joins that band's group and moves there.
proc clock_top_buffers_to_loads {} {
    set moved 0
    foreach inst [[top_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set centre [clock_top_centre $loads]
        clock_top_join_region $inst {*}$centre
        if {[$inst getGroup] ne "NULL"} {
            clock_top_place $inst {*}$centre
            incr moved
        }
    }
    detailed_placement
    puts "Clock top level: $moved tree buffers moved into the bands, to the centre of their loads"
}
