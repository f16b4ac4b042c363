# Clock tree
source flow/common.tcl
open_stage 3_3_detail_place {slow fast}
set block [top_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the clock nets
# The tree builder gives blocks a tree of their own, which it balances poorly against the
# registers and which needs many hold buffers. The pins are hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend sram_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "Took [llength $sram_clock_pins] SRAM clock pins off their clock nets"

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# Follow a net back through buffers to the port that drives it, or give nothing for a net
# behind a clock gate or any other gate.
proc buffered_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Hang each SRAM clock pin on the nearest leaf buffer of its own clock
# A leaf buffer drives register clock pins and reaches the port through buffers alone.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set clocks_flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            incr clocks_flops
        }
    }
    if {!$clocks_flops} {
        continue
    }
    set port [buffered_port $net]
    if {$port ne ""} {
        dict lappend leaves $port [list {*}[$inst getLocation] $net]
    }
}
foreach item $sram_clock_pins {
    lassign $item iterm old_net
    set port [buffered_port $old_net]
    if {$port eq ""} {
        foreach bterm [$old_net getBTerms] {
            set port [$bterm getName]
        }
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf [dict get $leaves $port] {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
              [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# Time the ports against the tree
# The constraints give port delays from the mean clock arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_group_slacks "Setup at the slow corner" max slow
report_group_slacks "Hold at the fast corner" min fast
report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1
report_clock_skew
report_clock_latency
lassign [utilization] cell_area core_area share
puts [format "Utilization %.1f%% (%.1f um2 of cells in %.1f um2 of core)" [expr {100 * $share}] $cell_area $core_area]
report_thresholds

save_stage 4_1_cts
