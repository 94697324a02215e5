source flow/settings.tcl
source flow/libraries.tcl
source flow/slack_table.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
# Stages from the clock tree on are timed with propagated clocks.
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
set ::budget_wires [expr {[layout_is_routed] ? "extracted" : "estimated"}]
source flow/constraints.tcl

# Wires come from the placement, from a global route when one is asked for, or from extraction once
# the design is routed. The global route is not saved: it shows whether the paths hold once wires go
# round the macros.
set estimate [expr {[info exists ::env(ROUTE_ESTIMATE)] ? "global_route" : "placement"}]
if {[layout_is_routed]} {
    read_corner_parasitics [dict keys $corner_libs]
} elseif {$estimate eq "global_route"} {
    set_routing_layers -signal $signal_min_layer-$signal_max_layer
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -congestion_report_file $report_dir/${stage}_congestion.rpt
    estimate_parasitics -global_routing
    set stage ${stage}_routed
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cells_or_ports {pattern} {
    switch -- $pattern {
        inputs { return [all_inputs] }
        outputs { return [all_outputs] }
        * { return {} }
        default { return [get_cells $pattern] }
    }
}

# PATH GROUPS AND HOLD
set summary [open $report_dir/${stage}_timing.txt w]
puts $summary [slack_header]
write_group_rows $summary [dict keys $corner_libs]

# GROUPS BY FUNCTION
foreach {name from to} $report_groups {
    set arguments {}
    set from_objects [cells_or_ports $from]
    set to_objects [cells_or_ports $to]
    if {$from ne "*"} {
        if {[llength $from_objects] == 0} { error "report group $name: $from matches nothing" }
        lappend arguments -from $from_objects
    }
    if {$to ne "*"} {
        if {[llength $to_objects] == 0} { error "report group $name: $to matches nothing" }
        lappend arguments -to $to_objects
    }
    puts $summary [slack_row $name [slack_summary $arguments]]
    report_checks {*}$arguments -path_delay max -group_path_count $report_path_count \
        -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 > $report_dir/${stage}_paths_$name.txt
}

# AREA
set cell_area 0.0
set macro_area 0.0
set buffers 0
foreach inst [$block getInsts] {
    if {[string match $filler_prefix* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
    }
}
set core_area 0.0
set floorplan [open $report_dir/floorplan.txt r]
while {[gets $floorplan line] >= 0} {
    if {[lindex $line 0] eq "l_core_area_um2"} { set core_area [lindex $line 1] }
}
close $floorplan
puts $summary ""
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "instances %d" [llength [$block getInsts]]]
puts $summary [format "buffers %d" $buffers]
puts $summary [format "utilization_of_l_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
report_checks -path_delay max -group_path_count $report_path_count -fields {fanout capacitance slew} \
    -digits 3 > $report_dir/${stage}_paths_worst.txt
