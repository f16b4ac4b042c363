# Scan chain stitching by location
source flow/common.tcl
open_stage 3_1_global_place
set block [top_block]
set db [ord::get_db]

# Follow a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

proc port_net {name} {
    set block [top_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc location {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc place_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Sort scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni $chain_clock_order} {
        error "scan flop [$inst getName] has no clock from $chain_clock_order"
    }
    dict lappend flops $port $inst
}
dict for {port list} $flops {
    puts "Scan flops on $port: [llength $list]"
}

# Share the chains between the clocks, at least one each
set chains_left $scan_chain_count
set clocks_left [llength $chain_clock_order]
set shares {}
foreach port [lreverse $chain_clock_order] {
    incr clocks_left -1
    set count [llength [dict get $flops $port]]
    if {$clocks_left == 0} {
        set share $chains_left
    } else {
        set share [expr {max(1, ($count + $scan_chain_max - 1) / $scan_chain_max)}]
    }
    dict set shares $port $share
    incr chains_left -$share
}

# The constraints time the last chain's ports on fab_clk and all others on core_clk.
if {[dict get $shares fab_clk] != 1 || $chains_left != 0} {
    error "chains by clock $shares do not match the constraints, which give fab_clk the last chain alone"
}

# Order each clock's flops into chains
# Each chain takes a vertical strip of the core and runs up its west half and down its east half,
# so that it starts and ends near the south edge where the scan ports are.
set chains {}
foreach port $chain_clock_order {
    set share [dict get $shares $port]
    set placed [lmap inst [dict get $flops $port] { list {*}[location $inst] $inst }]
    set placed [lsort -integer -index 0 $placed]
    set count [llength $placed]
    for {set chain 0} {$chain < $share} {incr chain} {
        set first [expr {$chain * $count / $share}]
        set last [expr {($chain + 1) * $count / $share - 1}]
        set strip [lrange $placed $first $last]
        set middle [expr {[llength $strip] / 2}]
        set west [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
        set east [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
        lappend chains [list $port [lmap item [concat $west $east] { lindex $item 2 }]]
    }
}

# Keep a synchronizer's first stage off the end of a chain
set index 0
foreach chain $chains {
    lassign $chain port members
    set end [expr {[llength $members] - 1}]
    set last $end
    while {$last >= 0 && [regexp $synchronizer_first_stage [[lindex $members $last] getName]]} {
        incr last -1
    }
    if {$last < 0} {
        error "chain $index holds synchronizer stages only"
    }
    if {$last != $end} {
        set moved [lindex $members $last]
        set members [linsert [lreplace $members $last $last] end $moved]
        lset chains $index [list $port $members]
    }
    incr index
}

# Drop what drives the scan outputs now
proc drop_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
    }
}

# Stitch
set buffer_master [$db findMaster $scan_out_buffer]
set index 0
foreach chain $chains {
    lassign $chain port members
    set previous [port_net "$scan_port_in\[$index\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
            $output connect $previous
        }
    }
    set out_net [port_net "$scan_port_out\[$index\]"]
    drop_driver $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set bterm [$block findBTerm "$scan_port_out\[$index\]"]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    place_near $buffer [expr {max([$core xMin], min([$core xMax], [$box xMin]))}] \
        [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
    puts "Chain $index on $port: [llength $members] flops"
    incr index
}

# Add spare cells
source flow/spare_cells.tcl

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Buffer scan enable
# Sinks are split in halves along the longer side until each group fits one buffer, level by level.
proc split_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap item $sinks { lindex $item 0 }]
    set ys [lmap item $sinks { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set middle [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
        [split_groups [lrange $sorted $middle end] $limit]
}
proc collapse_buffers {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output eq "NULL"} {
            continue
        }
        collapse_buffers $output
        foreach sink [$output getITerms] {
            $sink disconnect
            $sink connect $net
        }
        odb::dbNet_destroy $output
    }
}
set enable_net [port_net $scan_enable_port]
$enable_net setDoNotTouch 0
collapse_buffers $enable_net
set enable_master [$db findMaster $scan_buffer]
set sinks {}
foreach iterm [$enable_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
        lappend sinks [list {*}[location [$iterm getInst]] $iterm]
    }
}
set level 0
while {[llength $sinks] > $scan_enable_fanout} {
    set next {}
    set number 0
    foreach group [split_groups $sinks $scan_enable_fanout] {
        set name "scan_enable_${level}_$number"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $enable_master "${name}_buffer"]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach item $group {
            lassign $item sink_x sink_y iterm
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        place_near $buffer $x $y
        set input [$buffer findITerm A]
        $input connect $enable_net
        lappend next [list [expr {int($x)}] [expr {int($y)}] $input]
        incr number
    }
    puts "Scan enable level $level: $number buffers"
    set sinks $next
    incr level
}

# Drive the tree from one buffer beside the port
# The port itself keeps a single load, and repair can buffer the net behind it, which the
# port's own net, left alone from placement on, does not allow.
set root_net [odb::dbNet_create $block scan_enable_root]
set root [odb::dbInst_create $block $enable_master scan_enable_root_buffer]
[$root findITerm Y] connect $root_net
foreach item $sinks {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $enable_net
set box [[$block findBTerm $scan_enable_port] getBBox]
set core [$block getCoreArea]
place_near $root [expr {max([$core xMin], min([$core xMax], [$box xMin]))}] \
    [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
global_connect

save_stage 3_2_scan_stitch
