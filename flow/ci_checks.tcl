# Checks after global placement
source flow/common.tcl
set stage 3_2_scan_stitch
set mode $::env(CHECK_MODE)
set failures {}

proc fail {text} {
    global failures
    puts "FAIL: $text"
    lappend failures $text
}

# Make every query of the constraints fail when one of its names finds nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::strict_$command
    proc $command {args} [format {
        set patterns [lindex $args end]
        set options [lrange $args 0 end-1]
        if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [::strict_%1$s {*}$options $pattern]]} {
                    error "%1$s $pattern matches nothing"
                }
            }
        }
        ::strict_%1$s {*}$args
    } $command]
}

# Note each exception, so that its paths can be looked for
set exceptions {}
foreach command {set_max_delay set_false_path} {
    rename $command ::noted_$command
    proc $command {args} [format {
        lappend ::exceptions [list %1$s $args]
        ::noted_%1$s {*}$args
    } $command]
}

# Read the design and the mode's constraints
define_corners slow
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
read_db $build/$stage.odb
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
puts "Reading $sdc"
if {[catch {read_sdc $sdc} message]} {
    fail "constraints: $message"
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Every endpoint constrained
puts "Checking the constraints in $mode mode"
if {![check_setup -verbose]} {
    fail "check_setup finds unconstrained or unclocked objects in $mode mode"
}

# Every exception matches a path
# A bound is matched by a timed path, and a false path by a register or port behind or ahead of it.
proc option_value {arguments name} {
    set index [lsearch -exact $arguments $name]
    if {$index < 0} {
        return {}
    }
    lindex $arguments [expr {$index + 1}]
}
foreach exception $exceptions {
    lassign $exception command arguments
    set from [option_value $arguments -from]
    set to [option_value $arguments -to]
    set selection {}
    if {[llength $from]} {
        lappend selection -from $from
    }
    if {[llength $to]} {
        lappend selection -to $to
    }
    if {$command eq "set_max_delay"} {
        set found [llength [find_timing_paths {*}$selection -path_delay max -group_path_count 1]]
    } elseif {"-hold" in $arguments || "-setup" in $arguments} {
        continue
    } elseif {[llength $to]} {
        set found [llength [get_fanin -to $to -startpoints_only]]
    } else {
        set found [llength [get_fanout -from $from -endpoints_only]]
    }
    if {!$found} {
        fail "$command $arguments matches no path in $mode mode"
    }
}
puts "Checked [llength $exceptions] exceptions"

# Macros placed legally
# Each lies inside the core, is placed, and overlaps no other macro and no row of cells.
proc overlap_area {a b} {
    set width [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0}
}
set block [top_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap_area $box [$other getBBox]] > 0} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        if {[overlap_area $box [$row getBBox]] > 0} {
            fail "macro $name lies on row [$row getName]"
            break
        }
    }
}
puts "Checked [llength $macros] macros"

# Every supply pin connected
# Each cell's supply pins join the supply nets, and the grid reaches every pin of the macros.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are not connected"
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning} message] || !$message} {
        fail "the grid of $net is not connected: $message"
    }
}

# Verdict
# Each item was seen to fail, on a misspelt port in a copy of the constraints (CHECK_SDC), a copy
# without the cw_ready delays, a copy of the layout (CHECK_STAGE) with one SRAM moved onto
# another, and one with a flop's VDD pin disconnected.
if {[llength $failures]} {
    puts "CI checks in $mode mode: [llength $failures] failed"
    exit 1
}
puts "CI checks in $mode mode: passed"
