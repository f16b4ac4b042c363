# Common stage procedures
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

proc read_libraries {} {
    global slow_libs
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc read_physical_libraries {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# Open a stage's database with its timing views and constraints, at the slow corner alone
# or at the slow and fast corners.
proc open_stage {name {corners slow}} {
    global build func_sdc platform_dir dont_use_cells slow_libs fast_libs
    define_corners {*}$corners
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    if {"fast" in $corners} {
        foreach lib $fast_libs {
            read_liberty -corner fast $lib
        }
    }
    read_db $build/$name.odb
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

proc save_stage {name} {
    global build
    set counts {cells 0 physical 0}
    foreach inst [[top_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]] ||
            [string match FILLER* [$master getName]]} {
            dict incr counts physical
        } else {
            dict incr counts cells
        }
    }
    puts "Cells at $name: [dict get $counts cells], and [dict get $counts physical] taps and fillers"
    puts "Saving $name"
    write_db $build/$name.odb
    write_def $build/$name.def
}

proc top_block {} {
    [[ord::get_db] getChip] getBlock
}

proc microns {dbu} {
    expr {double($dbu) / [[top_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[top_block] getDbUnitsPerMicron])}
}

# Instances whose names match a pattern, found in the flat block.
proc instances_matching {pattern} {
    set found {}
    foreach inst [[top_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc instance_area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Worst and total negative slack of a path group, in ps.
proc group_slack {group min_max corner} {
    set options [list -path_group [list $group] -path_delay $min_max -corner $corner]
    set worst [find_timing_paths {*}$options -group_path_count 1]
    if {![llength $worst]} {
        return {}
    }
    set total 0.0
    foreach path [find_timing_paths {*}$options -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
    }
    list [get_property [lindex $worst 0] slack] $total
}

proc report_group_slacks {title min_max corner} {
    puts "$title"
    foreach group [sta::path_group_names] {
        set slack [group_slack $group $min_max $corner]
        if {[llength $slack]} {
            puts [format "  %-14s worst %9.1f ps  total %11.1f ps" $group {*}$slack]
        }
    }
}

proc utilization {} {
    set block [top_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
            continue
        }
        if {[string match TAPCELL* [$master getName]]} {
            continue
        }
        set area [expr {$area + [instance_area $inst]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    list $area $core_area [expr {$area / $core_area}]
}

# Cells of each threshold flavour, by the suffix of their names.
proc report_thresholds {} {
    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [[top_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    dict for {flavour count} $counts {
        puts [format "Threshold %-3s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
}

# Flip-flops and latches of the standard cells, without the macros
proc flip_flops {} {
    set cells {}
    foreach inst [[top_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            lappend cells [get_cells [$inst getName]]
        }
    }
    return $cells
}
