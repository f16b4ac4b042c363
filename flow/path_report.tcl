# Worst paths of the final layout
set session_threads [ord::thread_count]
source flow/common.tcl
set_thread_count $session_threads
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set out $::env(PATHS_OUT)
file mkdir $out
# A placed stage is timed with estimated wires and ideal clocks.
set layout_stage 6_final
if {[info exists ::env(PATHS_STAGE)]} {
    set layout_stage $::env(PATHS_STAGE)
}
set placed [expr {$layout_stage ne "6_final"}]

# Read the corner's libraries, the layout and its parasitics
define_corners $corner
foreach lib [corner_libs [dict get $corner_names $corner]] {
    read_liberty -corner $corner $lib
}
read_db $build/$layout_stage.odb
if {!$placed} {
    read_spef -corner $corner $build/6_final.$corner.spef
}

# Check that every driven net has parasitics
# A net that the file lacks would be timed without wires. Only outputs left unconnected
# (the unused carry of some full adders) may go without.
set annotation ""
if {!$placed} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
}
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [get_property [get_pins $name] net] ne "NULL"} {
        if {[incr unannotated] <= 10} {
            puts "FAIL: $name drives a net without parasitics"
        }
    }
}
if {$unannotated} {
    puts "FAIL: $unannotated driven nets without parasitics"
    exit 1
}
if {!$placed} {
    puts "Parasitics of $build/6_final.$corner.spef cover every driven net"
}

# Read the mode's constraints
# The parasitics are read first, so that at_mean_arrival picks the port budgets' reference
# register on the extracted clock tree, as sign-off does. Read before the parasitics, the SDC
# takes a register picked on a tree without wires, which arrives 6.5 ps later at SS.
set ::clock_tree_built [expr {!$placed}]
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
source $platform_dir/setRC.tcl
if {$placed} {
    estimate_parasitics -placement
}
if {$placed} {
    set reference "the ideal clock edge"
} else {
    set reference [get_full_name [lindex [at_mean_arrival core_clk] end]]
}
puts "core_clk port budgets count from $reference"

# Name the flops and the SRAMs
set macros {}
set flops {}
set macro_names {}
foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] in $macro_masters} {
        lappend macros $cell
        dict set macro_names [get_full_name $cell] 1
    } else {
        lappend flops $cell
    }
}
set core_flops [lmap cell [all_registers -cells -clock core_clk] {
    if {[dict exists $macro_names [get_full_name $cell]]} continue
    set cell
}]

proc ports {pattern direction} {
    get_ports -filter "direction == $direction" $pattern
}

proc instance_of {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return ""
    }
    string range $name 0 [expr {$slash - 1}]
}

proc worst_path {min_max options} {
    lindex [find_timing_paths -path_delay $min_max {*}$options -group_path_count 1 -endpoint_path_count 1 \
                -sort_by_slack] 0
}

# Trim a path report
# The excerpt leaves out the path type, repeated blank lines and the recap of arrival and
# required times below the required time.
proc excerpt {min_max path} {
    set options [list -path_delay $min_max -from [get_property $path startpoint] \
                     -to [get_property $path endpoint] -format full -digits 1 \
                     -group_path_count 1 -endpoint_path_count 1]
    with_output_to_variable text { report_checks {*}$options }
    set kept {}
    set recap 0
    foreach line [split [string trim $text] \n] {
        if {[string match "Path Type:*" $line]} {
            continue
        }
        if {[string trim $line] eq "" && [lindex $kept end] eq ""} {
            continue
        }
        if {$recap} {
            if {[string match "*slack (*" $line]} {
                lappend kept $line
                set recap 0
            }
            continue
        }
        lappend kept $line
        if {[string match "*data required time*" $line]} {
            set recap 1
        }
    }
    join $kept \n
}

proc endpoints_line {path} {
    format "%s to %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Worst path of each group, table first
proc write_groups {file min_max groups} {
    set table {}
    set excerpts {}
    foreach {title options} $groups {
        set path [worst_path $min_max $options]
        if {$path eq ""} {
            puts "FAIL: no $min_max path in the group $title"
            exit 1
        }
        set slack [get_property $path slack]
        puts [format "%-32s %8.1f ps  %s" $title $slack [endpoints_line $path]]
        lappend table [format "%-32s %8.1f  %s" $title $slack [endpoints_line $path]]
        lappend excerpts "== $title\n\n[excerpt $min_max $path]\n"
    }
    puts $file [format "%-32s %8s  %s" Group "Slack" "Worst path"]
    puts $file [join $table \n]
    puts $file ""
    puts $file [join $excerpts \n]
}

proc write_group_slacks {file title min_max corner} {
    with_output_to_variable text { report_group_slacks $title $min_max $corner }
    puts -nonewline $text
    puts $file $text
}

# Hold in the mode at the fast corner
if {$corner eq "fast"} {
    set file [open $out/hold_${corner}_$mode.rpt w]
    puts $file "Hold of $layout_stage at the $corner corner, $mode constraints"
    puts $file "core_clk port budgets count from $reference\n"
    write_group_slacks $file "Hold at the $corner corner, $mode mode" min $corner
    set data_pins [lmap pin [all_registers -data_pins] {
        if {[string match */SI [get_full_name $pin]]} continue
        set pin
    }]
    write_groups $file min [list "worst hold" {} "worst hold, SI pins left out" [list -to $data_pins]]
    close $file
    puts "Wrote $out/hold_${corner}_$mode.rpt"
    exit
}

# Setup groups at the slow corner
set groups [list \
    "core_clk register to register" [list -from $core_flops -to $core_flops] \
    "SRAM output to register" [list -from $macros -to $flops] \
    "register to SRAM input" [list -from $flops -to $macros] \
    "cw_* inputs" [list -from [ports cw_* input]] \
    "cw_* outputs" [list -from [all_registers -clock_pins] -to [ports cw_* output]] \
    "dec_* inputs" [list -from [ports dec_* input]] \
    "dec_* outputs" [list -from [all_registers -clock_pins] -to [ports dec_* output]] \
    "reg_* inputs" [list -from [ports reg_* input]] \
    "reg_* outputs" [list -from [all_registers -clock_pins] -to [ports reg_* output]] \
    "max delay core_clk to fab_clk" [list -from [get_clocks core_clk] -to [get_clocks fab_clk]] \
    "max delay fab_clk to core_clk" [list -from [get_clocks fab_clk] -to [get_clocks core_clk]] \
    "max delay from core_rst_n" [list -from [get_ports core_rst_n]] \
    "max delay from fab_rst_n" [list -from [get_ports fab_rst_n]] \
    "max delay from scan_in" [list -from [get_ports scan_in*]]]

set file [open $out/setup_$corner.rpt w]
puts $file "Setup of $layout_stage at the $corner corner, $mode constraints"
puts $file "core_clk port budgets count from $reference\n"
write_group_slacks $file "Setup at the $corner corner, $mode mode" max $corner
write_groups $file max $groups
close $file
puts "Wrote $out/setup_$corner.rpt"

# Stages of the core_clk endpoints
# An endpoint goes with the stage whose logic ends at it: a register named for stage X
# (decision_p, syndrome_f) is loaded at the end of the stage before X. Paths that start
# or end on an SRAM, and scan data inputs, are counted apart.
set stage_map {
    {^u_sched\.[a-z_]+_p[[$]} R
    {^u_sched\.[a-z_]+_f[[$]} P
    {^u_sched\.[a-z_]+_q[[$]} F
    {^u_sched\.} I
    {^u_synd_rf\.read_data} R
    {^u_lanes\..*\.(decision|channel|counter)_p} R
    {^u_lanes\..*\.(syndrome|decision|counter|mismatch)_f} P
    {^u_lanes\..*\.flip_q} F
    {^u_synd_rf\.write_(data|select)_w} Q
    {^u_synd_rf\.rows} W
    {^u_synd_rf\.(shadow|restore_row)} restart
    {^u_weight\.} weight
    {^u_restart\.} restart
}
set stages {I R P F Q W weight restart {SRAM paths} scan other}

proc stage_of {path} {
    global stage_map macro_names
    set start [instance_of [get_property $path startpoint]]
    set end_pin [get_full_name [get_property $path endpoint]]
    set end [instance_of [get_property $path endpoint]]
    if {[dict exists $macro_names $start] || [dict exists $macro_names $end]} {
        return [list {SRAM paths} ""]
    }
    if {[string match */SI $end_pin]} {
        return [list scan ""]
    }
    foreach {pattern stage} $stage_map {
        if {[regexp $pattern $end]} {
            return [list $stage ""]
        }
    }
    regexp {^([^.]+)} $end -> unit
    list other $unit
}

proc core_ends {options} {
    find_timing_paths -path_delay max -path_group core_clk {*}$options -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack
}

# Count the endpoints by stage
# The stages count the paths between registers and SRAMs. Port paths are counted apart,
# because an input port also reaches some pipeline registers (cw_data to flip_q) with its
# own budget.
set period [get_property [get_clocks core_clk] period]
set window [expr {0.05 * $period}]
set ends [core_ends {}]
set register_ends [core_ends [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
set port_ends [concat [core_ends [list -from [all_inputs]]] [core_ends [list -to [all_outputs]]]]
if {![llength $ends] || ![llength $register_ends] || ![llength $port_ends]} {
    puts "FAIL: a set of core_clk endpoints is empty"
    exit 1
}
set counts [dict create]
foreach stage [concat $stages {{port paths}}] {
    dict set counts $stage {within 0 within10 0 within15 0 total 0 worst {}}
}
set near {}
set other_units [dict create]
set worst_paths [dict create]

proc count_end {path stage unit} {
    global counts near other_units window worst_paths
    set slack [get_property $path slack]
    dict with counts $stage {
        incr total
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            dict set worst_paths $stage [endpoints_line $path]
        }
        if {$slack < $window} {
            incr within
        }
        if {$slack < 2 * $window} {
            incr within10
        }
        if {$slack < 3 * $window} {
            incr within15
        }
    }
    if {$slack < $window} {
        lappend near [list $slack [format "%7.1f  %-10s %s  from %s" $slack $stage \
                                       [get_full_name [get_property $path endpoint]] \
                                       [get_full_name [get_property $path startpoint]]]]
        if {$unit ne ""} {
            dict incr other_units $unit
        }
    }
}

foreach path $register_ends {
    count_end $path {*}[stage_of $path]
}
foreach path $port_ends {
    count_end $path {port paths} ""
}
set near [lmap entry [lsort -real -index 0 $near] { lindex $entry 1 }]

# Take a path apart into cells and wires
# Consecutive points on one instance are a cell arc, the others a wire, whose delay is the
# interconnect's own. A register start adds its clock-to-output time, from the late rising
# arrival at its clock pin.
proc path_makeup {path} {
    set start [get_property $path startpoint]
    set points [get_property $path points]
    set begin [get_property [lindex $points 0] arrival]
    set cell_delay 0.0
    set wire_delay 0.0
    set cells {}
    if {[instance_of $start] ne ""} {
        set register [get_cells -of_objects $start]
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin is_register_clock]} {
                set begin [get_property $pin arrival_max_rise]
            }
        }
        # An ideal clock reaches the register at the edge itself.
        if {$::placed} {
            set begin 0.0
        }
        set cell_delay [expr {[get_property [lindex $points 0] arrival] - $begin}]
        lappend cells [list [get_full_name $register] [get_property $register ref_name]]
    }
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set instance [instance_of $pin]
        if {$previous ne ""} {
            lassign $previous previous_instance previous_arrival
            set delay [expr {$arrival - $previous_arrival}]
            if {$instance ne "" && $instance eq $previous_instance} {
                set cell_delay [expr {$cell_delay + $delay}]
                if {[lindex $cells end 0] ne $instance} {
                    lappend cells [list $instance [get_property [get_cells $instance] ref_name]]
                }
            } else {
                set wire_delay [expr {$wire_delay + $delay}]
            }
        }
        set previous [list $instance $arrival]
    }
    set total [expr {$cell_delay + $wire_delay}]
    set masters [dict create]
    set flavours [dict create R 0 L 0 SL 0]
    set buffers 0
    foreach cell $cells {
        set master [lindex $cell 1]
        dict incr masters [regsub {_ASAP7_75t_.*} $master {}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            dict incr flavours $flavour
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            incr buffers
        }
    }
    set lines {}
    lappend lines [format "  %s, slack %.1f ps" [endpoints_line $path] [get_property $path slack]]
    set origin [expr {[instance_of $start] eq "" ? "port" : "clock pin"}]
    lappend lines [format "  data path from the %s %.1f ps: cells %.1f ps (%.0f%%), wires %.1f ps (%.0f%%)" $origin $total \
                       $cell_delay [expr {100.0 * $cell_delay / $total}] $wire_delay [expr {100.0 * $wire_delay / $total}]]
    set depth [expr {[llength $cells] - ([instance_of $start] ne "")}]
    lappend lines [format "  logic depth %d cells after the start, %d of them buffers or inverters" \
                       $depth $buffers]
    lappend lines "  flavours: [join [lmap {key value} $flavours { list $key $value }] {, }]"
    set kinds [lsort -stride 2 -index 1 -integer -decreasing $masters]
    lappend lines "  cells: [join [lmap {key value} $kinds { format {%d %s} $value $key }] {, }]"
    join $lines \n
}

# Write the near-critical endpoints
set file [open $out/near_critical.txt w]
puts $file "Near-critical core_clk endpoints of $layout_stage at the $corner corner, $mode constraints"
puts $file [format "Period %.1f ps, window %.1f ps (5%%), %d endpoints timed on core_clk" $period $window [llength $ends]]
puts $file "Endpoints with less slack than 5%, 10% and 15% of the period, by stage"
puts $file "A wire's delay is that of the interconnect, and its load counts in the delay of its driver.\n"
puts $file [format "%-12s %7s %7s %7s %10s %12s" Stage 5% 10% 15% Endpoints "Worst slack"]
foreach stage [concat $stages {{port paths}}] {
    dict with counts $stage {
        set worst_text [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
        puts $file [format "%-12s %7d %7d %7d %10d %12s" $stage $within $within10 $within15 $total $worst_text]
        puts [format "Stage %-12s %5d within %.1f ps of %d, worst %s" $stage $within $window $total $worst_text]
    }
}
if {[dict size $other_units]} {
    puts $file "\nOther endpoints in the window by unit: [join [lmap {key value} $other_units { format {%s %d} $key $value }] {, }]"
}
puts $file "\nWorst path of each stage"
foreach stage [concat $stages {{port paths}}] {
    if {[dict exists $worst_paths $stage]} {
        puts $file [format "%-12s %7.1f  %s" $stage [dict get $counts $stage worst] [dict get $worst_paths $stage]]
    }
}
puts $file "\nWorst core_clk path"
puts $file [path_makeup [lindex $ends 0]]
puts $file "\nWorst core_clk path between registers"
puts $file [path_makeup [lindex $register_ends 0]]
puts $file "\nEndpoints in the window, worst first"
puts $file [format "%7s  %-10s %s" Slack Stage "Endpoint and start"]
puts $file [join $near \n]
close $file
puts "Wrote $out/near_critical.txt"
