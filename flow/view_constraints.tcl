# Hand-off constraints of one mode
source flow/common.tcl
set mode $::env(VIEW_MODE)
set block_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set out_path $::env(VIEW_SDC)

# Read every corner with its parasitics before the constraints
# The block's constraints measure the mean clock arrival as they are read, so without the
# parasitics they would take the reference pin from the latencies of bare wires.
set corners [dict keys $corner_names]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs [dict get $corner_names $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $build/6_final.$corner.spef
}
set ::clock_tree_built 1
read_sdc $block_sdc

# Resolve the mean clock arrival to the register nearest it at every corner
set reference {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [get_full_name [lindex [at_mean_arrival $name] 3]]
    set means [lmap corner $corners { format %.1f [mean_clock_arrival $name $corner] }]
    dict set reference $name [list $pin $means]
    puts "Reference of $name: $pin, mean arrival [join $means { / }] ps"
}

# Replay the block's constraints in a plain interpreter
# Tcl's own commands run there, and each other command is written out with its objects by name.
# Queries are checked against the layout, so a pattern that matches nothing stops the run.
set replay [interp create -safe]
set written {}

# Name the objects of a query by one token for each pattern
proc object_query {query args} {
    if {$query in {all_inputs all_outputs}} {
        return [list "\u0001$query"]
    }
    if {[llength $args] != 1} {
        error "$query $args: a query with options is not replayed"
    }
    set names [lindex $args 0]
    foreach name $names {
        if {![llength [$query -quiet $name]]} {
            error "$query $name matches nothing in the layout"
        }
    }
    lmap name $names { string cat "\u0001$query\u0002" $name }
}

# Give the clock and its reference pin in place of the measurement
proc reference_words {clock} {
    global reference
    list -clock $clock -reference_pin "\u0001get_pins\u0002[lindex [dict get $reference $clock] 0]"
}

# Write one argument, with its objects as a query
proc sdc_word {word} {
    if {![catch {lindex $word 0} first] && [string index $first 0] eq "\u0001"} {
        set query [lindex [split [string range $first 1 end] \u0002] 0]
        set names {}
        foreach item $word {
            lassign [split [string range $item 1 end] \u0002] other name
            if {[string index $item 0] ne "\u0001" || $other ne $query} {
                error "objects of $query mixed with $item in one argument"
            }
            lappend names $name
        }
        if {$query in {all_inputs all_outputs}} {
            return "\[$query\]"
        }
        if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} [lindex $names 0]]} {
            return "\[$query [lindex $names 0]\]"
        }
        return "\[$query {[join $names]}\]"
    }
    if {[regexp {^[-A-Za-z0-9_.*]+$} $word]} {
        return $word
    }
    return "{$word}"
}

# Record every other command, and the propagation of each clock that the helper set
# A bus index outside braces reads as a command, which the timer gives back as the index.
proc record_command {args} {
    global written
    if {[llength $args] == 1 && [regexp {^(\*|[0-9]+(:[0-9]+)?)$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
    }
    lappend written [join [lmap word $args { sdc_word $word }]]
    if {[lindex $args 0] eq "create_clock"} {
        set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
        if {[get_property [get_clocks $name] is_propagated]} {
            lappend written "set_propagated_clock \[get_clocks $name\]"
        }
    }
    return
}

foreach query {get_ports get_clocks get_lib_cells all_inputs all_outputs get_pins} {
    $replay alias $query object_query $query
}
$replay alias at_mean_arrival reference_words
$replay alias unknown record_command

# Write the constraints statement by statement, with their comments
# The helper that the block's constraints source is resolved above, so its line is left out. A
# grade's constraints set their own values and source the shared file, whose statements follow
# in its place, without its title line.
proc replay_file {path} {
    global replay written
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set text ""
    set statement {}
    foreach line [lrange $lines 1 end] {
        if {$statement eq "" && [regexp {^\s*(#.*)?$} $line]} {
            append text $line\n
            continue
        }
        append statement $line\n
        if {![info complete $statement]} {
            continue
        }
        if {[regexp {^\s*source\s+(\S+)\s*$} $statement -> sourced] && [file pathtype $sourced] eq "relative"} {
            append text [replay_file $sourced]
        } elseif {![regexp {^\s*source\s} $statement]} {
            set written {}
            $replay eval $statement
            foreach command $written {
                append text $command\n
            }
        }
        set statement {}
    }
    if {$statement ne ""} {
        error "$path ends inside a statement"
    }
    return $text
}

set file [open $block_sdc]
set title [string range [lindex [split [read $file] \n] 0] 2 end]
close $file
set text "# $title of $top, generated from the final layout by flow/view_constraints.tcl\n"
append text "# The clocks are propagated through the block's own trees. Port delays count from the mean\n"
append text "# arrival of their clock at the block's registers, which the block's own constraints measure when\n"
append text "# they are read. Here it is the clock pin of the register nearest the mean at every corner of the\n"
append text "# final layout, so a timer follows that pin at each corner with the block's netlist and parasitics.\n"
append text "# Mean arrival (slow / typical / fast) and reference pin:\n"
dict for {name item} $reference {
    lassign $item pin means
    append text "#   $name [join $means { / }] ps, $pin\n"
}
append text [replay_file $block_sdc]
interp delete $replay

# Write the file
set file [open $out_path w]
puts -nonewline $file $text
close $file
puts "Wrote $out_path"
