# Spare cell edits
source flow/common.tcl
read_db $::env(ECO_BASE)/6_final.odb
source $::env(ECO_EDITS)
set block [top_block]

proc find_pin {name} {
    set block [top_block]
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        error "no instance [file dirname $name]"
    }
    set iterm [$inst findITerm [file tail $name]]
    if {$iterm eq "NULL"} {
        error "no pin $name"
    }
    return $iterm
}

proc pin_names {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# Rewire the listed nets
set touched {}
dict for {net_name pins} $eco_nets {
    set net [$block findNet $net_name]
    set driver [find_pin [lindex $pins 0]]
    if {$net eq "NULL"} {
        if {[$driver getNet] ne "NULL"} {
            error "[lindex $pins 0] already drives [[$driver getNet] getName]"
        }
        set net [odb::dbNet_create $block $net_name]
        puts "New net $net_name"
    } elseif {[$driver getNet] ne $net} {
        error "[lindex $pins 0] does not drive $net_name"
    }
    dict set touched $net_name 1
    foreach name $pins {
        set iterm [find_pin $name]
        set old [$iterm getNet]
        if {$old eq $net} {
            continue
        }

        # Release the spare and its tie net, which are kept from repair
        [$iterm getInst] setDoNotTouch 0
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        puts "Moved $name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
    }
}

# Check the nets' pins
dict for {net_name pins} $eco_nets {
    set have [pin_names [$block findNet $net_name]]
    if {$have ne [lsort $pins]} {
        error "$net_name has the pins $have, not [lsort $pins]"
    }
}
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 || [llength [$net getITerms]] < 2} {
        error "$net_name has $drivers drivers and [llength [$net getITerms]] pins"
    }
}

# Take the wires of the touched nets off
set names [lsort [dict keys $touched]]
foreach net_name $names {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net setWireOrdered 0
}
puts "Nets to route: [llength $names] ([join $names {, }])"
set file [open $build/7_1_spare_edit.nets w]
puts $file [join $names \n]
close $file

save_stage 7_1_spare_edit
