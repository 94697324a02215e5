source flow/settings.tcl
source flow/libraries.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/$stage.odb

# The mode's own sign-off constraints with extracted wires, as in the stage reports
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules
read_sdc [dict get $mode_sdc $mode]

# NEW NETS
# Every net that a used spare drives, and the pins that the change moved onto them.
set nets {}
set flops {}
set stream [open $build_dir/eco/spares_used.txt r]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string match "instance\t*" $line] || $line eq ""} continue
    lassign [split $line \t] instance cell net
    lappend nets $net
    if {[string match sg13g2_sdf* $cell]} {
        lappend flops $instance
    }
}
close $stream
if {![llength $nets]} {
    error "no used spare in $build_dir/eco/spares_used.txt"
}

proc worst {arguments} {
    set paths [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return [list - "no constrained path"]
    }
    set path [lindex $paths 0]
    list [format %+.3f [get_property $path slack]] \
        "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

set report [open $report_dir/${stage}_${mode}_new_paths.txt w]
puts $report "Paths through the nets of the change, mode $mode at $stage, extracted wires (ns)"
puts $report ""
puts $report [format "%-26s %-6s %-5s %8s  %s" net corner check slack path]
foreach net $nets {
    foreach corner [dict keys $corner_libs] {
        foreach check {setup hold} delay {max min} {
            lassign [worst [list -through [get_nets $net] -path_delay $delay -scenes $corner]] slack path
            puts $report [format "%-26s %-6s %-5s %8s  %s" $net $corner $check $slack $path]
        }
    }
}
# The scan input of each used flop, which the chain reaches in metal
foreach flop $flops {
    foreach corner [dict keys $corner_libs] {
        foreach check {setup hold} delay {max min} {
            lassign [worst [list -to [get_pins $flop/SCD] -path_delay $delay -scenes $corner]] slack path
            puts $report [format "%-26s %-6s %-5s %8s  %s" $flop/SCD $corner $check $slack $path]
        }
    }
}
close $report

set limited [get_nets u_update.power_limited]
file delete $report_dir/${stage}_${mode}_new_paths_detail.txt
foreach corner [dict keys $corner_libs] {
    report_checks -through $limited -path_delay max -scenes $corner -digits 3 \
        >> $report_dir/${stage}_${mode}_new_paths_detail.txt
    report_checks -through $limited -path_delay min -scenes $corner -digits 3 \
        >> $report_dir/${stage}_${mode}_new_paths_detail.txt
}
