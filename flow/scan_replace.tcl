source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set port [$block findBTerm $scan_enable_port]
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    $port connect $scan_enable
}

# SWAP FLOPS
# The scan flop has two more pins than the plain one, so each flop is made anew on the same nets
# and takes over the old name and placement group.
set swapped [dict create]
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_map $plain]} continue
    set scan_master [$db findMaster [dict get $scan_map $plain]]
    set name [$inst getName]
    set flop [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$flop findITerm SCE] connect $scan_enable
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    odb::dbInst_destroy $inst
    $flop rename $name
    dict incr swapped $plain
}

dict for {plain count} $swapped {
    puts [format "Replaced %6d %s by %s" $count $plain [dict get $scan_map $plain]]
}

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_map [[$inst getMaster] getName]]} { incr left }
}
if {$left > 0} {
    error "$left flops are left without scan"
}

write_db $build_dir/2_2_scan.odb
