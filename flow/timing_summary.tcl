# Worst slack, total of the failing ends and their count, for one side at one corner
proc corner_slack {side corner} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0.5] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
    }
    if {$worst eq ""} { set worst ">0.5" }
    return [list $worst $total $failing]
}

# Setup and hold of the constraints in force, corner by corner, appended to a file
proc write_timing_summary {file title corners} {
    set summary [open $file a]
    puts $summary $title
    puts $summary [format "%-6s %10s %10s %8s %10s %10s %8s" corner setup_wns setup_tns failing hold_wns hold_tns failing]
    foreach corner $corners {
        lassign [corner_slack max $corner] setup_worst setup_total setup_failing
        lassign [corner_slack min $corner] hold_worst hold_total hold_failing
        puts $summary [format "%-6s %10s %10.3f %8d %10s %10.3f %8d" $corner $setup_worst $setup_total $setup_failing \
                           $hold_worst $hold_total $hold_failing]
    }
    puts $summary ""
    close $summary
}
