source flow/settings.tcl
source flow/libraries.tcl
source flow/timing_summary.tcl
source flow/slack_table.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/$stage.odb

# The mode's own sign-off constraints, as sign-off reads them, behind the built tree
set ::clock_tree_built 1
source flow/rc.tcl
if {[layout_is_routed]} {
    read_corner_parasitics [dict keys $corner_libs]
} else {
    estimate_parasitics -placement
}
read_sdc [dict get $mode_sdc $mode]
source flow/port_hold.tcl
update_port_hold

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {inst} {
    global dbu
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match $filler_prefix* [$inst getName]]} continue
    set cell_area [expr {$cell_area + [area_of $inst]}]
}
set hold_buffers [lmap inst [$block getInsts] {
    expr {[string match $hold_buffer_prefix* [$inst getName]] ? $inst : [continue]}
}]

# HOLD BUFFERS NEEDED
# A hold buffer counts for a corner when the hold slack of the paths through it there is less than
# its own delay, so that the path would fail without it. Buffers in series are judged one at a time.
proc needed_area {corner} {
    global hold_buffers
    set area 0.0
    set count 0
    foreach inst $hold_buffers {
        set name [string map {\\ {}} [$inst getName]]
        set output [get_pins $name/X]
        set paths [find_timing_paths -through $output -path_delay min -scenes $corner \
                       -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set arrivals [dict create]
        foreach point [get_property $path points] {
            dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        set delay [expr {[dict get $arrivals $name/X] - [dict get $arrivals $name/A]}]
        if {[get_property $path slack] < $delay} {
            set area [expr {$area + [area_of $inst]}]
            incr count
        }
    }
    return [list $area $count]
}

set report [open $report_dir/${stage}_${mode}_timing.txt w]
puts $report "Mode $mode at $stage, [expr {[layout_is_routed] ? {extracted wires} : {placement estimate}}]"
puts $report ""
puts $report [format "%-6s %10s %10s %8s %10s %10s %8s %12s %8s %8s" corner setup_wns setup_tns failing \
                  hold_wns hold_tns failing hold_buf_um2 count pct]
foreach corner [dict keys $corner_libs] {
    lassign [corner_slack max $corner] setup_worst setup_total setup_failing
    lassign [corner_slack min $corner] hold_worst hold_total hold_failing
    lassign [needed_area $corner] area count
    puts $report [format "%-6s %10s %10.3f %8d %10s %10.3f %8d %12.1f %8d %8.2f" $corner $setup_worst $setup_total \
                      $setup_failing $hold_worst $hold_total $hold_failing $area $count \
                      [expr {100.0 * $area / $cell_area}]]
}
set total_area [tcl::mathop::+ 0.0 {*}[lmap inst $hold_buffers { area_of $inst }]]
puts $report ""
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "hold_buffers %d" [llength $hold_buffers]]
puts $report [format "hold_buffer_area_um2 %.1f" $total_area]
puts $report [format "hold_buffer_area_pct %.2f" [expr {100.0 * $total_area / $cell_area}]]

puts $report ""
puts $report "Slack by path group, setup over both corners"
puts $report [slack_header]
write_group_rows $report [dict keys $corner_libs]
close $report

report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    > $report_dir/${stage}_${mode}_hold_paths.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    > $report_dir/${stage}_${mode}_setup_paths.txt
