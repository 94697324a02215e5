source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/3_3_place.odb
source flow/constraints.tcl

set block [ord::get_db_block]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[plain_name $inst]/$pin is not connected"
    }
    return [$iterm getNet]
}

# MACRO CLOCK PINS
# The macros come off the trees while these are built, so that the builder does not balance them with
# the registers. The skew schedule hangs each one on an earlier net of its own tree afterwards.
set root_nets [dict create]
dict for {domain root} $clock_roots {
    dict set root_nets [plain_name [output_net [$block findInst [clock_tree_root $domain]] X]] $domain
}
set record [open $build_dir/macro_clock_pins.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        set net [plain_name [$iterm getNet]]
        if {![dict exists $root_nets $net]} {
            error "[plain_name $inst]/$pin is on $net, not on the net that drives a clock's tree"
        }
        puts $record "[plain_name $inst] $pin [dict get $root_nets $net]"
        $iterm disconnect
    }
}
close $record

# TREES
# The trees are built from the clock sources, so that the builder carries core_clk through the lane
# clock gates and balances the gated branches with the rest. Built on the mux and gate outputs as
# separate nets, the gated branches came out 1.8 ns later than the other core_clk registers.
# The builder treats locked cells as obstructions and, with the spare groups locked, sized down and
# pushed away the cells of the core_clk root (0.3 ns later). The spares are placed only while the
# trees are built, then put back where and as they stood (the builder may flip one it moves) and locked
# before the tree cells are legalized.
set spare_places {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        lappend spare_places [list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        $inst setPlacementStatus PLACED
    }
}
build_clock_trees $cts_cluster_size $cts_max_skew
foreach place $spare_places {
    lassign $place inst location orient status
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}

detailed_placement
check_placement

estimate_parasitics -placement
foreach corner [dict keys $corner_libs] {
    report_clock_latency -scenes $corner -digits 3
    report_clock_skew -scenes $corner -digits 3
}
report_cts -out_file $report_dir/4_1_cts_tree.txt

write_db $build_dir/4_1_cts.odb
