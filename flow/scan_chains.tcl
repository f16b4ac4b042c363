# Scan chain description
source flow/settings.tcl
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set scan_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$flow_build/6_final.odb"}]
set scan_file $::env(SCAN_OUT)

read_db $scan_db
set block [[[ord::get_db] getChip] getBlock]

proc cell_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    if {[regexp {^ICG} $name]} {
        return clock_gate
    }
    if {[string match SDF* $name]} {
        return scan_flop
    }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Find what a net reaches through buffers and inverters: SI pins and scan outputs.
# Each stop is {type inst-or-port inversions}.
proc scan_stops {net {depth 0}} {
    global scan_port_out
    set stops {}
    if {$net eq "NULL" || $depth > 16} {
        return $stops
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_port_out\\\[*" [$bterm getName]]} {
            lappend stops [list port [$bterm getName] 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set kind [cell_kind $inst]
        if {$kind eq "scan_flop" && $pin eq "SI"} {
            lappend stops [list flop $inst 0]
        } elseif {$kind in {buffer inverter}} {
            set inverted [expr {$kind eq "inverter"}]
            foreach stop [scan_stops [output_net $inst] [expr {$depth + 1}]] {
                lassign $stop type target inversions
                lappend stops [list $type $target [expr {$inversions + $inverted}]]
            }
        }
    }
    return $stops
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
# Returns {port inversions}, or an empty list.
proc clock_source {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        switch [cell_kind $driver] {
            buffer { set pin A }
            inverter { set pin A; incr inversions }
            clock_gate { set pin CLK }
            default { return {} }
        }
        set net [[$driver findITerm $pin] getNet]
    }
    return {}
}

# The database escapes the brackets of flattened names, and the netlist writes them bare.
proc netlist_name {object} {
    regsub -all {\\(.)} [$object getName] {\1}
}

proc clock_name {iterm} {
    set source [clock_source $iterm]
    if {$source eq ""} {
        error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $source port inversions
    list $port [expr {$inversions % 2 ? "fall" : "rise"}]
}

# Trace each chain from its scan input
set on_chain {}
set chains {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set in_port "$scan_port_in\[$index\]"
    set out_port "$scan_port_out\[$index\]"
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL"} {
        error "no port $in_port"
    }
    set net [$bterm getNet]
    set parity 0
    set flops {}
    set chain_clock ""
    while 1 {
        set stops [scan_stops $net]
        if {$stops eq ""} {
            error "chain $index ends after [llength $flops] flops at net [$net getName], which reaches no SI pin or scan output"
        }
        if {[llength $stops] > 1} {
            set names {}
            foreach stop $stops {
                lassign $stop type target
                lappend names [expr {$type eq "flop" ? [netlist_name $target] : $target}]
            }
            error "chain $index branches after [llength $flops] flops to [join $names {, }]"
        }
        lassign [lindex $stops 0] type target inversions
        set parity [expr {($parity + $inversions) % 2}]
        if {$type eq "port"} {
            if {$target ne $out_port} {
                error "chain $index ends at port $target, not $out_port"
            }
            break
        }
        set name [$target getName]
        if {[dict exists $on_chain $name]} {
            error "$name lies on chains [dict get $on_chain $name] and $index"
        }
        dict set on_chain $name $index
        set clock [clock_name [$target findITerm CLK]]
        if {$chain_clock eq ""} {
            set chain_clock $clock
        } elseif {$clock ne $chain_clock} {
            error "chain $index mixes clocks $chain_clock and $clock at $name"
        }
        lappend flops [list [netlist_name $target] $parity]
        set parity [expr {1 - $parity}]
        set net [output_net $target]
        if {[[$target findITerm QN] getNet] ne $net} {
            error "$name drives its chain from a pin other than QN"
        }
    }
    if {$flops eq ""} {
        error "chain $index holds no flops"
    }
    lappend chains [list $in_port $out_port {*}$chain_clock $parity $flops]
    puts "Chain $index: [llength $flops] flops on [lindex $chain_clock 0], [lindex $chain_clock 1] edge, parity $parity"
}

# Find the state that no chain holds
# A spare flop is named spare_ and drives nothing. It holds no state of the design and lies on no
# chain, scan flop or not.
proc is_spare {inst} {
    set net [output_net $inst]
    expr {[[$inst getMaster] isSequential] && [string match spare_* [$inst getName]] &&
          ($net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0))}
}
set unscanned {}
set spares {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set clock ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [string match -nocase *clk [[$iterm getMTerm] getName]]} {
                lappend clock [lindex [clock_name $iterm] 0]
            }
        }
        lappend memories [list [netlist_name $inst] [$master getName] [lsort -unique $clock]]
    } elseif {![dict exists $on_chain $name] && [is_spare $inst]} {
        lappend spares [list [netlist_name $inst] [$master getName] {*}[clock_name [$inst findITerm CLK]]]
    } elseif {[cell_kind $inst] eq "scan_flop"} {
        if {![dict exists $on_chain $name]} {
            error "scan flop $name lies on no chain"
        }
    } elseif {[$master isSequential] && [cell_kind $inst] ne "clock_gate"} {
        lappend unscanned [list [netlist_name $inst] [$master getName] {*}[clock_name [$inst findITerm CLK]]]
    }
}
puts "Scan flops: [dict size $on_chain] on $scan_chain_count chains"
puts "Unscanned: [llength $unscanned] flops, [llength $memories] memories"
puts "Spare flops: [llength $spares], on no chain"

# Read the mode values from the constraints
# Capture keeps test_mode as in shift, so the clock gates stay open, and deselects the scan inputs.
# A grade's constraints source the shared ones, whose values count as if written in their place.
proc case_values {sdc} {
    set values {}
    set file [open $sdc]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*source\s+(\S+)} $line -> included] && [file pathtype $included] eq "relative"} {
            set values [dict merge $values [case_values $included]]
        } elseif {[regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]} $line -> value port]} {
            dict set values $port $value
        }
    }
    close $file
    return $values
}
set shift [case_values $shift_sdc]
set functional [case_values $func_sdc]
if {![dict exists $shift $scan_enable_port] || [dict get $shift $scan_enable_port] != 1} {
    error "$shift_sdc does not hold $scan_enable_port at 1"
}
if {[lsort [dict keys $shift]] ne [lsort [dict keys $functional]]} {
    error "$shift_sdc and $func_sdc hold different ports: [dict keys $shift], [dict keys $functional]"
}
set capture [dict replace $shift $scan_enable_port 0]

# Write the description
file mkdir [file dirname $scan_file]
set file [open $scan_file w]
puts $file "# Scan chains of $top, generated from [file tail $scan_db] by flow/scan_chains.tcl"
puts $file "#"
puts $file "# Records are one a line, fields separated by spaces, and # starts a comment."
puts $file "#   design NAME"
puts $file "#   mode NAME PORT=VALUE...  the values held on the test ports in that mode"
puts $file "#   chain INDEX SCAN_IN SCAN_OUT CLOCK EDGE LENGTH PARITY"
puts $file "#   flop INDEX POSITION INSTANCE LOAD UNLOAD"
puts $file "#   unscanned INSTANCE CELL CLOCK EDGE"
if {[llength $spares]} {
    puts $file "#   spare INSTANCE CELL CLOCK EDGE"
}
puts $file "#   memory INSTANCE CELL CLOCK..."
puts $file "# A chain's flops follow its chain record. Position 0 is the flop whose SI is driven from"
puts $file "# SCAN_IN, and LENGTH shift edges place the first bit shifted in at position LENGTH-1. A"
puts $file "# flop's state is the value that it took at its last edge, and its QN pin shows the"
puts $file "# complement. LOAD is 1 where the state is the complement of the bit given on SCAN_IN,"
puts $file "# UNLOAD is 1 where SCAN_OUT shows the complement of the state, and PARITY is 1 where a"
puts $file "# bit leaves SCAN_OUT inverted. The reset synchronizers are unscanned: hold their reset"
puts $file "# ports high through shift and capture, so that they hold 1. The memories are not scanned"
if {[llength $spares]} {
    puts $file "# either, and their read data at capture comes from the last read during shift. Spare"
    puts $file "# flops drive nothing, have every input but the clock tied, and lie on no chain."
} else {
    puts $file "# either, and their read data at capture comes from the last read during shift."
}
puts $file "design $top"
foreach {mode values} [list shift $shift capture $capture functional $functional] {
    puts $file "mode $mode [join [lmap {port value} $values { string cat $port = $value }]]"
}
set index 0
foreach chain $chains {
    lassign $chain in_port out_port clock edge parity flops
    puts $file "chain $index $in_port $out_port $clock $edge [llength $flops] $parity"
    set position 0
    foreach flop $flops {
        lassign $flop name load
        puts $file "flop $index $position $name $load [expr {$load ^ $parity}]"
        incr position
    }
    incr index
}
foreach item $unscanned {
    puts $file "unscanned [join $item]"
}
foreach item $spares {
    puts $file "spare [join $item]"
}
foreach item $memories {
    lassign $item name cell clocks
    puts $file "memory $name $cell [join $clocks]"
}
close $file
puts "Wrote $scan_file"
