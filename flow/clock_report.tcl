# Clock skew and insertion delay

# Report each clock's arrival at its registers and SRAMs
# The late arrival of the rising edge at each register clock pin, clock gates and SRAMs apart,
# gives the insertion delay as a mean and the skew as a spread. The tool's own skew report adds
# the skew between registers joined by a path, with CRPR and uncertainty.
proc report_clock_tree {corner} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set latencies {}
        foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
            set master [[[top_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
            if {![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend latencies [get_property $pin arrival_max_rise]
            }
        }
        set macros {}
        foreach inst [[top_block] getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] ni $::macro_clock_pins || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $name] >= 0} {
                    lappend macros [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
                }
            }
        }
        if {![llength $latencies]} {
            puts "Clock $name at $corner: no registers"
            continue
        }
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts [format "Clock %s at %s: %d registers, insertion delay %.1f ps mean, %.1f to %.1f ps, skew %.1f ps" \
                  $name $corner [llength $latencies] $mean $low $high [expr {$high - $low}]]
        foreach item $macros {
            lassign $item pin arrival
            puts [format "  %-32s %6.1f ps, %+6.1f ps from the registers' mean" $pin $arrival [expr {$arrival - $mean}]]
        }
        report_clock_skew -setup -clock $name -scenes $corner -digits 1
        report_clock_skew -hold -clock $name -scenes $corner -digits 1
    }
}
report_clock_tree $corner
