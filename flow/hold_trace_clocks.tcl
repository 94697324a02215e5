# HOLD ENDS AND THEIR CLOCKS
# For each end in TRACE_ENDS, on a stage database before its hold repair: the worst hold path at the
# fast corner in the flow's function constraints, the clock latency of its launching and capturing
# register (midway between early and late arrival, as the port budgets count) and the clock gate or
# clock mux whose tree clocks each of them.
source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(TRACE_DB)
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/clock_latency.tcl
estimate_parasitics -placement
set corner fast

set file [open $::env(TRACE_ENDS)]
set ends [lsearch -all -inline -not [split [string trim [read $file]] \n] {}]
close $file

# The first clock gate or clock mux above a register's clock pin, walking up through the tree's buffers
proc clock_source {clock_pin} {
    set block [ord::get_db_block]
    set inst [$block findInst [string map {\\ {}} [file dirname [get_full_name $clock_pin]]]]
    if {$inst eq "NULL"} { error "no instance for [get_full_name $clock_pin]" }
    set iterm [$inst findITerm CLK]
    for {set step 0} {$step < 40} {incr step} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return port }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match *lgcp* $master] || [string match *mux2* $master]} {
            lassign [$cell getLocation] x y
            return [format "%s (%.1f, %.1f)" [string map {\\ {}} [$cell getName]] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
        set iterm [$cell findITerm A]
        if {$iterm eq "NULL"} { return [$cell getName] }
    }
    error "no clock source within 40 stages of [get_full_name $clock_pin]"
}

set out [open $::env(TRACE_OUT) w]
puts $out "# worst hold path at the fast corner before the repair, $::env(TRACE_DB)"
puts $out "# end | slack | start | launch latency | capture latency | launch clock source | capture clock source"
foreach end $ends {
    set pins [get_pins -quiet $end]
    if {![llength $pins]} { set pins [get_ports -quiet $end] }
    if {![llength $pins]} { error "no pin or port $end" }
    # A buffer can pad a pin short of an end (a repair buffer's input): then the worst path through it.
    set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
    if {![llength $paths]} { set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1] }
    if {![llength $paths]} { error "no hold path to or through $end" }
    set end_pin [get_full_name [get_property [lindex $paths 0] endpoint]]
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_property [get_property $path endpoint_clock] name]
    set launch_pin [get_pins -quiet [file dirname $start]/CLK]
    set capture_pin [get_pins -quiet [file dirname $end_pin]/CLK]
    set launch [expr {[llength $launch_pin] ? [format %.3f [pin_latency $launch_pin $clock $corner]] : "-"}]
    set capture [expr {[llength $capture_pin] ? [format %.3f [pin_latency $capture_pin $clock $corner]] : "-"}]
    puts $out [join [list [expr {$end_pin eq $end ? $end : "$end (to $end_pin)"}] [format %.3f [get_property $path slack]] $start $launch $capture \
        [expr {[llength $launch_pin] ? [clock_source $launch_pin] : "-"}] \
        [expr {[llength $capture_pin] ? [clock_source $capture_pin] : "-"}]] " | "]
}
close $out
puts "hold_trace_clocks: [llength $ends] ends"
