source flow/settings.tcl
source flow/libraries.tcl
source flow/clock_latency.tcl
# The routed stage: the flow's own ECO, or a metal-only change on an earlier release
read_db $build_dir/$::env(FINAL_STAGE).odb
set ::clock_tree_built 1
source flow/constraints.tcl

check_placement
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list {*}$fill_cells] $build_dir/final.v

# SKEW SCHEDULE AFTER ROUTING
extract_for_timing $platform_dir/rcx_patterns.rules
set worst [write_skew_report $report_dir/skew_schedule_routed.txt "detailed routing (extracted)" \
               [dict keys $corner_libs] $skew_offset_tolerance]
puts [format "Largest offset error at the slow corner after routing %.3f ns" $worst]
if {$worst > $skew_offset_tolerance} {
    puts [format "Warning: a scheduled offset is %.3f ns off its target, over the %.2f ns allowed" $worst \
              $skew_offset_tolerance]
}

# PATHS BEHIND THE OFFSETS
# Each mode is timed with its own sign-off constraints, func in the corners' scenes and shift in scenes
# of its own. The shift constraints count port budgets from the mean clock arrival, so its scenes get
# their parasitics before the constraints are read. Register clock pins are taken while the functional
# clocks still name them.
set scheduled [scheduled_pins]
set domains [dict create]
foreach entry $scheduled {
    set clock [lindex $entry 2]
    if {![dict exists $domains $clock]} {
        dict set domains $clock [register_clock_pins $clock]
    }
}
read_sdc -mode func [dict get $mode_sdc func]
set_mode shift
dict for {corner libs} $corner_libs {
    define_scene shift_$corner -mode shift -liberty $libs
}
extract_for_timing $platform_dir/rcx_patterns.rules
read_sdc -mode shift [dict get $mode_sdc shift]

# Worst path of one check at a scheduled pin in one scene, as {kind slack startpoint endpoint}. Setup
# takes the paths launched from the pin and those captured at it, hold those captured at it.
proc pin_path {pin_name check scene} {
    set pin [get_pins $pin_name]
    set macro [get_cells -of_objects $pin]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set found {}
    if {$check eq "setup"} {
        foreach path [find_timing_paths -from $pin -path_delay max -scenes $scene -group_path_count 1000 \
                          -endpoint_path_count 1] {
            lappend found [list launch $path]
        }
    }
    foreach path [find_timing_paths -to $macro -path_delay $delay -scenes $scene -group_path_count 1000 \
                      -endpoint_path_count 1] {
        if {[get_full_name [get_property $path endpoint_clock_pin]] eq $pin_name} {
            lappend found [list capture $path]
        }
    }
    set worst {}
    foreach item $found {
        lassign $item kind path
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 1]} {
            set worst [list $kind $slack [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc scene_mean {pins clock scene} {
    set values [lmap pin $pins { pin_latency $pin $clock $scene }]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

lassign [dict keys $corner_libs] slow fast
set checks [list func setup $slow $slow func hold $fast $fast \
                shift setup $slow shift_$slow shift hold $fast shift_$fast]
set means [dict create]
foreach {mode check corner scene} $checks {
    dict for {clock pins} $domains {
        dict set means $scene $clock [scene_mean $pins [expr {$mode eq "func" ? $clock : "scan_clk"}] $scene]
    }
}

set report [open $report_dir/skew_schedule_routed.txt a]
puts $report ""
puts $report "Paths behind the offsets (ns)"
puts $report ""
puts $report "Setup is the worst path launched from the pin or captured at it, at the slow corner, and hold the"
puts $report "worst path into the macro inputs that the pin clocks, at the fast corner. The slack without the"
puts $report "offset is the path's slack with the pin's clock arrival moved to the mean register arrival of its"
puts $report "clock's tree in the same mode and corner: a path launched from the pin loses the offset in setup,"
puts $report "and a path captured at it gains the offset in setup and loses it in hold."
puts $report ""
puts $report [format "%-5s %-5s %-6s %-7s %8s %8s  %s" mode check corner kind slack without path]
foreach entry $scheduled {
    lassign $entry name pin_name clock offset
    puts $report ""
    puts $report [format "%s (%s, target %+.3f, %s)" $pin_name $clock $offset $name]
    foreach {mode check corner scene} $checks {
        set mode_clock [expr {$mode eq "func" ? $clock : "scan_clk"}]
        set gap [expr {[pin_latency [get_pins $pin_name] $mode_clock $scene] - [dict get $means $scene $clock]}]
        set path [pin_path $pin_name $check $scene]
        if {![llength $path]} {
            puts $report [format "%-5s %-5s %-6s %-7s %8s %8s  %s" $mode $check $corner - - - "no constrained path"]
            continue
        }
        lassign $path kind slack startpoint endpoint
        set without [expr {$kind eq "launch" || $check eq "hold" ? $slack + $gap : $slack - $gap}]
        puts $report [format "%-5s %-5s %-6s %-7s %+8.3f %+8.3f  %s -> %s" $mode $check $corner $kind \
                          [expr {round($slack * 1000) / 1000.0}] [expr {round($without * 1000) / 1000.0}] \
                          $startpoint $endpoint]
    }
}

# UNSCHEDULED PINS AND TAP CHAINS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names [lmap entry $scheduled { lindex $entry 1 }]
set unscheduled {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin $macro_clock_pins {
        set pin_name "[string map {\\ {}} [$inst getName]]/$pin"
        if {$pin_name ni $names} {
            lappend unscheduled $pin_name
        }
    }
}
puts $report ""
puts $report "Macro clock pins left unscheduled: [expr {[llength $unscheduled] ? [join $unscheduled] : {none}}]"
puts $report ""
puts $report "Tap chains as routed: the tapped net, then each stage with the routed length of the wire it drives"
puts $report ""
set done {}
foreach entry $scheduled {
    lassign $entry name pin_name clock
    set chain [tap_chain $pin_name]
    if {[lindex $chain 0] in $done} continue
    lappend done [lindex $chain 0]
    set line [string map {\\ {}} [[[[lindex $chain 0] findITerm A] getNet] getName]]
    foreach stage $chain {
        set wire [[[$stage findITerm X] getNet] getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
        append line [format " > %s (%.0f um)" [[$stage getMaster] getName] $length]
    }
    puts $report [format "%-30s %-8s %s" [lindex [split $pin_name /] 0] $clock $line]
}

# The tree stage's choices, as it recorded them
puts $report ""
puts $report "Tap decisions at the tree stage"
puts $report ""
set record [open $build_dir/skew_taps.txt r]
puts -nonewline $report [read $record]
close $record
close $report
