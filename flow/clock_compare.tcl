# Clock tree and port paths of a layout
set session_threads [ord::thread_count]
source flow/common.tcl
set_thread_count $session_threads
set corner $::env(REPORT_CORNER)
set stage 6_final
if {[info exists ::env(REPORT_STAGE)] && $::env(REPORT_STAGE) ne ""} {
    set stage $::env(REPORT_STAGE)
}

# Choose the wires by stage
# A placed stage is timed with the wire estimates of the tree step, the global route with its
# routes, a detailed route with an extraction in this session and the final stage with its SPEF.
# REPORT_WIRES can name another of the four.
set wires [expr {[regexp {^[1-4]_} $stage] ? "placement" : $stage eq "5_1_global_route" ? "global_routing" :
                 $stage eq "6_final" ? "spef" : "extracted"}]
if {[info exists ::env(REPORT_WIRES)] && $::env(REPORT_WIRES) ne ""} {
    set wires $::env(REPORT_WIRES)
}
set placed [expr {$wires eq "placement"}]

# Read the corner's libraries, the layout and its wires
define_corners $corner
foreach lib [corner_libs [dict get $corner_names $corner]] {
    read_liberty -corner $corner $lib
}
read_db $build/$stage.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
switch $wires {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing }
    spef { read_spef -corner $corner $build/$stage.$corner.spef }
    default { error "unknown wires $wires" }
}
set ::clock_tree_built 1
read_sdc $func_sdc
set block [top_block]
puts "Clock comparison of $build/$stage at the $corner corner, wires: $wires"

proc plain {name} {
    string map {\\ {}} $name
}

proc unit_of {name} {
    set name [plain $name]
    if {[string match spare_* $name]} {
        return spare
    }
    lindex [split $name .] 0
}

proc place_of {inst} {
    set box [$inst getBBox]
    format "%6.1f %6.1f" [microns [$box xCenter]] [microns [$box yCenter]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}
}

proc net_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    microns [$wire getLength]
}

# Bounding box half perimeter of a net's pins, leaving out the instances given
proc net_hpwl {net {skip {}}} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $skip} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc wire_cap {net} {
    with_output_to_variable text { report_net -digits 2 [get_nets [$net getName]] }
    if {![regexp {Wire capacitance: ([-0-9.]+)} $text -> cap]} {
        error "no wire capacitance reported for [$net getName]"
    }
    return $cap
}

proc late {pin} {
    get_property $pin arrival_max_rise
}

proc early {pin} {
    get_property $pin arrival_min_rise
}

proc stats {values} {
    if {![llength $values]} {
        return [list 0 0.0 0.0 0.0]
    }
    list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Walk the core_clk tree from its port
# Stage 1 is the root buffer. Every net keeps the stage of its driver, its parent net and the
# register clock pins below it.
set port_net [[$block findBTerm core_clk] getNet]
set net_stage [dict create [$port_net getName] 0]
set net_parent [dict create [$port_net getName] ""]
set stage_buffers {}
set register_net {}
set gate_net {}
set queue [list $port_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set level [dict get $net_stage [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set out ""
        if {[string match BUF* $master]} {
            set out [[$inst findITerm Y] getNet]
            dict lappend stage_buffers [expr {$level + 1}] $inst
        } elseif {[string match ICG* $master]} {
            set out [[$inst findITerm GCLK] getNet]
            dict set gate_net [$inst getName] [$net getName]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]} {
            dict set register_net [$inst getName] [$net getName]
        }
        if {$out ne "" && $out ne "NULL" && ![dict exists $net_stage [$out getName]]} {
            dict set net_stage [$out getName] [expr {$level + 1}]
            dict set net_parent [$out getName] [$net getName]
            lappend queue $out
        }
    }
}

if {![dict size $stage_buffers] || ![dict size $register_net]} {
    error "no clock tree of core_clk in $build/$stage"
}

# Time every register clock pin
set arrival_late {}
set arrival_early {}
set below {}
dict for {name net} $register_net {
    set pin [get_pins "$name/CLK"]
    dict set arrival_late $name [late $pin]
    dict set arrival_early $name [early $pin]
    for {set at $net} {$at ne ""} {set at [dict get $net_parent $at]} {
        dict lappend below $at $name
    }
}
# Give the nets without registers an empty list, as release 3.0's copies for the SRAM gates have
foreach name [dict keys $net_stage] {
    dict lappend below $name
}
lassign [stats [dict values $arrival_late]] count low mean high
set reference [lindex [at_mean_arrival core_clk] end]
set reference_name [get_full_name $reference]
set reference_late [late $reference]
set reference_early [early $reference]

# Report the tree
puts "\nTree of core_clk at $corner (late arrival of the rising edge at the register clock pins)"
puts [format "  registers %d, insertion %.1f ps mean, %.1f to %.1f ps, skew %.1f ps" $count $mean $low $high [expr {$high - $low}]]
puts [format "  port budgets' reference %s, late %.1f ps (%+.1f from the mean), early %.1f ps" $reference_name \
          $reference_late [expr {$reference_late - $mean}] $reference_early]

puts "\nStages of the tree"
puts [format "  %-5s %7s %9s %9s %9s  %s" Stage Buffers Fanout "(mean)" Registers Masters]
dict for {level buffers} $stage_buffers {
    set masters {}
    set fanouts {}
    set registers 0
    foreach inst $buffers {
        dict incr masters [regsub {_ASAP7_75t_} [[$inst getMaster] getName] _]
        set out [[$inst findITerm Y] getNet]
        set loads 0
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[dict exists $register_net [[$iterm getInst] getName]]} {
                    incr registers
                }
            }
        }
        lappend fanouts $loads
    }
    lassign [stats $fanouts] n fanout_low fanout_mean fanout_high
    puts [format "  %-5d %7d %4d-%-4d %9.1f %9d  %s" $level [llength $buffers] $fanout_low $fanout_high $fanout_mean \
              $registers [join [lmap {key value} $masters { string cat $value " " $key }] ", "]]
}

# Count the registers that each leaf drives
set leaf_fanout {}
set leaf_registers {}
dict for {name net} $register_net {
    dict lappend leaf_registers $net $name
}
dict for {net names} $leaf_registers {
    dict incr leaf_fanout [llength $names]
}
puts "\nRegisters per leaf net (count: leaves)"
puts "  [join [lmap size [lsort -integer [dict keys $leaf_fanout]] { string cat $size : [dict get $leaf_fanout $size] }] { }]"

# List the earliest and latest registers
set ranked [lsort -real -stride 2 -index 1 $arrival_late]
proc register_line {name} {
    global arrival_late mean register_net net_parent block
    set net [dict get $register_net $name]
    set branch $net
    while {[dict get $net_parent $branch] ne "" && [dict get $::net_stage $branch] > 3} {
        set branch [dict get $net_parent $branch]
    }
    format "  %-46s %-10s %s %7.1f %+6.1f  %-28s %s" [plain $name] [unit_of $name] [place_of [$block findInst $name]] \
        [dict get $arrival_late $name] [expr {[dict get $arrival_late $name] - $mean}] [plain $net] [plain $branch]
}
puts "\nEarliest and latest registers"
puts [format "  %-46s %-10s %6s %6s %7s %6s  %-28s %s" Register Unit X Y Late Offset "Leaf net" "Stage 3 net"]
foreach {name time} [lrange $ranked 0 11] {
    puts [register_line $name]
}
puts "  ..."
foreach {name time} [lrange $ranked end-11 end] {
    puts [register_line $name]
}

# Report the registers by unit
set unit_offsets {}
dict for {name time} $arrival_late {
    dict lappend unit_offsets [unit_of $name] [expr {$time - $mean}]
}
puts "\nRegisters by unit, offset of the late arrival from the mean (ps)"
puts [format "  %-16s %6s %7s %7s %7s" Unit Count Low Mean High]
foreach unit [lsort [dict keys $unit_offsets]] {
    puts [format "  %-16s %6d %+7.1f %+7.1f %+7.1f" $unit {*}[stats [dict get $unit_offsets $unit]]]
}

# Report the upper branches of the tree
# A branch is the net below a buffer of stage 2 or 3, with every register under it.
set gates_on {}
dict for {gate net} $gate_net {
    dict lappend gates_on $net $gate
}
# Collect the nets of the tree below each net, itself included
set subtree {}
foreach name [dict keys $net_parent] {
    for {set at $name} {$at ne ""} {set at [dict get $net_parent $at]} {
        dict lappend subtree $at $name
    }
}
proc branch_line {net_name} {
    global block below arrival_late mean gates_on net_stage subtree register_net
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set offsets [lmap name [dict get $below $net_name] { expr {[dict get $arrival_late $name] - $mean} }]
    set gates [expr {[dict exists $gates_on $net_name] ? [llength [dict get $gates_on $net_name]] : 0}]
    set line [format "  %-5d %-28s %s %6d %+7.1f %+7.1f %+7.1f %7.1f %6.1f %5d" [dict get $net_stage $net_name] [plain $net_name] \
        [place_of $driver] {*}[stats $offsets] [net_length $net] [wire_cap $net] $gates]

    # Add the registers' box, the levels of their leaves and the wire of the whole branch
    set xs [lmap name [dict get $below $net_name] { microns [[[$block findInst $name] getBBox] xCenter] }]
    set ys [lmap name [dict get $below $net_name] { microns [[[$block findInst $name] getBBox] yCenter] }]
    set levels [lmap name [dict get $below $net_name] { dict get $net_stage [dict get $register_net $name] }]
    set nets [lmap name [dict get $subtree $net_name] { $block findNet $name }]
    append line [format " %6.1f %6.1f %6.1f %6.1f %3d-%-3d %5d %8.1f %8.1f %8.1f" \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [llength $nets] \
        [tcl::mathop::+ {*}[lmap item $nets { net_length $item }]] [tcl::mathop::+ {*}[lmap item $nets { net_hpwl $item }]] \
        [tcl::mathop::+ {*}[lmap item $nets { wire_cap $item }]]]
}
puts "\nBranches below stages 1 to 3, offset of their registers' late arrival from the mean (ps)"
puts "  Box is that of the registers' centres, Levels the stages of their leaf nets, and Nets, Tree um, Tree HPWL and"
puts "  Tree fF count every net of the branch (routed wire, half perimeter of the pins and wire capacitance)."
puts [format "  %-5s %-28s %6s %6s %6s %7s %7s %7s %7s %6s %5s %6s %6s %6s %6s %7s %5s %8s %8s %8s" Stage Net X Y Regs Low Mean High \
          "Wire um" "Cap fF" Gates "Box x0" y0 x1 y1 Levels Nets "Tree um" "Tree HPWL" "Tree fF"]
foreach net_name [lsort [dict keys $net_stage]] {
    set level [dict get $net_stage $net_name]
    if {$level >= 1 && $level <= 3 && [llength [dict get $below $net_name]]} {
        puts [branch_line $net_name]
    }
}

# Find what clocks each SRAM clock pin
# Release 2.2 has a clock gate at each pin, earlier releases a buffer beside the nearest leaf.
set leaves {}
dict for {net names} $leaf_registers {
    foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [$iterm getInst]
        }
    }
}
proc nearest_leaf {x y} {
    global leaves
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    return $best
}
proc clock_input {inst} {
    $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}
set sram_cells {}
puts "\nSRAM clock pins: the cell that clocks each pin, the tree net that cell hangs on, and the registers below that net"
puts [format "  %-22s %-32s %-26s %5s %5s %8s %8s %7s %7s %7s %6s %8s" "SRAM pin" Cell "Tree net" Stage Regs "Regs off" "Pin off" \
          "Wire um" HPWL "w/o" "Reach" "Cap fF"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} {
            continue
        }
        set cell [driver_of [$iterm getNet]]
        set net [[clock_input $cell] getNet]
        set net_name [$net getName]
        dict set sram_cells [$cell getName] $net_name
        # Take the cell's branch as the distance to the nearest other pin of its net
        lassign [[clock_input $cell] getAvgXY] found x y
        set reach 1e18
        set added {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            set other_master [[$other_inst getMaster] getName]
            if {[string match ICG* $other_master] || [string match *_clock_buffer [$other_inst getName]]} {
                lappend added [$other_inst getName]
                continue
            }
            lassign [$other getAvgXY] found other_x other_y
            set reach [expr {min($reach, abs($other_x - $x) + abs($other_y - $y))}]
        }
        set offsets [lmap name [dict get $below $net_name] { expr {[dict get $arrival_late $name] - $mean} }]
        lassign [stats $offsets] regs off_low off_mean off_high
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        puts [format "  %-22s %-32s %-26s %5d %5d %+8.1f %+8.1f %7.1f %7.1f %7.1f %6.1f %8.1f" \
                  [regsub {\.u_macro/} [plain [$inst getName]]/[[$iterm getMTerm] getName] { }] [plain [$cell getName]] \
                  [plain $net_name] [dict get $net_stage $net_name] $regs $off_mean [expr {[late $pin] - $mean}] \
                  [net_length $net] [net_hpwl $net] [net_hpwl $net $added] [microns $reach] [wire_cap $net]]
    }
}

# Compare the SRAM regions
# For each SRAM pin, the nearest leaf and the nets one and two stages above its output, with
# the registers below each, so that both releases can be set side by side.
puts "\nNets above the leaf nearest each SRAM clock pin, and the offset of the registers below them (ps)"
puts [format "  %-22s %-28s %-28s %5s %7s %-28s %5s %7s" "SRAM pin" "Nearest leaf" "One above" Regs Mean "Two above" Regs Mean]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set leaf [nearest_leaf $x $y]
        set one [[$leaf findITerm A] getNet]
        set two [[clock_input [driver_of $one]] getNet]
        set line [format "  %-22s %-28s" [regsub {\.u_macro/} [plain [$inst getName]]/[[$iterm getMTerm] getName] { }] [plain [$leaf getName]]]
        foreach net [list $one $two] {
            set offsets [lmap name [dict get $below [$net getName]] { expr {[dict get $arrival_late $name] - $mean} }]
            lassign [stats $offsets] regs off_low off_mean off_high
            append line [format " %-28s %5d %+7.1f" [plain [$net getName]] $regs $off_mean]
        }
        puts $line
    }
}

# Check what the test_mode port drives
set clock_cells {}
dict for {level buffers} $stage_buffers {
    foreach inst $buffers {
        dict set clock_cells [$inst getName] 1
    }
}
puts "\nBuffers of the test_mode port and the clock network"
set buffers {}
set loads {}
set on_clock 0
set queue [list [[$block findBTerm test_mode] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[dict exists $clock_cells [$load getName]] || [[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
            incr on_clock
        }
        if {[string match BUF* $master]} {
            lappend buffers [format "%s %s at %s" [plain [$load getName]] $master [place_of $load]]
            lappend queue [[$load findITerm Y] getNet]
        } else {
            dict incr loads "[regsub {_ASAP7_75t_.*} $master {}]/[[$iterm getMTerm] getName]"
        }
    }
}
puts "  [llength $buffers] buffers: [join $buffers {, }]"
puts "  loads: [join [lmap {key value} $loads { string cat $value " " $key }] {, }]"
puts "  buffers or loads on the clock tree, or clock pins: $on_clock"
set foreign {}
set off_list 0
foreach name [dict keys $clock_cells] {
    if {![regexp {^clkbuf_} $name] && ![string match *_clock_buffer $name]} {
        lappend foreign [plain $name]
    }
    if {[[[$block findInst $name] getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
        incr off_list
    }
}
puts "  clock tree buffers [dict size $clock_cells], not named by the tree builder or the SRAM step [llength $foreign]\
      [lrange $foreign 0 5], masters outside the clock buffer list $off_list"

# Find the registers that the codeword inputs reach
# The walk crosses combinational cells only, so registers, SRAMs and clock gates end it.
set codeword_ports [lsort -dictionary [lmap port [get_ports {cw_valid cw_last cw_data[*]}] { get_full_name $port }]]
set cone {}
set seen {}
set queue [lmap port $codeword_ports { [$block findBTerm $port] getNet }]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            dict set cone [$inst getName] 1
        } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
            foreach next [$inst getITerms] {
                if {[$next isOutputSignal] && [$next getSigType] ni {POWER GROUND}} {
                    lappend queue [$next getNet]
                }
            }
        }
    }
}

# Report the clocks of the lane registers that the codeword inputs reach
# Setup gap is the reference's late arrival less the register's early one, hold gap the
# register's late arrival less the reference's early one. No common path is taken off between
# the reference and the register, so both gaps hold the derates of the whole tree.
set kinds {}
foreach name [dict keys $cone] {
    if {![string match u_lanes* $name]} {
        continue
    }
    regsub {^.*u_lane\.} [plain $name] {} kind
    regsub {\[[0-9]+\]} $kind {[*]} kind
    regsub {\$_.*} $kind {} kind
    dict lappend kinds $kind $name
}
puts "\nLane registers that cw_* reaches, by register (ps)"
puts [format "  %-22s %5s %25s %25s %25s" Register Count "Late - mean (low/mean/high)" "Setup gap (low/mean/high)" \
          "Hold gap (low/mean/high)"]
foreach kind [lsort [dict keys $kinds]] {
    set names [dict get $kinds $kind]
    set offsets [lmap name $names { expr {[dict get $arrival_late $name] - $mean} }]
    set setup_gaps [lmap name $names { expr {$reference_late - [dict get $arrival_early $name]} }]
    set hold_gaps [lmap name $names { expr {[dict get $arrival_late $name] - $reference_early} }]
    set line [format "  %-22s %5d" $kind [llength $names]]
    foreach values [list $offsets $setup_gaps $hold_gaps] {
        lassign [stats $values] n value_low value_mean value_high
        append line [format "   %+7.1f %+7.1f %+7.1f" $value_low $value_mean $value_high]
    }
    puts $line
}

# Report how the lane flip-flops are grouped on leaves
set lane_leaves {}
dict for {net names} $leaf_registers {
    set lanes [lsearch -all -inline -glob $names u_lanes*flip_q*]
    if {[llength $lanes]} {
        dict set lane_leaves $net [list [llength $lanes] [llength $names] \
            [llength [lsearch -all -inline -not -glob $names u_lanes*]]]
    }
}
set spreads {}
set leaf_means {}
dict for {net counts} $lane_leaves {
    set times [lmap name [lsearch -all -inline -glob [dict get $leaf_registers $net] u_lanes*flip_q*] { dict get $arrival_late $name }]
    lassign [stats $times] n time_low time_mean time_high
    lappend spreads [expr {$time_high - $time_low}]
    lappend leaf_means [expr {$time_mean - $mean}]
}
lassign [stats $spreads] n spread_low spread_mean spread_high
lassign [stats $leaf_means] n leaf_low leaf_mean leaf_high
set mixed [llength [lmap {net counts} $lane_leaves { if {[lindex $counts 2] == 0} continue; set net }]]
puts "\nLeaves of the lane flip_q registers"
puts [format "  %d leaves hold the 128 flip_q, %d of them also clock registers outside the lanes" [dict size $lane_leaves] $mixed]
puts [format "  spread of flip_q within a leaf %.1f to %.1f ps (mean %.1f), leaf means %+.1f to %+.1f ps from the tree's mean" \
          $spread_low $spread_high $spread_mean $leaf_low $leaf_high]

# Follow each codeword input through buffers to its loads
# Hold buffers are named hold* by the repair. A load that shares its net with an SRAM data pin
# behind hold buffers takes that SRAM's hold delay too.
proc buffered_loads {net holds} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set count [expr {$holds + [string match hold* [$inst getName]]}]
            lappend found {*}[buffered_loads [[$inst findITerm Y] getNet] $count]
        } else {
            set sram 0
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] isBlock]} {
                    set sram 1
                }
            }
            lappend found [list $iterm $holds $sram]
        }
    }
    return $found
}
set shared_lanes {}
puts "\nLane gate pins that cw_data reaches behind hold buffers shared with an SRAM data pin"
puts [format "  %-12s %-40s %6s" Port "Gate pin" Holds]
foreach port $codeword_ports {
    foreach item [buffered_loads [[$block findBTerm $port] getNet] 0] {
        lassign $item iterm holds sram
        set inst [$iterm getInst]
        if {$sram && $holds && ![[$inst getMaster] isBlock]} {
            dict lappend shared_lanes $port [$inst getName]
            puts [format "  %-12s %-40s %6d" $port "[plain [$inst getName]]/[[$iterm getMTerm] getName]" $holds]
        }
    }
}
puts "  ports with such a pin: [dict size $shared_lanes] of [llength $codeword_ports]"

# Time each codeword input into its lane's flip_q and into the SRAMs
# The slow corner gives setup paths, the fast corner hold paths.
set side [expr {$corner eq "fast" ? "min" : "max"}]
proc path_holds {path} {
    set count 0
    set delay 0.0
    set previous ""
    set start ""
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set time [get_property $point arrival]
        if {$start eq ""} {
            set start $time
        }
        if {[regexp {^hold[0-9]+/Y$} $name] && $previous ne ""} {
            incr count
            set delay [expr {$delay + $time - $previous}]
        }
        if {[regexp {/Y$} $name]} {
            set previous $time
        }
    }
    list $count $delay [expr {[get_property $path arrival] - $start - $delay}]
}
set lane_paths {}
set any_paths {}
foreach port $codeword_ports {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 400 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        lassign [path_holds $path] holds hold_delay other_delay
        set clock_pin [get_property $path endpoint_clock_pin]
        set capture 0.0
        if {$clock_pin ne "NULL" && $clock_pin ne ""} {
            set capture [expr {$side eq "max" ? [early $clock_pin] : [late $clock_pin]}]
        }
        set record [list $port $endpoint $slack $holds $hold_delay $other_delay $capture \
                        [expr {[get_property $path required] - ($side eq "max" ? $reference_late : $reference_early)}]]
        lappend any_paths $record
        if {[string match u_lanes*flip_q*/D $endpoint]} {
            lappend lane_paths $record
        }
    }
}
set lane_paths [lsort -real -index 2 $lane_paths]
set any_paths [lsort -real -index 2 $any_paths]
set title [expr {$side eq "max" ? "Setup" : "Hold"}]
puts "\n$title paths from cw_* (ps)"
puts "  Hold ps is the delay of the path's hold buffers and Rest that of the rest of the path from the port. Capture is the"
puts "  endpoint's clock arrival, Required the required time less the reference's clock arrival."
set header [format "  %-12s %-48s %7s %5s %8s %8s %8s %8s" Port Endpoint Slack Holds "Hold ps" Rest Capture Required]
puts $header
foreach record [lrange $any_paths 0 9] {
    puts [format "  %-12s %-48s %7.1f %5d %8.1f %8.1f %8.1f %8.1f" {*}$record]
}
puts "\n$title paths from cw_* into the lane flip_q, worst first (ps)"
puts $header
foreach record [lrange $lane_paths 0 11] {
    puts [format "  %-12s %-48s %7.1f %5d %8.1f %8.1f %8.1f %8.1f" {*}$record]
}
set by_holds {}
foreach record $lane_paths {
    dict lappend by_holds [lindex $record 3] [lindex $record 2]
}
puts "\n$title paths from cw_data and cw_valid into the lane flip_q, by hold buffers on the path"
puts [format "  %5s %6s %9s %9s %9s" Holds Paths "Slack low" Mean High]
foreach holds [lsort -integer [dict keys $by_holds]] {
    puts [format "  %5d %6d %9.1f %9.1f %9.1f" $holds {*}[stats [dict get $by_holds $holds]]]
}

# Take the SRAM clock cells off the tree on a placed stage
# Estimated wires follow the change, so this shows what the gates or buffers of the SRAM clock
# pins, with their wires, cost the registers below the same nets. Nothing is saved.
if {$placed} {
    # Take off release 3.0's copies of tree buffers, on which the gates hang, in place of the gates
    set taken {}
    dict for {name net} $sram_cells {
        set cell [$block findInst $name]
        set driver [driver_of [$block findNet $net]]
        if {$driver ne "NULL" && [string match *_gate_clock_buffer [$driver getName]]} {
            set cell $driver
        }
        set input [clock_input $cell]
        if {[$input getNet] ne "NULL"} {
            dict set taken [$cell getName] [[$input getNet] getName]
            $input disconnect
        }
    }
    estimate_parasitics -placement
    set without {}
    dict for {name net} $register_net {
        dict set without $name [late [get_pins "$name/CLK"]]
    }
    lassign [stats [dict values $without]] n low_without mean_without high_without
    puts "\nTree without the [dict size $taken] SRAM clock cells on it, estimated wires"
    puts [format "  insertion %.1f ps mean, %.1f to %.1f ps, skew %.1f ps (with them %.1f ps mean, skew %.1f ps)" \
              $mean_without $low_without $high_without [expr {$high_without - $low_without}] $mean [expr {$high - $low}]]
    puts [format "  %-28s %6s %14s %14s" Net Regs "Offset, with" "Offset, none"]
    foreach net [lsort -unique [dict values $taken]] {
        set names [dict get $below $net]
        lassign [stats [lmap name $names { dict get $arrival_late $name }]] n low_with mean_with high_with
        lassign [stats [lmap name $names { dict get $without $name }]] n low_none mean_none high_none
        puts [format "  %-28s %6d %+14.1f %+14.1f" [plain $net] $n [expr {$mean_with - $mean}] [expr {$mean_none - $mean_without}]]
    }
}
puts "\nDone"
