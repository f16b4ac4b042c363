# Balance of the core clock's top level

# The tree builder balances the tree below each tap or register clock gate on its own, and a tree
# one level deeper or on a tighter cluster ends 20 to 35 ps from the others. The taps and gates
# are therefore stepped along a ladder of masters towards the mean arrival of all registers at the
# slow corner: a late one takes the next stronger master, an early one the next weaker. A tap or
# gate at the end of its ladder steps the first level of buffers below it that can step instead.
set clock_top_ladders {
    { BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24 }
    { ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 }
}

proc clock_top_output {inst} {
    $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

# Register clock pins below a net, through buffers and clock gates
proc clock_top_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
            set output [clock_top_output $inst]
            if {[$output getNet] ne "NULL"} {
                lappend pins {*}[clock_top_registers [$output getNet]]
            }
        } elseif {[$master isSequential]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc clock_top_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Master one step along a cell's ladder, or nothing at its end
proc clock_top_step {inst direction} {
    global clock_top_ladders
    if {![regexp {^([A-Z]+x[0-9a-z]+)(_.*)$} [[$inst getMaster] getName] found kind suffix]} {
        return ""
    }
    set ladder [lsearch -inline $clock_top_ladders "* $kind *"]
    set index [lsearch -exact $ladder $kind]
    set step [expr {$index + $direction}]
    if {$index < 0 || $step < 0 || $step >= [llength $ladder]} {
        return ""
    }
    [ord::get_db] findMaster [lindex $ladder $step]$suffix
}

# The taps and the register clock gates that the nodes drive, each with its registers and the
# lead in ps after the mean that it is balanced to
proc clock_top_groups {} {
    global clock_top_taps clock_top_nodes
    set block [top_block]
    set groups {}
    foreach item $clock_top_taps {
        set inst [$block findInst clock_top_[lindex $item 0]_buffer]
        set lead [lindex $item 5]
        dict set groups $inst [list [clock_top_registers [[clock_top_output $inst] getNet]] \
                                   [expr {$lead eq "" ? 0.0 : $lead}]]
    }
    foreach item $clock_top_nodes {
        foreach iterm [[$block findNet clock_top_[lindex $item 0]] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
                dict set groups $inst [list [clock_top_registers [[clock_top_output $inst] getNet]] 0.0]
            }
        }
    }
    return $groups
}

proc clock_top_offset {groups inst all} {
    lassign [dict get $groups $inst] pins lead
    expr {[clock_top_mean $pins] - [clock_top_mean $all] - $lead}
}

# Cells that a step of a group changes: the tap or gate, or the first level below it that can step
proc clock_top_step_cells {inst direction} {
    set level [list $inst]
    while {[llength $level]} {
        set cells [lmap cell $level { expr {[clock_top_step $cell $direction] ne "" ? $cell : [continue]} }]
        if {[llength $cells]} {
            return $cells
        }
        set below {}
        foreach cell $level {
            foreach iterm [[[clock_top_output $cell] getNet] getITerms] {
                if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    lappend below [$iterm getInst]
                }
            }
        }
        set level $below
    }
    return {}
}

proc clock_top_swap {cells masters} {
    foreach cell $cells master $masters {
        unset_dont_touch [get_cells [$cell getName]]
        $cell swapMaster $master
    }
}

proc clock_top_spread {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [clock_top_mean $pins]
}

# Balance one step at a time
# The tap or gate furthest from its aim, by more than the tolerance, steps; a step that does not
# bring its registers nearer their aim, or that widens the spread of all registers by more than
# 0.5 ps, is taken back, and a group that would step back or has no step left stays as it stands. The refresh command brings the parasitics up to date, with the
# changed cells as its last argument.
proc clock_top_balance {swaps refresh} {
    global clock_top_tolerance
    set groups [clock_top_groups]
    set all [concat {*}[lmap {inst group} $groups { lindex $group 0 }]]
    {*}$refresh {}
    puts [format "Clock top level: registers %.1f to %.1f ps at the slow corner, mean %.1f ps" \
              {*}[clock_top_spread $all]]
    set stuck {}
    set directions {}
    for {set swap 1} {$swap <= $swaps} {incr swap} {
        set best ""
        set best_offset 0.0
        foreach inst [dict keys $groups] {
            set offset [clock_top_offset $groups $inst $all]
            if {abs($offset) > $clock_top_tolerance && abs($offset) > abs($best_offset) &&
                "$inst [expr {$offset > 0}]" ni $stuck} {
                set best $inst
                set best_offset $offset
            }
        }
        if {$best eq ""} {
            break
        }
        set direction [expr {$best_offset > 0 ? 1 : -1}]
        set cells [clock_top_step_cells $best $direction]
        if {![llength $cells] || ([dict exists $directions $best] && [dict get $directions $best] != $direction)} {
            lappend stuck "$best [expr {$best_offset > 0}]"
            continue
        }
        dict set directions $best $direction
        set before [lmap cell $cells { $cell getMaster }]
        lassign [clock_top_spread $all] low high
        clock_top_swap $cells [lmap cell $cells { clock_top_step $cell $direction }]
        {*}$refresh $cells
        set after [clock_top_offset $groups $best $all]
        lassign [clock_top_spread $all] new_low new_high
        set kept [expr {abs($after) < abs($best_offset) && $new_high - $new_low <= $high - $low + 0.5}]
        puts [format "Clock top level, step %d: %s %+.1f ps from its aim, %d cells %s from %s, %+.1f ps after, %s" \
                  $swap [$best getName] $best_offset [llength $cells] [expr {$direction > 0 ? "up" : "down"}] \
                  [[lindex $before 0] getName] $after [expr {$kept ? "kept" : "taken back"}]]
        if {!$kept} {
            clock_top_swap $cells $before
            {*}$refresh $cells
            lappend stuck "$best [expr {$best_offset > 0}]"
        }
    }
    puts [format "Clock top level balanced: registers %.1f to %.1f ps at the slow corner, mean %.1f ps" \
              {*}[clock_top_spread $all]]
}

proc clock_top_estimate {cells} {
    estimate_parasitics -placement
}
