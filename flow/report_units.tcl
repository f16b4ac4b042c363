# Cell count by unit
source flow/common.tcl
read_physical_libraries
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
set block [top_block]

# Count cells and area under each top-level instance name
# Cells that synthesis made at the top itself carry no unit name.
set counts {}
set areas {}
set flavours {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_[A-Za-z0-9_]+|gen_[A-Za-z0-9_]+)} $name -> unit]} {
        regsub {[0-9]+$} $unit "" unit
    } else {
        set unit top
    }
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [instance_area $inst]}]
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
    if {[info exists flavour]} {
        dict incr flavours $flavour
        unset flavour
    }
}

# Report
set total [llength [$block getInsts]]
puts [format "%-16s %8s %10s" unit cells "area um2"]
foreach unit [lsort [dict keys $counts]] {
    puts [format "%-16s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
puts [format "%-16s %8d" total $total]
foreach flavour {R L SL} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    puts [format "Threshold %-3s %8d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
