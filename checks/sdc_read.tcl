# Hand-off constraints read alone
source flow/common.tcl
read_libraries
read_db $build/6_final.odb
set sdc $::env(CHECK_SDC)

# Read the constraints first and alone, and take any warning as a failure
with_output_to_variable messages {read_sdc $sdc}
set problems [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]

# Time every clock through the routed tree
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        lappend problems "[get_name $clock] is not propagated through the block's clock tree"
    }
}
foreach problem $problems {
    puts "FAIL: $sdc: $problem"
}
if {[llength $problems]} {
    exit 1
}

# Report what was read
set clocks [lmap clock [all_clocks] { format "%s %g ps" [get_name $clock] [get_property $clock period] }]
puts "pass: $sdc read alone without a warning, clocks propagated: [join $clocks {, }]"
