# Worst paths of the syndrome weight's stages and of dec_ready
source flow/common.tcl
set layout_stage $::env(PATHS_STAGE)
set out $::env(PATHS_OUT)
file mkdir $out

# Read the placed stage with estimated wires and ideal clocks
open_stage $layout_stage
estimate_parasitics -placement

proc instance_of {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return ""
    }
    string range $name 0 [expr {$slash - 1}]
}

# Count the cells of a path after its start, and the full adders among them
proc path_depth {path} {
    set instances {}
    foreach point [get_property $path points] {
        set instance [instance_of [get_property $point pin]]
        if {$instance ne "" && [lindex $instances end] ne $instance} {
            lappend instances $instance
        }
    }
    set start [instance_of [get_property $path startpoint]]
    if {$start ne "" && [lindex $instances 0] eq $start} {
        set instances [lrange $instances 1 end]
    }
    set end [instance_of [get_property $path endpoint]]
    if {$end ne "" && [lindex $instances end] eq $end} {
        set instances [lrange $instances 0 end-1]
    }
    set adders 0
    foreach instance $instances {
        if {[string match FA* [get_property [get_cells $instance] ref_name]]} {
            incr adders
        }
    }
    list [llength $instances] $adders
}

proc worst {options} {
    lindex [find_timing_paths -path_delay max {*}$options -group_path_count 1 -endpoint_path_count 1 \
                -sort_by_slack] 0
}

set file [open $out/stage_paths.txt w]
set details [open $out/stage_paths.rpt w]
proc line {text} {
    global file
    puts $text
    puts $file $text
}

proc report_worst {title options} {
    set path [worst $options]
    if {$path eq ""} {
        puts "FAIL: no path for $title"
        exit 1
    }
    lassign [path_depth $path] depth adders
    with_output_to_variable text {
        report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
            -format full -digits 1 -fields {fanout cap slew}
    }
    puts $::details "== $title\n$text"
    line [format "%-34s %7.1f  %2d cells, %d full adders  %s to %s" $title [get_property $path slack] $depth $adders \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

line "Stage paths of $layout_stage at the slow corner, func constraints, ideal clocks"
line [format "%-34s %7s  %s" "Endpoints" "Slack" "Depth and worst path"]

# Group the weight's registers by name
set weight_flops [get_cells -hierarchical -filter "is_sequential == true" u_weight.*]
set groups [dict create]
foreach cell $weight_flops {
    set name [get_full_name $cell]
    regsub {\[[0-9]+\].*$} $name {} base
    regsub {\$.*$} $base {} base
    dict lappend groups $base $cell
}
if {![dict size $groups]} {
    puts "FAIL: no registers in u_weight"
    exit 1
}

# Each register group of the weight as endpoint
foreach base [lsort [dict keys $groups]] {
    set pins [get_pins -of_objects [dict get $groups $base] -filter "direction == input"]
    set data_pins [lmap pin $pins {
        if {![get_property $pin is_register_clock] && ![string match */SI [get_full_name $pin]] && \
                ![string match */SE [get_full_name $pin]]} { set pin } else continue
    }]
    report_worst "to $base" [list -to $data_pins]
}

# The weight's last registers to the restart controller
set weight_clocks [get_pins -of_objects $weight_flops -filter "is_register_clock == true"]
set other_data [lmap pin [all_registers -data_pins] {
    if {[string match u_weight.* [get_full_name $pin]] || [string match */SI [get_full_name $pin]]} continue
    set pin
}]
report_worst "from u_weight to other registers" [list -from $weight_clocks -to $other_data]

# dec_ready and the status counters
report_worst "from dec_ready" [list -from [get_ports dec_ready]]
set regs_data [lmap pin [all_registers -data_pins] {
    if {![string match u_regs.* [get_full_name $pin]] || [string match */SI [get_full_name $pin]]} continue
    set pin
}]
report_worst "from dec_ready to u_regs" [list -from [get_ports dec_ready] -to $regs_data]

# Cell counts
set cells 0
set weight_cells 0
foreach inst [[top_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]] ||
        [string match FILLER* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match u_weight.* [$inst getName]]} {
        incr weight_cells
    }
}
line "Cells $cells, of them $weight_cells in u_weight and [llength $weight_flops] u_weight registers"
close $file
close $details
