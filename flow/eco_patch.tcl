# Functional ECO on the routed layout
source flow/common.tcl
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [top_block]
set db [ord::get_db]
source $::env(ECO_EDITS)

# Remember what the frozen layout holds
# Cells whose outputs drive nothing already are left alone by the sweep below.
proc is_physical {inst} {
    set master [$inst getMaster]
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}
          || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]}
}
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return 1
}
set frozen_insts {}
set idle_before {}
foreach inst [$block getInsts] {
    dict set frozen_insts [$inst getName] [$inst getPlacementStatus]
    if {![is_physical $inst] && ![[$inst getMaster] isBlock] && [drives_nothing $inst]} {
        dict set idle_before [$inst getName] 1
    }
}
puts "Frozen layout: [dict size $frozen_insts] instances, [dict size $idle_before] driving nothing"

# Open an incremental global route, and make room for the new cells
# The layers keep the reserve that the layout flow's global route held back.
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
remove_fillers

# Nets whose pins change, whose wires are routed again
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

# Find the net of the routed layout that a reference of the edit list names
# An input port with a buffer is read behind its buffer, as the frozen layout reads it.
proc eco_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet [escaped "eco_$name"]]
            if {$net eq "NULL"} {
                error "new net eco_$name was not created"
            }
        }
        pin {
            set inst [$block findInst [escaped $name]]
            if {$inst eq "NULL"} {
                error "no instance $name in the routed layout"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "pin $name/$pin has no net in the routed layout"
            }
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "no port $name"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 0} {
                set net [port_buffer $bterm]
            } elseif {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    set net [[$buffer findITerm Y] getNet]
                }
            }
        }
        default {
            error "unknown reference $reference"
        }
    }
    return $net
}

# Give an input that nothing read before a buffer of its own, as the flow gives every input
# The port's net stays untouched by repair, as the frozen layout has it.
proc port_buffer {bterm} {
    global block db input_buffer new_insts
    set name [$bterm getName]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $input_buffer] [escaped "eco_input_${name}_buffer"]]
    lappend new_insts $buffer
    $port_net setDoNotTouch 0
    [$buffer findITerm A] connect $port_net
    $port_net setDoNotTouch 1
    set net [odb::dbNet_create $block [escaped "eco_input_$name"]]
    [$buffer findITerm Y] connect $net
    touch $port_net
    touch $net

    # Place it at its port, as the flow places the buffers of the ports
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$box xMin]))}] \
        [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$box yMin]))}]
    $buffer setPlacementStatus PLACED
    dict set ::port_buffers [$buffer getName] 1
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[[$inst getMaster] getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Write brackets in new names escaped, as the netlist reader stores the frozen names
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# Name a new cell apart from the frozen ones
proc eco_name {name} {
    global block
    if {[regexp {^(.*\.)?_([0-9]+)_$} $name -> unit number]} {
        set name "${unit}eco_$number"
    } else {
        set name "${name}_eco"
    }
    set name [escaped $name]
    if {[$block findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    return $name
}

# Create the new nets
set input_buffer BUFx3_ASAP7_75t_R
set port_buffers {}
set eco_padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 1}]
set new_insts {}
foreach name $eco_nets {
    if {[$block findNet [escaped "eco_$name"]] ne "NULL"} {
        error "net eco_$name exists already"
    }
    odb::dbNet_create $block [escaped "eco_$name"]
}
puts "Nets created: [llength $eco_nets]"

# Create the new logic cells
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [eco_name $name]]
    lappend new_insts $inst
    foreach {pin reference} $connections {
        connect $inst $pin [eco_net $reference]
    }
}
puts "Logic cells created: [llength $eco_cells]"

# Create the new registers as scan flops
proc center {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}
proc nearest {insts x y} {
    set best ""
    set best_distance 0
    foreach inst $insts {
        lassign [center $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}
set new_registers {}
set register_clocks {}
foreach register $eco_registers {
    lassign $register name master_name connections
    if {![regexp $plain_flop $master_name -> drive flavour]} {
        error "register $name is a $master_name, which has no scan twin here"
    }
    set master [$db findMaster [regsub $plain_flop $master_name $scan_flop]]
    set inst [odb::dbInst_create $block $master [escaped $name]]
    lappend new_insts $inst
    lappend new_registers $inst
    foreach {pin reference} $connections {
        if {[lindex $reference 0] eq "clock"} {
            dict set register_clocks [escaped $name] [lmap peer [lindex $reference 1] { $block findInst [escaped $peer] }]
        } else {
            connect $inst $pin [eco_net $reference]
        }
    }
}
puts "Registers created: [llength $eco_registers]"

# Give the changed register and macro pins their new signals
foreach change $eco_changed_pins {
    lassign $change name pin reference
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the routed layout"
    }
    connect $inst $pin [eco_net $reference]
}
puts "Register pins changed: [llength $eco_changed_pins]"

# Sweep the logic that drives nothing now
# Cut cells come out with every buffer and inverter behind them that fed only them. Each leaves
# its unit, place and width, where the new cells of that unit are put first.
proc unit_of {name} {
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}
proc sweep {} {
    global block idle_before removed_insts
    set sweeping 1
    while {$sweeping} {
        set sweeping 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[is_physical $inst] || [[$inst getMaster] isBlock] || [dict exists $idle_before $name]} {
                continue
            }
            if {![drives_nothing $inst]} {
                continue
            }
            if {[regexp {^SDF|^DFF|^ICG} [[$inst getMaster] getName]]} {
                error "register $name drives nothing after the edit"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                    touch [$iterm getNet]
                }
            }
            lappend removed_insts [list $name [[$inst getMaster] getName] [unit_of $name] {*}[center $inst] \
                [[$inst getMaster] getWidth]]
            odb::dbInst_destroy $inst
            set sweeping 1
        }
    }
}
set removed_insts {}
sweep

# Put each new cell at the middle of the cells it connects to
# Cells that connect only to new cells take their places from those, in later passes.
set placed $port_buffers
set waiting [lmap inst $new_insts { expr {[dict exists $port_buffers [$inst getName]] ? [continue] : $inst} }]
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set still {}
    foreach inst $waiting {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $frozen_insts [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
                    lassign [center $other_inst] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        } else {
            lappend still $inst
        }
    }
    set waiting $still
}
if {[llength $waiting]} {
    error "[llength $waiting] new cells connect to nothing placed"
}

# Move each new cell to the nearest free place of a removed cell of its unit
# The places are shared out by width, stretched where the unit has grown, so the new logic takes
# the room of the old and leaves the rest of the layout as it was.
set slots {}
set removed_width {}
foreach item $removed_insts {
    lassign $item name master unit x y width
    dict lappend slots $unit [list $x $y $width]
    dict incr removed_width $unit $width
}
set new_width {}
foreach inst $new_insts {
    dict incr new_width [unit_of [$inst getName]] [[$inst getMaster] getWidth]
}
set moved_to_slots 0
set slots_stretched {}
foreach inst $new_insts {
    set unit [unit_of [$inst getName]]
    if {![dict exists $slots $unit] || [dict exists $port_buffers [$inst getName]]} {
        continue
    }
    set stretch [expr {max(1.0, double([dict get $new_width $unit]) / [dict get $removed_width $unit])}]
    lassign [center $inst] x y
    set best -1
    set best_distance 0
    set index 0
    foreach slot [dict get $slots $unit] {
        lassign $slot slot_x slot_y room
        if {$room > 0} {
            set distance [expr {abs($slot_x - $x) + abs($slot_y - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} {
        continue
    }
    set list [dict get $slots $unit]
    lassign [lindex $list $best] slot_x slot_y room
    if {![dict exists $slots_stretched $unit,$best]} {
        set room [expr {$room * $stretch}]
        dict set slots_stretched $unit,$best 1
    }
    lset list $best [list $slot_x $slot_y [expr {$room - [[$inst getMaster] getWidth]}]]
    dict set slots $unit $list
    $inst setLocation [expr {int($slot_x)}] [expr {int($slot_y)}]
    incr moved_to_slots
}
puts "New cells put at places of removed cells: $moved_to_slots of [llength $new_insts]"

# Clock of the new registers
# Each new register joins the leaf of the nearest register on its clock. Where the new sinks
# would take a leaf over the tree's cluster size, they get a leaf buffer of their own, a copy of
# that leaf's buffer on the same parent net, so the frozen sinks keep their arrival.
set leaf_groups {}
foreach inst $new_registers {
    lassign [center $inst] x y
    set peer [nearest [dict get $register_clocks [$inst getName]] $x $y]
    dict lappend leaf_groups [[[$peer findITerm CLK] getNet] getName] $inst
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
dict for {leaf_name group} $leaf_groups {
    set leaf [$block findNet $leaf_name]
    set sinks [llength [$leaf getITerms]]
    set driver [net_driver $leaf]
    if {$sinks - 1 + [llength $group] <= $clock_cluster_size || $driver eq ""
        || ![string match BUF* [[$driver getMaster] getName]]} {
        foreach inst $group {
            connect $inst CLK $leaf
        }
        puts "Clock: [llength $group] new registers on $leaf_name, now [expr {$sinks + [llength $group] - 1}] sinks"
        continue
    }
    set name "eco_$leaf_name"
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    if {[$leaf getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule [$leaf getNonDefaultRule]
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "${name}_buffer"]
    lappend new_insts $buffer
    connect $buffer A [[$driver findITerm A] getNet]
    connect $buffer Y $net
    set xs [lmap inst $group { lindex [center $inst] 0 }]
    set ys [lmap inst $group { lindex [center $inst] 1 }]
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    foreach inst $group {
        connect $inst CLK $net
    }
    puts "Clock: [llength $group] new registers on a new leaf beside $leaf_name, driven by [$driver getName]'s copy"
}

# Stitch the new registers into the nearest chains of their clock
# Each goes behind the nearest frozen scan flop on the same clock port, ahead of that flop's
# successor, so no chain changes its ends. Hold in shift mode is repaired with the rest.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}
proc scan_successor {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
            lappend found {*}[scan_successor [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $frozen_insts [$inst getName]]} {
        dict lappend scan_flops [clock_port [[$inst findITerm CLK] getNet]] $inst
    }
}
set followers {}
foreach inst $new_registers {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_flops $port]} {
        error "register [$inst getName] is clocked from '$port', which has no chain"
    }
    lassign [center $inst] x y
    set leader [nearest [dict get $scan_flops $port] $x $y]
    lassign [center $leader] leader_x leader_y
    set distance [expr {abs($x - $leader_x) + abs($y - $leader_y)}]
    dict lappend followers [$leader getName] [list $distance $inst]
}
dict for {leader_name list} $followers {
    set leader [$block findInst $leader_name]
    set leader_net [[$leader findITerm QN] getNet]
    set successor [scan_successor $leader_net]
    if {[llength $successor] != 1} {
        error "scan flop $leader_name has [llength $successor] successors in its chain"
    }
    set previous $leader_net
    foreach item [lsort -integer -index 0 $list] {
        set inst [lindex $item 1]
        connect $inst SI $previous
        connect $inst SE [[$leader findITerm SE] getNet]
        set previous [[$inst findITerm QN] getNet]
    }
    connect [[lindex $successor 0] getInst] [[[lindex $successor 0] getMTerm] getName] $previous
    puts "Chain: [llength $list] new flops behind $leader_name, ahead of [[[lindex $successor 0] getInst] getName]"
}

# Sweep the logic that drives nothing now, after the scan edits too
sweep
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "Cells removed: [llength $removed_insts]"
foreach item $removed_insts {
    puts "  removed [lrange $item 0 1]"
}

# Legalize the new cells alone
# Every frozen cell is locked for the legalizer and placed again after it. The new cells get
# padding, so that they spread over the free sites around their places rather than form a
# block of logic that the wires cannot leave.
set_placement_padding -instances $new_insts -left $eco_padding -right $eco_padding
foreach inst [$block getInsts] {
    if {[dict exists $frozen_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set_placement_padding -instances $new_insts -left 0 -right 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_insts $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $frozen_insts $name]
    }
}
global_connect

# Route the touched nets globally
# Their detailed wires go, so that the incremental global route and the detailed router take
# them up; every other wire stays.
proc destroy_wires {names} {
    global block
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}
puts "Nets to route again: [destroy_wires [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $build/7_1_eco_congestion.rpt

# Repair setup of the new logic on the global routes
# Synthesis leaves the new counter's incrementer and the status decode slow, as it left those of
# the frozen design, which the layout flow repaired at this step. The frozen cells and the nets
# that the edit left alone are held, so that repair works on the new logic alone. Hold is left
# to the repair rounds on extracted wires that follow: on these estimates thousands of frozen
# paths that meet hold after extraction show misses.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -global_routing
report_group_slacks "Setup at the slow corner, global routes before repair" max slow
report_group_slacks "Hold at the fast corner, global routes before repair" min fast
foreach inst [$block getInsts] {
    if {[dict exists $frozen_insts [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
global_route -start_incremental
repair_design
# The repair moves no frozen cell and leaves the clock tree alone. It also pads hold where it sees
# a miss, and those buffers are taken out again, since the misses are those of the estimates.
source $::env(ECO_REPAIR)
eco_setup_repair $setup_margin
set hold_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $frozen_insts [$inst getName]] && [string match hold* [$inst getName]]} {
        lappend hold_buffers [$inst getName]
    }
}
if {[llength $hold_buffers]} {
    remove_buffers {*}$hold_buffers
}
puts "Hold buffers of the setup repair taken out: [llength $hold_buffers]"
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_placement
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_insts $name]} {
        $inst setDoNotTouch 0
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $frozen_insts $name]
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set repaired [$net getName] 1
        }
    }
}
destroy_wires [dict keys $repaired]
global_route -end_incremental -congestion_report_file $build/7_1_eco_congestion.rpt
estimate_parasitics -global_routing
report_group_slacks "Setup at the slow corner, global routes" max slow
report_group_slacks "Hold at the fast corner, global routes" min fast
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
    save_stage 7_1_eco_global_route
    exit
}

# Route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_signal_layer \
    -droute_time_limit $route_time_limit -output_drc $build/7_1_eco_drc.rpt
puts "Router violations: [detailed_route_num_drvs]"
check_antennas

# Name what the ECO added and touched, for the repair rounds that follow
set file [open $build/7_1_eco_changes.tcl w]
puts $file "# Instances and nets of the ECO, written by flow/eco_patch.tcl"
puts $file "set eco_new_insts {"
foreach inst [$block getInsts] {
    if {![dict exists $frozen_insts [$inst getName]] && ![is_physical $inst]} {
        puts $file "    {[$inst getName]}"
    }
}
puts $file "}"
puts $file "set eco_touched_nets {"
foreach name [lsort [dict keys [dict merge $touched $repaired]]] {
    puts $file "    {$name}"
}
puts $file "}"
close $file
save_stage 7_1_eco
