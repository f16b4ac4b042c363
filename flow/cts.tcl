# Clock tree
source flow/common.tcl
open_stage 3_3_detail_place {slow fast}
set block [top_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the clock nets
# The tree builder would give the SRAMs a tree of their own, balanced apart from the registers.
# Each SRAM gets a buffer on the register tree instead, once the tree stands.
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
    -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size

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

# Give each SRAM a clock buffer beside the nearest leaf buffer of its own clock
# The new buffer hangs on the same net as the leaf buffer, so that the SRAM is clocked about when
# the registers are. A leaf buffer drives register clock pins and reaches the port through buffers
# alone. An SRAM clock pin loads 25 fF, and two of them on a leaf slowed its edges at the
# registers to 100 ps.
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
    set port [buffered_port $net]
    if {$clocks_flops && $port ne ""} {
        dict lappend leaves $port $inst
    }
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set srams {}
foreach item $sram_clock_pins {
    dict lappend srams [[lindex $item 0] getInst] $item
}
dict for {sram items} $srams {
    lassign [lindex $items 0] iterm old_net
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
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    set name "[regsub {[./]u_macro$} [$sram getName] {}]_clock"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $sram_buffer_master "${name}_buffer"]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach item $items {
        [lindex $item 0] connect $net
    }
    set outward [expr {[[$sram getBBox] xMin] >= $x ? -1 : 1}]
    $buffer setLocation [expr {$x + $outward * [dbu $macro_halo] - ($outward < 0 ? [$sram_buffer_master getWidth] : 0)}] $y
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked by %s beside %s, %.1f um from the SRAM" [$sram getName] [$buffer getName] \
              [$best getName] [microns $best_distance]]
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
