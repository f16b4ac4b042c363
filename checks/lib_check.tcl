# Port timing for the timing model check
source flow/common.tcl

# Read one corner alone, as the model was written, with its constraints and timer settings
set corner $::env(CHECK_CORNER)
define_corners $corner
foreach lib [corner_libs [dict get $corner_names $corner]] {
    read_liberty -corner $corner $lib
}
read_db $build/6_final.odb
read_sdc $::env(CHECK_SDC)
read_spef -corner $corner $build/6_final.$corner.spef
source $::env(MODEL_TIMING)
set figures $::env(CHECK_FIGURES)
write_sdc $figures.sdc
puts "Wrote the constraints as read to $figures.sdc"

set out [open $figures w]

# Record the shortest period of each clock, as the constraints give it
with_output_to_variable periods {report_clock_min_period}
foreach line [split $periods \n] {
    if {[regexp {^(\S+) period_min = (\S+)} $line -> clock period]} {
        puts $out "period $clock $period"
    }
}

# Lift the port exceptions and the clock uncertainty
# A timing model carries neither: the model writer times a bounded reset or scan input against its
# clock as it times any input, and the level above adds its own uncertainty.
foreach port [all_inputs] {
    unset_path_exceptions -from $port
}
foreach port [all_outputs] {
    unset_path_exceptions -to $port
}
set_clock_uncertainty 0 [all_clocks]

# Load each output at a point of its tables, and read the pairs of ports the model joins
source $::env(CHECK_LOADS)

proc clock_name {path side} {
    set clock [get_property $path ${side}_clock]
    if {$clock eq ""} {
        return -
    }
    get_name $clock
}

# Time each input to the registers and macros
# An input's setup in the model is the capture edge less the slack and the port's arrival, and its
# hold is the arrival less the slack, for a path that starts and ends on one clock.
set_false_path -from [all_inputs] -to [all_outputs]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs 0
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    incr inputs
    foreach edge {rise fall} {
        foreach {min_max check} {max setup min hold} {
            foreach path [find_timing_paths -from $port -${edge}_from $port -path_delay $min_max -group_path_count 1] {
                set launch [clock_name $path startpoint]
                set capture [clock_name $path endpoint]
                set start [get_property [lindex [get_property $path points] 0] arrival]
                set slack [get_property $path slack]
                if {$launch ne $capture} {
                    puts $out [format "crossing %s %s %s %s %s" [get_full_name $port] $edge $check $launch $capture]
                    continue
                }
                if {$check eq "setup"} {
                    set value [expr {[get_property [get_clocks $capture] period] - $slack - $start}]
                } else {
                    set value [expr {$start - $slack}]
                }
                puts $out [format "%s %s %s %s %.3f %s" $check [get_full_name $port] $edge $capture $value \
                               [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}
puts "Timed $inputs inputs"

# Time each output from the registers and macros
# The model writer leaves the derates out of the delay arcs, for the level above to apply.
unset_timing_derate
set outputs 0
foreach port [all_outputs] {
    incr outputs
    foreach edge {rise fall} {
        foreach min_max {max min} {
            foreach path [find_timing_paths -to $port -${edge}_to $port -path_delay $min_max -group_path_count 1] {
                set launch [clock_name $path startpoint]
                if {$launch ne [clock_name $path endpoint]} {
                    puts $out [format "crossing %s %s %s %s %s" [get_full_name $port] $edge $min_max $launch \
                                   [clock_name $path endpoint]]
                    continue
                }
                puts $out [format "output %s %s %s %s %.3f %s" [get_full_name $port] $edge $min_max $launch \
                               [get_property $path arrival] [get_full_name [get_property $path startpoint]]]
            }
        }
    }
}
puts "Timed $outputs outputs"

# Time the paths from input to output port that the model has arcs for
unset_path_exceptions -from [all_inputs] -to [all_outputs]
foreach pair $combinational_pairs {
    lassign $pair from to
    foreach edge {rise fall} {
        foreach min_max {max min} {
            foreach path [find_timing_paths -from [get_ports $from] -to [get_ports $to] -${edge}_to [get_ports $to] \
                              -path_delay $min_max -group_path_count 1] {
                set start [get_property [lindex [get_property $path points] 0] arrival]
                puts $out [format "combinational %s %s %s %s %.3f" $from $to $edge $min_max \
                               [expr {[get_property $path arrival] - $start}]]
            }
        }
    }
}
puts "Timed [llength $combinational_pairs] pairs of input and output ports"

close $out
puts "Wrote $figures"
