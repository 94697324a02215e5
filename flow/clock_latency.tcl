# Latency of a clock pin at one corner: midway between the early and late arrival of its clock's rising
# edge, which is how sign-off counts the mean arrival of a clock.
proc pin_latency {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set pattern [format {\(%s \^\) r ([-+0-9.eE]+):([-+0-9.eE]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] in corner $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock pins of the registers of a clock; macros and clock gates are no registers of the tree.
proc register_clock_pins {clock} {
    global sram_master
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq $sram_master || [string match *lgcp* $master]} continue
        lappend pins $pin
    }
    return $pins
}

# {corner {mean min max count}} of a clock's register latencies
proc clock_statistics {clock corners} {
    set pins [register_clock_pins $clock]
    if {![llength $pins]} {
        error "$clock reaches no register"
    }
    set statistics [dict create]
    foreach corner $corners {
        set values [lmap pin $pins { pin_latency $pin $clock $corner }]
        dict set statistics $corner [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                                         [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                                         [llength $values]]
    }
    return $statistics
}

# Scheduled macro clock pins: {name pin clock offset} for every pin that the schedule names
proc scheduled_pins {} {
    global skew_schedule
    set block [ord::get_db_block]
    set found {}
    foreach {name pattern pins clock offset reason} $skew_schedule {
        set count 0
        foreach inst [$block getInsts] {
            set inst_name [string map {\\ {}} [$inst getName]]
            if {![regexp $pattern $inst_name]} continue
            foreach pin $pins {
                lappend found [list $name "$inst_name/$pin" $clock $offset]
                incr count
            }
        }
        if {$count == 0} {
            error "skew schedule $name matches no macro"
        }
    }
    return $found
}

# Skew schedule report: register latencies of each clock, then each scheduled pin against its target
proc write_skew_report {file stage corners} {
    global skew_schedule
    set report [open $file w]
    puts $report "Skew schedule at $stage, latencies midway between early and late arrival (ns)"
    puts $report ""
    puts $report [format "%-10s %-6s %9s %8s %8s %8s %8s" clock corner registers mean min max skew]
    set means [dict create]
    foreach clock {core_clk rd_clk wr_clk} {
        dict for {corner values} [clock_statistics $clock $corners] {
            lassign $values mean least most count
            dict set means $clock $corner $mean
            puts $report [format "%-10s %-6s %9d %8.3f %8.3f %8.3f %8.3f" $clock $corner $count $mean $least $most \
                              [expr {$most - $least}]]
        }
    }
    puts $report ""
    set header [format "%-42s %-9s %9s" pin clock target]
    foreach corner $corners {
        append header [format " %9s" $corner]
    }
    puts $report "$header  error  schedule"
    set worst 0.0
    foreach entry [scheduled_pins] {
        lassign $entry name pin_name clock offset
        set line [format "%-42s %-9s %+9.3f" $pin_name $clock $offset]
        set error ""
        foreach corner $corners {
            set figure [expr {[pin_latency [get_pins $pin_name] $clock $corner] - [dict get $means $clock $corner]}]
            append line [format " %+9.3f" $figure]
            if {$error eq ""} {
                set error [expr {$figure - $offset}]
            }
        }
        set worst [expr {max($worst, abs($error))}]
        puts $report [format "%s %+6.3f  %s" $line $error $name]
    }
    puts $report ""
    puts $report [format "largest error at the %s corner %.3f ns" [lindex $corners 0] $worst]
    puts $report ""
    foreach {name pattern pins clock offset reason} $skew_schedule {
        puts $report "$name: $reason"
    }
    close $report
    return $worst
}

# First buffer of the tap chain that drives a scheduled macro pin
proc tap_input_buffer {pin_name} {
    set block [ord::get_db_block]
    lassign [split $pin_name /] inst_name pin
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    set net [[$inst findITerm $pin] getNet]
    set first ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match skew_tap_* [$driver getName]]} break
        set first $driver
        set net [[$driver findITerm A] getNet]
    }
    return $first
}

# A tap whose offset has drifted past the tolerance gets the size of its first buffer that brings it
# nearest its target, on the wires as the given command estimates them.
proc retune_taps {estimate tolerance sizes} {
    global corner_libs
    set slow [lindex [dict keys $corner_libs] 0]
    set db [ord::get_db]
    set means [dict create]
    set done {}
    foreach entry [scheduled_pins] {
        lassign $entry name pin_name clock offset
        set first [tap_input_buffer $pin_name]
        if {$first eq ""} {
            error "$pin_name is driven by no tap chain"
        }
        if {$first in $done} continue
        lappend done $first
        if {![dict exists $means $clock]} {
            dict set means $clock [lindex [dict get [clock_statistics $clock [list $slow]] $slow] 0]
        }
        set pin [get_pins $pin_name]
        set error [expr {[pin_latency $pin $clock $slow] - [dict get $means $clock] - $offset}]
        if {abs($error) <= $tolerance} continue
        set best [list $error [[$first getMaster] getName]]
        foreach size $sizes {
            $first swapMaster [$db findMaster $size]
            {*}$estimate
            set trial [expr {[pin_latency $pin $clock $slow] - [dict get $means $clock] - $offset}]
            if {abs($trial) < abs([lindex $best 0])} {
                set best [list $trial $size]
            }
        }
        $first swapMaster [$db findMaster [lindex $best 1]]
        {*}$estimate
        puts [format "%-42s retuned from %+.3f to %+.3f ns off its target with %s" $pin_name $error \
                  [lindex $best 0] [lindex $best 1]]
    }
}
