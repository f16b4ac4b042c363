# Global placement
source flow/common.tcl
open_stage 2_2_scan_swap

# Leave scan enable to the stitching step, which buffers it by location
set enable_net [[[top_block] findBTerm $scan_enable_port] getNet]
$enable_net setDoNotTouch 1

# Place
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Cap the cell density where a grade asks
# Each cap is a box in microns and the highest share of it, in percent, that cells may take. The
# caps guide global placement alone: taps stand under them, which detailed placement refuses.
set density_blockages {}
if {[info exists density_caps]} {
    foreach cap $density_caps {
        lassign $cap left bottom right top density
        lappend density_blockages [create_blockage -region [list $left $bottom $right $top] -max_density $density]
        puts [format "Density cap %d%% in (%.2f %.2f) (%.2f %.2f)" $density $left $bottom $right $top]
    }
}
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed \
    -routability_target_rc_metric $place_routing_target
foreach blockage $density_blockages {
    odb::dbBlockage_destroy $blockage
}

# Move the SRAMs' own gates into their channels
# Synthesis left the write data logic of each SRAM in its module. Global placement keeps out of
# the channels and left these gates in the free corner west of the SRAM row, whence their wires
# crossed the first SRAM. Each gate that drives an SRAM pin goes beside that pin, and each gate
# behind it to the middle of what it drives; detailed placement makes them legal.
proc wrapper_sinks {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            if {$sink ne $iterm} {
                lappend sinks $sink
            }
        }
    }
    return $sinks
}
set block [top_block]
set wrappers {}
foreach inst [$block getInsts] {
    if {[regexp $sram_gates [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend wrappers $inst
    }
}
set placed {}
foreach inst $wrappers {
    foreach sink [wrapper_sinks $inst] {
        set macro [$sink getInst]
        if {[[$macro getMaster] isBlock]} {
            lassign [$sink getAvgXY] found x y
            set outward [expr {[[$macro getBBox] xMin] >= $x ? -1 : 1}]
            $inst setLocation [expr {$x + $outward * [dbu $macro_halo] - ($outward < 0 ? [[$inst getMaster] getWidth] : 0)}] $y
            dict set placed $inst 1
            break
        }
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $wrappers {
        if {[dict exists $placed $inst]} {
            continue
        }
        set xs {}
        set ys {}
        foreach sink [wrapper_sinks $inst] {
            if {[dict exists $placed [$sink getInst]]} {
                lassign [[$sink getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            dict set placed $inst 1
        }
    }
}
puts "Moved [dict size $placed] of [llength $wrappers] SRAM gates into their channels"

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 3_1_global_place
