# Spare cell layout
# The routes of the changed nets are read from the routing copy's DEF and drawn into the edited
# database, which is otherwise release 2.0's, so that every other object keeps its order and form.
source flow/common.tcl
read_db $build/7_1_spare_edit.odb
set block [top_block]
set tech [[ord::get_db] getTech]

# Read each changed net's statement from the routing copy
proc net_statements {path names} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set statements {}
    foreach name $names {
        set from [string first "\n    - $name " $text $start]
        if {$from < 0} {
            error "net $name is not in $path"
        }
        set to [string first ";" $text $from]
        dict set statements $name [string range $text $from $to]
    }
    return $statements
}

# Draw one net's routed paths with the wire encoder
# Each path is a layer, a point and then a second point, a via or a patch, as the router writes them.
proc draw_routes {net statement} {
    global tech
    set routes [lindex [regexp -inline {\+ ROUTED (.*);} $statement] 1]
    if {$routes eq ""} {
        error "[$net getName] has no route"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set paths 0
    foreach path [split [regsub -all {\s+NEW\s+} [string trim $routes] "\n"] "\n"] {
        set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $path]]
        set layer [$tech findLayer [lindex $tokens 0]]
        if {$layer eq "NULL"} {
            error "no layer [lindex $tokens 0] in [$net getName]"
        }
        $encoder newPath $layer ROUTED
        set x ""
        set y ""
        set index 1
        while {$index < [llength $tokens]} {
            set token [lindex $tokens $index]
            if {$token eq "("} {
                lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]] first second close
                if {$close ne ")"} {
                    error "unread point in [$net getName]: $path"
                }
                if {$first ne "*"} { set x $first }
                if {$second ne "*"} { set y $second }
                $encoder addPoint $x $y
                incr index 4
            } elseif {$token eq "RECT"} {
                lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 6}]] open x1 y1 x2 y2 close
                if {$open ne "(" || $close ne ")"} {
                    error "unread patch in [$net getName]: $path"
                }
                $encoder addRect $x1 $y1 $x2 $y2
                incr index 7
            } else {
                set via [$tech findVia $token]
                if {$via eq "NULL"} {
                    error "unread word $token in [$net getName]: $path"
                }
                $encoder addTechVia $via
                incr index
            }
        }
        incr paths
    }
    $encoder end
    return $paths
}

# Draw the routes of the changed nets
set file [open $build/7_1_spare_edit.nets]
set names [split [string trim [read $file]] "\n"]
close $file
dict for {name statement} [net_statements $build/7_2_spare_route.def $names] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        error "$name is routed already"
    }
    puts "Routed $name: [draw_routes $net $statement] paths"
}

# Check the wiring and the router's rules
if {[check_wiring] > 0} {
    error "the wiring has faults"
}
drt::check_drc -output_file $build/6_final_drc.rpt
set file [open $build/6_final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "Router violations: $markers"
if {$markers > 0} {
    error "$markers markers in $build/6_final_drc.rpt"
}

save_stage 6_final
