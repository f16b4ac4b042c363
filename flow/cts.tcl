# Clock tree
source flow/common.tcl
open_stage 3_3_detail_place {slow fast}
set block [top_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Put each SRAM's clock gates beside its clock pins
# A clock gate whose output clocks an SRAM pin stands just outside the SRAM's halo, level with the
# pin, so that the gated net is short. A grade can give these gates a stronger master by
# sram_gate_master.
proc clock_gate_of {net} {
    if {$net eq "NULL"} {
        return "NULL"
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            return [$other getInst]
        }
    }
    return "NULL"
}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} {
            continue
        }
        set gate [clock_gate_of [$iterm getNet]]
        if {$gate eq "NULL"} {
            continue
        }
        if {[info exists sram_gate_master]} {
            $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
        }
        lassign [$iterm getAvgXY] found x y
        set width [[$gate getMaster] getWidth]
        set outward [expr {[[$inst getBBox] xMin] >= $x ? -1 : 1}]
        $gate setLocation [expr {$x + $outward * [dbu $macro_halo] - ($outward < 0 ? $width : 0)}] $y
        $gate setPlacementStatus PLACED
        lappend sram_gates $gate
    }
}
if {[llength $sram_gates]} {
    detailed_placement
    puts "Placed [llength $sram_gates] SRAM clock gates beside their SRAM clock pins"
}

# Take the SRAM clock gates off the clock nets
# As a sink of the register tree, a gate would clock its SRAM a gate delay after the registers.
# Each gate goes onto the input net of the nearest leaf buffer instead, once the tree stands, and
# its SRAM pin stays on the gate's output.
set sram_gate_clocks {}
foreach gate $sram_gates {
    set iterm [$gate findITerm CLK]
    lappend sram_gate_clocks [list $gate [$iterm getNet]]
    $iterm disconnect
}

# Take the SRAM clock pins off the clock nets
# The tree builder would give the SRAMs a tree of their own, balanced apart from the registers.
# Each SRAM gets a buffer on the register tree instead, once the tree stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL" &&
            [clock_gate_of [$iterm getNet]] eq "NULL"} {
            lappend sram_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "Took [llength $sram_clock_pins] SRAM clock pins off their clock nets"

# Build the trees
# Where a grade gives the core clock a top level of its own, the tree builder works below its taps.
set tree_nets {}
if {[info exists clock_top_taps]} {
    source flow/clock_top.tcl
    set tree_nets [list -clk_nets [concat $clock_top_tap_nets [get_name [get_nets fab_clk]]]]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size {*}$tree_nets \
    {*}[expr {[info exists clock_tree_options] ? $clock_tree_options : {}}]
if {[info exists clock_top_taps]} {
    clock_top_buffers_to_loads
    foreach item [concat $clock_top_nodes $clock_top_taps] {
        set_dont_touch [get_cells clock_top_[lindex $item 0]_buffer]
    }
}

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
proc nearest_leaf {port x y} {
    global leaves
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
    return [list $best $best_distance]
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
    lassign [nearest_leaf $port $x $y] best best_distance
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

# Hang each SRAM clock gate on the input net of the nearest leaf buffer
# A grade can hang them higher up by sram_gate_levels, where a gate's delay exceeds a leaf
# buffer's, so that the SRAMs are clocked nearer the registers.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}
if {![info exists sram_gate_levels]} {
    set sram_gate_levels 1
}

# Give an SRAM's gates a copy of the tree buffer that they would hang on, where a grade asks
# A gate beside its SRAM adds up to 30 um of wire to a net high in the tree, and every register
# below that net was clocked later for it: the west branch of release 3.0's first layouts carried
# eight gates and its registers arrived 18 ps after the mean. The copy stands beside the buffer,
# on the same input net, and drives the SRAM's gates alone.
proc sram_gate_driver_copy {gate driver} {
    global sram_gate_copies
    set sram ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set sram [regsub {[./]u_macro$} [[$iterm getInst] getName] {}]
        }
    }
    set key "$sram [$driver getName]"
    if {![info exists sram_gate_copies] || ![dict exists $sram_gate_copies $key]} {
        set block [top_block]
        set name "${sram}_gate_clock"
        for {set copies 1} {[$block findNet $name] ne "NULL"} {incr copies} {
            set name "${sram}_gate_clock_$copies"
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        set copy [odb::dbInst_create $block [$driver getMaster] "${name}_buffer"]
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $net
        lassign [$driver getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        dict set sram_gate_copies $key $net
    }
    dict get $sram_gate_copies $key
}
foreach item $sram_gate_clocks {
    lassign $item gate old_net
    set port [buffered_port $old_net]
    if {$port eq ""} {
        foreach bterm [$old_net getBTerms] {
            set port [$bterm getName]
        }
    }
    lassign [$gate getLocation] x y
    lassign [nearest_leaf $port $x $y] best best_distance
    set net [[$best findITerm A] getNet]
    for {set level 1} {$level < $sram_gate_levels} {incr level} {
        set driver [clock_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set driver [clock_driver $net]
    if {[info exists sram_gate_driver_copies] && $sram_gate_driver_copies && $driver ne "NULL" &&
        [string match BUF* [[$driver getMaster] getName]]} {
        set net [sram_gate_driver_copy $gate $driver]
    }
    [$gate findITerm CLK] connect $net
    puts [format "%s on %s, %d levels above the output of %s, %.1f um away" [$gate getName] [$net getName] \
              $level [$best getName] [microns $best_distance]]
}

# Balance the top level once the SRAM clocks hang on the tree
if {[info exists clock_top_taps]} {
    set ::clock_tree_built 1
    read_sdc $func_sdc
    clock_top_balance $clock_top_swaps clock_top_estimate
    foreach item [concat $clock_top_nodes $clock_top_taps] {
        set_dont_touch [get_cells clock_top_[lindex $item 0]_buffer]
    }
}

# Keep the tree as built, before any repair, where the caller asks
if {[info exists ::env(FLOW_SAVE_TREE)] && $::env(FLOW_SAVE_TREE)} {
    save_stage 4_0_tree
}

# Time the ports against the tree
# The constraints give port delays from the mean clock arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Buffer the constant ports that a grade names
# The repair leaves a net under case analysis alone, and test_mode reaches clock gates all over
# the core. Each named port gets a buffer at its pin, and its net is repaired as a signal before
# the constraints hold it again.
if {[info exists buffered_constant_ports]} {
    foreach port $buffered_constant_ports {
        unset_case_analysis [get_ports $port]
        unset_dont_touch [get_nets $port]
        set x [[[$block findBTerm $port] getBBox] xCenter]
        set y [[$block getCoreArea] yMin]
        insert_buffer -buffer_cell $constant_port_buffer -net [get_nets $port] \
            -location [list [microns $x] [microns [expr {$y + [dbu 0.5]}]]] -buffer_name ${port}_buffer -net_name ${port}_buffered
    }
    estimate_parasitics -placement
    repair_design
    read_sdc $func_sdc
}

# Repair setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin

# Repair hold at the SRAM inputs first where a grade sets sram_hold_first
# An SRAM data pin takes a chain of about five hold buffers for its 50 ps hold time. A register
# input on the same net that also misses hold when the repair starts is put behind the whole
# chain, and pays about 200 ps of setup at the slow corner for a few ps of hold. The hold checks
# of the registers, clock gates and outputs are set aside for this pass, so that each chain
# drives its SRAM pins alone, and the second pass repairs them.
if {[info exists sram_hold_first] && $sram_hold_first} {
    set hold_aside [concat [all_outputs] [flip_flops]]
    set_false_path -hold -to $hold_aside
    repair_timing -hold -hold_margin $hold_margin
    unset_path_exceptions -hold -to $hold_aside
}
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
