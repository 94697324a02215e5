# Worst slack, failing endpoints and their total for one set of paths
proc slack_summary {arguments} {
    if {"-path_delay" ni $arguments} {
        lappend arguments -path_delay max
    }
    set paths [find_timing_paths {*}$arguments -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 1e9]
    set worst ""
    set failing 0
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $failing $total [llength $paths]]
}

proc slack_header {} {
    format "%-18s %10s %10s %8s %8s" group wns_ns tns_ns failing ends
}

proc slack_row {name summary} {
    lassign $summary worst failing total count
    if {$worst eq ""} {
        return [format "%-18s %10s" $name none]
    }
    format "%-18s %10.3f %10.3f %8d %8d" $name $worst $total $failing $count
}

# PATH GROUPS AND HOLD
# Setup is summed up for every path group that the timer forms, not for the clocks' own groups alone:
# recovery checks fall in the asynchronous group, and paths under set_max_delay -ignore_clock_latency in
# the path delay group. A space in a group's name becomes an underscore in the table.
proc write_group_rows {channel corners} {
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    set groups [concat $clocks {asynchronous {gated clock} {path delay}}]
    set ends 0
    foreach group $groups {
        set summary [slack_summary [list -path_group [list $group]]]
        incr ends [lindex $summary 3]
        puts $channel [slack_row [string map {" " _} $group] $summary]
    }

    # The timer takes an unknown group name for all paths, and a group missing from the list above would
    # go unread, so the groups' ends must add up to those of one search over all of them.
    set all [lindex [slack_summary {}] 3]
    if {$ends != $all} {
        error "the path groups [join $groups {, }] hold $ends ends, a search over every group $all"
    }

    foreach corner $corners {
        puts $channel [slack_row hold_$corner [slack_summary [list -path_delay min -scenes $corner]]]
    }
}
