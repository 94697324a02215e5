source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# One corner a session: with several loaded, a view would take the slow corner's clock-to-output.
define_corners $corner
foreach lib [dict get $view_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
source flow/rc.tcl

if {$::env(VIEW) eq "liberty"} {
    # The SDC comes without its set_driving_cell lines, which would add the port driver to every arc.
    read_corner_parasitics [list $corner]
    read_sdc $::env(VIEW_SDC)
    write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
        $view_dir/${design}_$corner.lib

    # INSERTION DELAY
    # The mean register latency of each clock at this corner is what the chip balances its own tree
    # against, since the port budgets count from it.
    source flow/clock_latency.tcl
    set report [open $report_dir/views_latency_$corner.txt w]
    puts $report "Clock latency at the registers, corner $corner, clock ports without a driver (ns)"
    puts $report [format "%-10s %9s %8s %8s %8s" clock registers mean min max]
    foreach clock {core_clk rd_clk wr_clk} {
        lassign [dict get [clock_statistics $clock $corner] $corner] mean least most count
        puts $report [format "%-10s %9d %8.3f %8.3f %8.3f" $clock $count $mean $least $most]
    }
    close $report
} elseif {$::env(VIEW) eq "sdc"} {
    # Written from the routed design, so that the port budgets name the layout's reference pins.
    set mode $::env(VIEW_MODE)
    read_corner_parasitics [list $corner]
    read_sdc [dict get $mode_sdc $mode]
    write_sdc $view_dir/${design}_$mode.sdc
} else {
    # ABSTRACT
    # The writer blocks whole layers over the bounding box, the notch included. Its obstructions are
    # replaced below by the L, so that the chip can place and route the write pulse generator there.
    set lef_file $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]

    # Die polygon as rectangles, one band between each pair of neighbouring vertex heights
    set die_points [[$block getDieAreaPolygon] getPoints]
    set die_edges [lmap from $die_points to [concat [lrange $die_points 1 end] [lrange $die_points 0 0]] {
        concat $from $to
    }]
    set heights [lsort -integer -unique [lmap point $die_points { lindex $point 1 }]]
    set outline {}
    foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set crossings [lmap edge $die_edges {
            lassign $edge x1 y1 x2 y2
            if {$x1 != $x2 || ($y1 < $middle) == ($y2 < $middle)} continue
            set x1
        }]
        foreach {left right} [lsort -integer $crossings] {
            lappend outline [list $left $bottom $right $top]
        }
    }
    set outline_shape [odb::orSets [lmap rect $outline { odb::newSetFromRect {*}$rect }]]

    # Pin shapes by layer, and the highest pin layer, which holds the grid's supply straps
    set pin_rects [dict create]
    set top_number 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                dict lappend pin_rects [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set top_number [expr {max($top_number, [$layer getNumber])}]
            }
        }
    }

    proc lef_rect {rect} {
        format "     RECT  %s ;" [join [lmap value $rect { format %.3f [expr {double($value) / $::dbu}] }]]
    }

    # The OVERLAP layer gives the outline. The block's layers up to its top pin layer are blocked over
    # the L, cut layers aside, with each pin cut out by the layer's spacing so that the chip's wires can
    # reach it. The layers above the block's belong to the chip.
    set obstruction_lines {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "OVERLAP"} {
            lappend obstruction_lines "    LAYER [$layer getName] ;" {*}[lmap rect $outline { lef_rect $rect }]
        }
    }
    if {![llength $obstruction_lines]} {
        error "the technology has no OVERLAP layer for the outline of the L"
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] in {OVERLAP CUT} || [$layer getNumber] > $top_number} continue
        set shape $outline_shape
        if {[dict exists $pin_rects [$layer getName]]} {
            set pins [odb::orSets [lmap rect [dict get $pin_rects [$layer getName]] { odb::newSetFromRect {*}$rect }]]
            set shape [odb::subtractSet $shape [odb::bloatSet $pins [$layer getSpacing]]]
        }
        lappend obstruction_lines "    LAYER [$layer getName] ;"
        foreach box [odb::getRectangles $shape] {
            lappend obstruction_lines [lef_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }

    set file [open $lef_file]
    set text [read $file]
    close $file
    set start [string first "\n  OBS\n" $text]
    set end [string first "\nEND $design\n" $text]
    if {$start < 0 || $end < $start} {
        error "no obstruction section of $design in $lef_file"
    }
    set file [open $lef_file w]
    puts -nonewline $file "[string range $text 0 $start]  OBS\n[join $obstruction_lines \n]\n  END[string range $text $end end]"
    close $file

    # NETLIST AND PARASITICS
    # Decap cells stay in the netlist view, so that LVS of the chip finds their devices.
    write_verilog -remove_cells [list {*}$plain_fill_cells] $view_dir/$design.v
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/$design.spef
}
