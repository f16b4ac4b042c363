# Abstract, netlist and constraints of the block
source flow/common.tcl
set views $::env(VIEWS)
read_libraries
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# Write the views
write_abstract_lef $views/$top.lef
write_verilog $views/$top.v
write_sdc -map_hpins $views/$top.sdc

# Mark the netlist as generated
# The other views begin with a line of their own that says so.
set file [open $views/$top.v]
set netlist [read $file]
close $file
set file [open $views/$top.v w]
puts $file "// Routed netlist of $top, generated from the final layout by flow/views.tcl"
puts -nonewline $file $netlist
close $file
