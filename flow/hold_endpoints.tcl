# Hold slack of every endpoint of one stage at each corner, in one mode, with the wires the stage has:
# estimated before routing, extracted and scaled by corner after it.
source flow/settings.tcl
source flow/libraries.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
source flow/rc.tcl
if {[layout_is_routed]} {
    read_corner_parasitics [dict keys $corner_libs]
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
read_sdc [dict get $mode_sdc $mode]
source flow/port_hold.tcl
update_port_hold

set out [open $report_dir/${stage}_${mode}_hold_endpoints.txt w]
foreach corner [dict keys $corner_libs] {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max 1.0] {
        puts $out [format "%s %s %.4f" $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
close $out
