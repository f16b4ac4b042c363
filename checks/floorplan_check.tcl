# Floorplan and scan check
source flow/settings.tcl
set failures {}
set checked 0

proc fail {text} {
    global failures
    puts "FAIL: $text"
    lappend failures $text
}

proc pass {text} {
    global checked
    puts "pass: $text"
    incr checked
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_text {box} {
    format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [$block getDbUnitsPerMicron]
puts "Checking $::env(CHECK_DEF)"

# Starting utilization
# The cells are those of the floorplan's own layout, before placement, which holds the netlist
# that enters placement, with its scan flops.
set db [ord::get_db]
set start_area 0.0
set file [open $::env(CHECK_FLOORPLAN_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        if {[string match TAPCELL* $master_name]} {
            continue
        }
        set master [$db findMaster $master_name]
        set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $file
set start_share [expr {$start_area / ([microns [$core dx]] * [microns [$core dy]])}]
if {abs($start_share - $utilization) <= $utilization_tolerance} {
    pass [format "starting utilization %.1f%%" [expr {100 * $start_share}]]
} else {
    fail [format "starting utilization %.1f%%, not %.0f%% +/- %.0f" [expr {100 * $start_share}] \
              [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}

# Outline
set outline [expr {double([$die dx]) / [$die dy]}]
if {abs($outline - $aspect_ratio) <= 0.05} {
    pass [format "outline %.1f x %.1f um, %.2f:1" [microns [$die dx]] [microns [$die dy]] $outline]
} else {
    fail [format "outline %.2f:1, not %.1f:1" $outline $aspect_ratio]
}

# Find macros by kind
foreach {kind rule} $macro_kinds {
    lassign $rule master pattern
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set macros($kind) [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set counts [list chan [llength $macros(chan)] ckpt [llength $macros(ckpt)] dec [llength $macros(dec)] \
                osc [llength $macros(osc)]]
if {$counts eq {chan 2 ckpt 2 dec 2 osc 4}} {
    pass "macros found by kind: $counts"
} else {
    fail "macros found by kind: $counts"
}

# Keep-outs
# No row may come within the halo of a macro, and each pair's channel keeps its width.
set halo [expr {round($macro_halo * $grid)}]
set crowded 0
foreach inst [concat $macros(chan) $macros(ckpt) $macros(dec) $macros(osc)] {
    set box [$inst getBBox]
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$keep_out xMin] < [$row_box xMax] && [$row_box xMin] < [$keep_out xMax] &&
            [$keep_out yMin] < [$row_box yMax] && [$row_box yMin] < [$keep_out yMax]} {
            fail "row [$row getName] enters the keep-out of [$inst getName]"
            incr crowded
            break
        }
    }
}
if {!$crowded} {
    pass "no row within $macro_halo um of a macro"
}

# Pin sides
# Seen to fail on the stitched layout with one pin moved to the east edge by
#   sed '/- cw_data\[5\] /,/PLACED/s/PLACED ( [0-9]* /PLACED ( 149430 /' 3_2_scan_stitch.def
# gives "pin cw_data[5] lies on east, not west" and exit status 1.
set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set expected ""
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$expected eq ""} {
        continue
    }
    set box [$bterm getBBox]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {$expected ni $sides} {
        fail "pin $name lies on [expr {[llength $sides] ? $sides : {no edge}}], not $expected"
        incr wrong
    }
}
if {!$wrong} {
    pass "every pin on its side"
}

# Macro orientation and position by kind
# Channel SRAMs stand on the west edge with the codeword pins between them, or both below the
# pins where a grade sets channel_srams_below_pins, turned MY so that their pins face east.
# Checkpoint SRAMs stand at the north-west corner, turned as checkpoint_orients gives, MY for
# both unless a grade says otherwise. The 1R1W SRAMs stand on the south edge in pairs, MY then
# R0, whose pins face a shared channel. With release 3.0's settings, release 2.2's stitched layout
# fails "channel SRAMs both below the codeword pins" and "checkpoint SRAMs at the north-west
# corner, turned MY and R0".
foreach {name value} {checkpoint_orients {MY MY} channel_srams_below_pins 0} {
    if {![info exists $name]} {
        set $name $value
    }
}
proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } else {
        fail $text
    }
}
set codeword_low 1e12
set codeword_high -1e12
foreach bterm [$block getBTerms] {
    if {[string match cw_* [$bterm getName]]} {
        set codeword_low [expr {min($codeword_low, [[$bterm getBBox] yMin])}]
        set codeword_high [expr {max($codeword_high, [[$bterm getBBox] yMax])}]
    }
}
lassign $macros(chan) chan_low chan_high
expect {[$chan_low getOrient] eq "MY" && [$chan_high getOrient] eq "MY"} "channel SRAMs turned MY"
expect {[[$chan_low getBBox] xMin] == [$core xMin] && [[$chan_high getBBox] xMin] == [$core xMin]} \
    "channel SRAMs on the west edge"
if {$channel_srams_below_pins} {
    expect {[[$chan_low getBBox] yMax] <= [[$chan_high getBBox] yMin] && [[$chan_high getBBox] yMax] <= $codeword_low} \
        "channel SRAMs both below the codeword pins"
} else {
    expect {[[$chan_low getBBox] yMax] <= $codeword_low && [[$chan_high getBBox] yMin] >= $codeword_high} \
        "channel SRAMs below and above the codeword pins"
}
set corner_ok 1
foreach inst $macros(ckpt) orient $checkpoint_orients {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient || [$core yMax] - [$box yMax] > round(0.54 * $grid) ||
        [$box xMin] - [$core xMin] > [$core dx] / 3} {
        set corner_ok 0
    }
}
expect {$corner_ok} "checkpoint SRAMs at the north-west corner, turned [join [lsort -unique $checkpoint_orients] { and }]"
set south [lsort -integer -index 0 [lmap inst [concat $macros(dec) $macros(osc)] {
    list [[$inst getBBox] xMin] $inst
}]]
set pairs_ok 1
foreach {left right} $south {
    set left [lindex $left 1]
    set right [lindex $right 1]
    set channel [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" ||
        [[$left getBBox] yMin] != [$core yMin] || [[$right getBBox] yMin] != [$core yMin] ||
        abs($channel - $macro_channel) > 0.1} {
        set pairs_ok 0
        puts "  pair [$left getName] [$left getOrient], [$right getName] [$right getOrient], channel $channel um"
    }
}
expect {$pairs_ok} "1R1W SRAMs on the south edge in mirrored pairs around $macro_channel um channels"

# Register file region
set regions {}
foreach region [$block getRegions] {
    dict set regions [$region getName] $region
}
if {![dict exists $regions lanes] || ![dict exists $regions register_file]} {
    fail "regions lanes and register_file not found, only [dict keys $regions]"
} else {
    # A grade's regions may take more than one box, and a box of each must abut.
    set lanes_boxes [[dict get $regions lanes] getBoundaries]
    set file_boxes [[dict get $regions register_file] getBoundaries]
    set abutting 0
    foreach lanes_box $lanes_boxes {
        foreach box $file_boxes {
            set shared [expr {min([$lanes_box xMax], [$box xMax]) - max([$lanes_box xMin], [$box xMin])}]
            if {([$box yMin] == [$lanes_box yMax] || [$box yMax] == [$lanes_box yMin]) && $shared > 0} {
                set abutting 1
            }
        }
    }
    expect {$abutting} "register file region [join [lmap box $file_boxes { box_text $box }] { and }] abuts the lane region [join [lmap box $lanes_boxes { box_text $box }] { and }]"
    # A flop counts as inside when its centre is, since global placement is not yet legal.
    set storage 0
    set outside 0
    foreach inst [$block getInsts] {
        if {![regexp $register_file_storage [$inst getName]]} {
            continue
        }
        incr storage
        set group [$inst getGroup]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach box $file_boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set inside 1
            }
        }
        if {$group eq "NULL" || [$group getName] ne "register_file" || !$inside} {
            incr outside
            if {$outside <= 5} {
                puts "  [$inst getName] at [box_text $box] is outside the register file region"
            }
        }
    }
    expect {$storage > 0 && !$outside} "register file region holds all $storage storage flops ($outside outside)"
}

# Scan chains
# Each chain is followed from its scan_in port through the flops' SI and QN pins to its
# scan_out port.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}
set chains_found 0
set chains_ok 1
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_port [$block findBTerm "$scan_port_in\[$chain\]"]
    set out_port [$block findBTerm "$scan_port_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        fail "chain $chain has no ports"
        set chains_ok 0
        continue
    }
    set net [$in_port getNet]
    set length 0
    set clocks {}
    set last ""
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || $length > 10000} {
            break
        }
        incr length
        set last $next
        dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
        set net [[$next findITerm QN] getNet]
    }
    set reaches 0
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] eq [$out_port getNet]} {
            set reaches 1
        }
    }
    if {[lsearch -exact [$net getBTerms] $out_port] >= 0} {
        set reaches 1
    }
    set limit [expr {$scan_chain_max * (1 + $scan_chain_tolerance)}]
    set problems {}
    if {!$reaches} { lappend problems "does not reach $scan_port_out\[$chain\]" }
    if {$length == 0 || $length > $limit} { lappend problems "holds $length flops" }
    if {[dict size $clocks] != 1} { lappend problems "mixes clocks [dict keys $clocks]" }
    if {$last ne "" && [regexp $synchronizer_first_stage [$last getName]]} {
        lappend problems "ends on synchronizer stage [$last getName]"
    }
    if {[llength $problems]} {
        fail "chain $chain [join $problems {, }]"
        set chains_ok 0
    } else {
        incr chains_found
        puts "  chain $chain: $length flops on [dict keys $clocks]"
    }
}
expect {$chains_ok && $chains_found == $scan_chain_count} \
    "$chains_found scan chains of at most [expr {int($scan_chain_max * (1 + $scan_chain_tolerance))}] flops, one clock each"

# Routing layers
# Signals stay on M1 to the specification's top layer, which the flow's settings must name too.
set limits [open signoff/hotelier_bfd.limits.toml]
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> limit_layer
close $limits
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set settings_top [lindex [split $signal_layers -] 1]
set high_layers {}
foreach layer [list $settings_top [lindex [split $clock_layers -] 1] $pin_layer_horizontal $pin_layer_vertical] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend high_layers $layer
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend high_layers "[$net getName] on [[$shape getTechLayer] getName]"
            break
        }
    }
}
expect {![llength $high_layers]} "signals on M1 to $limit_layer [expr {[llength $high_layers] ? "except $high_layers" : ""}]"

# Verdict
if {[llength $failures]} {
    puts "Floorplan check: [llength $failures] failed, $checked passed"
    exit 1
}
puts "Floorplan check: all $checked passed"
