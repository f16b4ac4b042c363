# Scan flop swap
source flow/common.tcl
open_stage 2_1_floorplan
set block [top_block]
set db [ord::get_db]

# Find scan enable net
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# Swap plain flops for their scan twins
# A new cell keeps the old name, nets and region. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp "^$plain_flop\$" $master_name]} {
        continue
    }
    set scan_name [regsub "^$plain_flop\$" $master_name $scan_flop]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan twin $scan_name for $master_name"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops"

# Count what is left unswapped
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]]} {
        dict incr left [$master getName]
    }
}
dict for {master count} $left {
    puts "Not scanned: $count $master"
}

save_stage 2_2_scan_swap
