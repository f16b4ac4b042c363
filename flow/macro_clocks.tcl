# SRAM clocks against their flip-flops
source flow/common.tcl
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
define_corners $corner
foreach lib [corner_libs [dict get $corner_names $corner]] {
    read_liberty -corner $corner $lib
}
read_db $build/$stage.odb
source $platform_dir/setRC.tcl
read_spef -corner $corner $build/$stage.$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc

# Find the flip-flops that launch into an SRAM's inputs or capture its outputs
# The walk crosses combinational cells only, so other SRAMs, clock gates and ports end it.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}
}

proc walk_registers {iterms direction} {
    set found {}
    set seen {}
    set queue $iterms
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set seen [$net getName] 1
        foreach other [$net getITerms] {
            if {($direction eq "back") != [$other isOutputSignal]} {
                continue
            }
            set inst [$other getInst]
            if {[is_register $inst]} {
                dict set found [$inst getName] $inst
            } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
                foreach next [$inst getITerms] {
                    if {[$next getSigType] ni {POWER GROUND} &&
                        ($direction eq "back" ? [$next isInputSignal] : [$next isOutputSignal])} {
                        lappend queue $next
                    }
                }
            }
        }
    }
    return [dict values $found]
}

proc register_clock_pins {insts} {
    lmap inst $insts { get_pins "[$inst getName]/CLK" }
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Report each SRAM clock pin
puts "SRAM clocks at $corner: arrival at the clock pin, and the mean arrival and spread of the flip-flops that launch into the SRAM and capture from it"
set all_offsets {}
foreach inst [[top_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set data_inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in $macro_clock_pins} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        } else {
            lappend data_inputs $iterm
        }
    }
    set launch [register_clock_pins [walk_registers $data_inputs back]]
    set capture [register_clock_pins [walk_registers $outputs forward]]
    set registers [lsort -unique [concat $launch $capture]]
    if {![llength $registers]} {
        error "no flip-flop launches into or captures from $name"
    }
    set arrivals [lmap pin $registers { get_property $pin arrival_max_rise }]
    set mean [mean_arrival $registers]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        lappend all_offsets [expr {$arrival - $mean}]
        puts [format "  %-28s %6.1f ps, flip-flops %4d (%d launch, %d capture) at %6.1f ps mean, %6.1f to %6.1f ps, offset %+6.1f ps" \
                  [get_full_name $pin] $arrival [llength $registers] [llength $launch] [llength $capture] \
                  $mean $low $high [expr {$arrival - $mean}]]
    }
}
puts [format "SRAM clock offsets at %s: %+.1f to %+.1f ps from their flip-flops' mean" $corner \
          [tcl::mathfunc::min {*}$all_offsets] [tcl::mathfunc::max {*}$all_offsets]]
