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

# Skew schedule report: register latencies of each clock, then each scheduled pin against its target.
# Given a limit, each pin's error is also shown as the margin left to it.
proc write_skew_report {file stage corners {limit ""}} {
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
    append header "  error"
    if {$limit ne ""} {
        append header [format " %8s" margin]
    }
    puts $report "$header  schedule"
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
        append line [format " %+6.3f" $error]
        if {$limit ne ""} {
            append line [format " %8.3f" [expr {$limit - abs($error)}]]
        }
        puts $report "$line  $name"
    }
    puts $report ""
    puts $report [format "largest error at the %s corner %.3f ns%s" [lindex $corners 0] $worst \
                      [expr {$limit eq "" ? "" : [format ", against %.2f ns allowed" $limit]}]]
    puts $report ""
    foreach {name pattern pins clock offset reason} $skew_schedule {
        puts $report "$name: $reason"
    }
    close $report
    return $worst
}

# Buffers of the tap chain that drives a scheduled macro pin, input first
proc tap_chain {pin_name} {
    set block [ord::get_db_block]
    lassign [split $pin_name /] inst_name pin
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    set net [[$inst findITerm $pin] getNet]
    set chain {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match skew_tap_* [$driver getName]]} break
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# TAP SLEW
# Worst slew at the inputs that a tap stage drives
proc stage_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Whether every stage of a chain keeps its slew within the limit, or within what it had before where
# that was over the limit already (a long wire driven by the largest size)
proc slews_kept {chain before} {
    global skew_tap_slew_max
    foreach inst $chain slew $before {
        if {[stage_slew $inst] > max($skew_tap_slew_max, $slew)} {
            return 0
        }
    }
    return 1
}

# A tap whose offset has drifted past the tolerance gets the one stage size that brings it nearest its
# target, on the wires as the given command estimates them. Sizes that take a stage over the slew limit
# are passed over.
proc retune_taps {estimate tolerance sizes} {
    global corner_libs
    set slow [lindex [dict keys $corner_libs] 0]
    set db [ord::get_db]
    set means [dict create]
    set done {}
    foreach entry [scheduled_pins] {
        lassign $entry name pin_name clock offset
        set chain [tap_chain $pin_name]
        if {![llength $chain]} {
            error "$pin_name is driven by no tap chain"
        }
        if {[lindex $chain 0] in $done} continue
        lappend done [lindex $chain 0]
        if {![dict exists $means $clock]} {
            dict set means $clock [lindex [dict get [clock_statistics $clock [list $slow]] $slow] 0]
        }
        set pin [get_pins $pin_name]
        set error [expr {[pin_latency $pin $clock $slow] - [dict get $means $clock] - $offset}]
        if {abs($error) <= $tolerance} continue
        set best [list $error "" ""]
        set before [lmap inst $chain { stage_slew $inst }]
        foreach stage $chain {
            set master [[$stage getMaster] getName]
            foreach size $sizes {
                if {$size eq $master} continue
                $stage swapMaster [$db findMaster $size]
                {*}$estimate
                set trial [expr {[pin_latency $pin $clock $slow] - [dict get $means $clock] - $offset}]
                if {abs($trial) < abs([lindex $best 0]) && [slews_kept $chain $before]} {
                    set best [list $trial $stage $size]
                }
            }
            $stage swapMaster [$db findMaster $master]
        }
        lassign $best trial stage size
        if {$stage eq ""} {
            {*}$estimate
            puts [format "%-42s %+.3f ns off its target, and no stage size brings it nearer" $pin_name $error]
            continue
        }
        $stage swapMaster [$db findMaster $size]
        {*}$estimate
        puts [format "%-42s retuned from %+.3f to %+.3f ns off its target with %s as %s" $pin_name $error \
                  $trial $size [$stage getName]]
    }
}
