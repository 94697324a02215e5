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

# CLOCK GATES BY THEIR FANOUT
# The placer weighs a gate's enable and leaves its output, an ideal clock net, out of account, so in runs
# A3 and A4 each lane's pipeline gate stood 0.6 to 1.0 mm from the centroid of its 383 registers. The tree
# below such a gate begins with a long trunk that the global route prices apart from the tree's own
# estimate, and hold repair on the global routes then padded up to 0.46 ns of skew. Where the level asks
# for it, each gate is moved to the centroid of the registers and gates that it clocks before the trees are
# built, and legalized there.
set dbu [$block getDbUnitsPerMicron]
set gates_moved 0
foreach inst [expr {$cts_gates_at_centroid ? [$block getInsts] : {}}] {
    if {![string match *lgcp* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}
    }]
    if {![llength $loads]} continue
    set x 0.0
    set y 0.0
    foreach load $loads {
        set box [$load getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x / [llength $loads] - $width / 2.0)}] [expr {round($y / [llength $loads] - $height / 2.0)}]
    incr gates_moved
}
puts "Clock gates moved to the centroid of their loads: $gates_moved"
detailed_placement
check_placement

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
