# Abstract and netlist of the block
source flow/common.tcl
set views $::env(VIEWS)
read_libraries
read_db $build/6_final.odb

# Write the views
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog $views/$top.v

# Mark the views as generated
# The writer's own first line gives its version and build, so a tool update alone would change
# the committed views. It is replaced by a line that names this script.
proc mark_generated {path line} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[string match "*generated-by:*" [lindex [split $text \n] 0]]} {
        set text [string range $text [expr {[string first \n $text] + 1}] end]
    }
    set file [open $path w]
    puts $file $line
    puts -nonewline $file $text
    close $file
}
mark_generated $views/$top.lef "# Abstract of $top, generated from the final layout by flow/views.tcl"
mark_generated $views/$top.v "// Routed netlist of $top, generated from the final layout by flow/views.tcl"
