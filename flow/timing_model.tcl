# Timing model of the block at one corner
source flow/common.tcl

# Read one corner alone
# A model written with several corners loaded takes the slow clock-to-output times at the fast one.
set corner $::env(MODEL_CORNER)
define_corners $corner
foreach lib [corner_libs [dict get $corner_names $corner]] {
    read_liberty -corner $corner $lib
}
read_db $build/6_final.odb

# Read the hand-off constraints without set_driving_cell
# A driving cell on the clock port would count into every arc of the model.
read_sdc $::env(MODEL_SDC)
read_spef -corner $corner $build/6_final.$corner.spef

# Time the inputs of each gate one by one, as the timers that read the model do
source $::env(MODEL_TIMING)
set model $::env(MODEL_LIB)
write_timing_model -corner $corner -library_name ${top}_$corner $model

# Replace the writer's first line, which gives its version and build, with one that names this script
set file [open $model]
set text [read $file]
close $file
if {[string match "*generated-by:*" [lindex [split $text \n] 0]]} {
    set text [string range $text [expr {[string first \n $text] + 1}] end]
}
set file [open $model w]
puts $file "/* Timing model of $top at the $corner corner, generated from the final layout by flow/timing_model.tcl */"
puts -nonewline $file $text
close $file
