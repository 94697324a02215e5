# Failing paths of one stage by class: every setup endpoint in func at the slow corner and every hold
# endpoint at each corner goes into the first class whose start and end patterns match, with its count
# and worst slack. Endpoints under the aim (slack below aim_ns, 0.1 ns unless PATH_AIM_NS is set) are
# counted beside them, and the worst path of each class is written out in full beside the table.
source flow/settings.tcl
source flow/libraries.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
set ::budget_wires [expr {[layout_is_routed] ? "extracted" : "estimated"}]
source flow/constraints.tcl
if {[layout_is_routed]} {
    read_corner_parasitics [dict keys $corner_libs]
} else {
    estimate_parasitics -placement
}

# Class, start pattern, end pattern (glob on the full names; a port has no '/')
set path_classes {
    statistics_read     {g_lane*u_bank*u_macro/*}   *
    table_read          {g_table*u_macro/*}         *
    statistics_rmw_data *                           {g_lane*u_bank*u_macro/?_DIN*}
    statistics_rmw_mask *                           {g_lane*u_bank*u_macro/?_BM*}
    statistics_control  *                           {g_lane*u_bank*u_macro/*}
    table_write         *                           {g_table*u_macro/*}
    port_pkt_in         {pkt_*}                     *
    port_rc_in          {rc_*}                      *
    port_wpg_in         {wpg_*}                     *
    port_pkt_out        *                           {pkt_*}
    port_pwr_out        *                           {pwr_*}
    port_wpg_out        *                           {wpg_*}
    classifier_state    *                           {u_classifier*current_* u_classifier*tail_* u_classifier*edge_seen*}
    classifier_other    *                           {u_classifier*}
    power_accumulator   *                           {u_update*error_* u_update*power_*}
    divider             *                           {u_update*u_divider*}
    update_unit         *                           {u_update*}
    bank_forwarding     *                           {g_lane*u_bank*previous_* g_lane*u_bank*update_hit*}
    bank_other          *                           {g_lane*u_bank*}
    lane                *                           {g_lane*u_lane*}
    packet_unit         *                           {u_packet*}
    dispatch            *                           {u_dispatch*}
    fifo                *                           {u_fifo*}
    table_port          *                           {u_table_port*}
    other               *                           *
}

set aim_ns [expr {[info exists ::env(PATH_AIM_NS)] ? $::env(PATH_AIM_NS) : 0.1}]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {$pattern eq "*" || [string match $pattern $name]} { return 1 }
    }
    return 0
}

proc path_class {start end} {
    foreach {class from to} $::path_classes {
        if {[matches_any $start $from] && [matches_any $end $to]} { return $class }
    }
    return other
}

proc pin_name {object} {
    return [get_full_name $object]
}

set out [open $report_dir/${stage}_path_classes.txt w]
set details $report_dir/${stage}_path_classes_worst.txt
close [open $details w]
puts $out "# $stage: failing endpoints by class (first matching class; the worst path of each in ${stage}_path_classes_worst.txt)"
foreach {side corner} {max slow min slow min fast} {
    set count [dict create]
    set near [dict create]
    set worst [dict create]
    set worst_path [dict create]
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $aim_ns]
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        set start [pin_name [get_property $path startpoint]]
        set end [pin_name [get_property $path endpoint]]
        set class [path_class $start $end]
        dict incr near $class
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
            dict set worst_path $class [list $start $end]
        }
        if {$slack >= 0} continue
        incr failing
        dict incr count $class
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $out ""
    puts $out "$check at $corner: $failing failing endpoints, [llength $paths] under $aim_ns ns"
    puts $out [format "%-22s %8s %8s %10s  %s" class failing "<$aim_ns" worst_ns "worst start -> end"]
    foreach {class from to} $path_classes {
        if {![dict exists $near $class]} continue
        lassign [dict get $worst_path $class] start end
        set failed [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
        puts $out [format "%-22s %8d %8d %10.3f  %s -> %s" $class $failed [dict get $near $class] \
                       [dict get $worst $class] $start $end]
        set note [open $details a]
        puts $note "=== $check $corner $class"
        close $note
        set from_object [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
        set to_object [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
        report_checks -path_delay $side -scenes $corner -from $from_object -to $to_object \
            -fields {fanout capacitance slew} -digits 3 -format full_clock_expanded >> $details
    }
}
close $out
