# Functional round of the ECO
source flow/common.tcl
open_stage 6_1_eco {slow fast}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take back the hold buffers in front of the named ports' flip-flops where a grade asks
# On estimated wires the lanes' clocks arrived 20 to 25 ps later against the port budgets'
# reference than on extracted ones, so the hold repair of the tree and global route stages put
# two or three buffers too many in front of each lane flip-flop that the codeword ports reach,
# where the paths from cw_valid to every lane pass. Each chain of single-fanout hold buffers
# just ahead of such a flip-flop is taken out and its nets routed again, and the repair below
# puts back what hold on extracted wires needs.
if {[info exists hold_trim_ports]} {
    set trimmed {}
    set block [top_block]
    foreach endpoint [get_fanout -from [get_ports $hold_trim_ports] -endpoints_only] {
        set iterm [sta::sta_to_db_pin $endpoint]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
            set driver "NULL"
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "NULL" || ![regexp {^hold[0-9]+$} [$driver getName]] ||
                ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            lappend trimmed [$driver getName]
            set net [[$driver findITerm A] getNet]
        }
    }
    set trimmed [lsort -unique $trimmed]
    puts "Hold buffers taken back ahead of the flip-flops of $hold_trim_ports: [llength $trimmed]"
    if {[llength $trimmed]} {
        global_route -start_incremental
        set merged {}
        foreach name $trimmed {
            set buffer [$block findInst $name]
            lappend merged [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
        }
        remove_buffers {*}$trimmed
        foreach name [lsort -unique $merged] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_signal_layer \
            -output_drc $build/6_final_trim_drc.rpt
        puts "Router violations: [detailed_route_num_drvs]"
    }
}

# Repair on extracted wires
# Each round repairs slew, capacitance, setup and hold, routes the changed nets again and
# extracts anew, and a round that loses is taken back.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
set routing [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_signal_layer]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extraction -route_args $routing

# Route once more
# Extraction drops the router's patches, so the last route puts them back before saving.
detailed_route {*}$routing -output_drc $build/6_final_drc.rpt
puts "Router violations: [detailed_route_num_drvs]"

# Route the nets of the last violations again
# Violations between two nets at their pins stay where the router left them. Their wires are
# taken up and the nets routed again from global routes, for at most route_closing_rounds rounds.
for {set round 1} {$round <= $route_closing_rounds && [detailed_route_num_drvs] > 0} {incr round} {
    set report [open $build/6_final_drc.rpt]
    set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $report]] { set name }]]
    close $report
    puts "Round $round: routing [llength $names] nets again: [join $names {, }]"
    global_route -start_incremental
    foreach name $names {
        set wire [[[top_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$routing -output_drc $build/6_final_drc.rpt
    puts "Router violations: [detailed_route_num_drvs]"
}
check_antennas

# Fill every gap in the rows again; the taps stay where they are
filler_placement $filler_masters
global_connect
check_placement -verbose
save_stage 6_final
