source flow/settings.tcl
source flow/libraries.tcl
source flow/clock_latency.tcl
read_db $build_dir/4_1_cts.odb
set ::clock_tree_built 1
source flow/constraints.tcl
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners [dict keys $corner_libs]
set slow [lindex $corners 0]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc iterm_pin {iterm} {
    get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net arrival: the clock's latency at the output of the net's driver
proc net_arrival {net clock} {
    pin_latency [iterm_pin [driver_iterm $net]] $clock $::slow
}

# Nets of a clock's tree below its mux, through buffers only, so that gated branches are left out.
# Other macros' taps are left out too, since a tap may be built anew.
proc tree_nets {root_net} {
    set nets {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[string match skew_tap_* [$inst getName]]} continue
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return $nets
}

proc loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? 1 : [continue]} }]
}

# MACRO CLOCK DOMAINS
# The tree stage took the macro clock pins off their nets and noted the clock of each.
set domain_clock {core core_clk rd rd_clk wr wr_clk}
set pin_domain [dict create]
set record [open $build_dir/macro_clock_pins.txt r]
while {[gets $record line] >= 0} {
    lassign $line inst pin domain
    dict set pin_domain "$inst/$pin" [dict get $domain_clock $domain]
}
close $record

# Taps: one for each macro and clock, driving the scheduled pins of that macro on that clock
set taps [dict create]
foreach entry [scheduled_pins] {
    lassign $entry name pin_name clock offset
    if {![dict exists $pin_domain $pin_name]} {
        error "$pin_name was not taken off the tree"
    }
    if {[dict get $pin_domain $pin_name] ne $clock} {
        error "$pin_name is on [dict get $pin_domain $pin_name], and the schedule puts it on $clock"
    }
    lassign [split $pin_name /] inst_name pin
    dict lappend taps [list $inst_name $clock $offset] $pin
}
if {[dict size $pin_domain] != [llength [scheduled_pins]]} {
    error "[dict size $pin_domain] macro clock pins came off the tree, and the schedule names [llength [scheduled_pins]]"
}

# TAPS
# Each macro gets a short chain of buffers beyond the keep-out of its pin side, and the chain's input
# goes to the tree net that brings the macro pins nearest their target. A net somewhat too early is
# evened out by the size and length of the chain; a net too late cannot be, since buffers only delay.
proc root_net {clock} {
    global clock_roots domain_clock block
    dict for {domain root} $clock_roots {
        if {[dict get $domain_clock $domain] eq $clock} {
            return [[[$block findInst [clock_tree_root $domain]] findITerm X] getNet]
        }
    }
    error "no clock mux for $clock"
}

proc mean_latency {clock} {
    lindex [dict get [clock_statistics $clock [list $::slow]] $::slow] 0
}

# A tap near the root delays the registers as well, so trials compare the pin with the mean that they
# leave. A fixed sample of the registers, corrected by its gap to the full mean, keeps trials quick.
proc sample_mean {clock} {
    global samples
    if {![dict exists $samples $clock]} {
        set pins [register_clock_pins $clock]
        set step [expr {max(1, [llength $pins] / $::skew_sample_size)}]
        set sample {}
        for {set index 0} {$index < [llength $pins]} {incr index $step} {
            lappend sample [lindex $pins $index]
        }
        dict set samples $clock $sample
    }
    set values [lmap pin [dict get $samples $clock] { pin_latency $pin $clock $::slow }]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set samples [dict create]

# A chain of buffers from a tree net to the macro's pins. The last buffer stands beyond the macro's
# pin-side keep-out. Where the net is far off, the first one stands at the net's driver, so that the
# tree sees one input and the long wire is driven by the chain.
proc build_tap {index inst pins masters x y net} {
    global block db row_height dbu skew_tap_near
    lassign [centre [[driver_iterm $net] getBBox]] net_x net_y
    set far [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu) > $skew_tap_near}]
    set cells {}
    set nets {}
    set output NULL
    set last [expr {[llength $masters] - 1}]
    for {set stage $last} {$stage >= 0} {incr stage -1} {
        set cell [odb::dbInst_create $block [$db findMaster [lindex $masters $stage]] "skew_tap_${index}_$stage"]
        if {$far && $stage == 0} {
            $cell setLocation $net_x $net_y
        } else {
            $cell setLocation [expr {$x + round(($last - $stage) * 4 * $row_height * $dbu)}] $y
        }
        $cell setPlacementStatus PLACED
        set tap_net [odb::dbNet_create $block "skew_tap_net_${index}_$stage"]
        $tap_net setSigType CLOCK
        [$cell findITerm X] connect $tap_net
        if {$output eq "NULL"} {
            foreach pin $pins { [$inst findITerm $pin] connect $tap_net }
        } else {
            [$output findITerm A] connect $tap_net
        }
        set output $cell
        lappend cells $cell
        lappend nets $tap_net
    }
    [$output findITerm A] connect $net
    return [list $cells $nets [$output findITerm A]]
}

proc remove_tap {tap inst pins} {
    lassign $tap cells nets input
    foreach pin $pins { [$inst findITerm $pin] disconnect }
    foreach cell $cells { odb::dbInst_destroy $cell }
    foreach net $nets { odb::dbNet_destroy $net }
}

proc try_tap {index inst pins masters x y net pin clock offset correction} {
    set tap [build_tap $index $inst $pins $masters $x $y $net]
    detailed_placement
    estimate_parasitics -placement
    set latency [pin_latency $pin $clock $::slow]
    set error [expr {$latency - [sample_mean $clock] - $correction - $offset}]
    remove_tap $tap $inst $pins
    return [list $error $latency]
}

# A far net is reached through a wire driver at the net's driver, the smallest size whose slew at the
# far end of the wire stays within the limit, or the largest. The chains of the list follow it at the
# macro, so that the buffers which set the delay drive short wires, which the estimate prices well.
# Returns the size and its slew.
proc wire_driver {index inst pins x y net} {
    global skew_retune_sizes skew_tap_chains skew_tap_slew_max
    foreach size $skew_retune_sizes {
        set tap [build_tap $index $inst $pins [list $size {*}[lindex $skew_tap_chains 0]] $x $y $net]
        detailed_placement
        estimate_parasitics -placement
        set slew [stage_slew [lindex $tap 0 end]]
        remove_tap $tap $inst $pins
        if {$slew <= $skew_tap_slew_max} break
    }
    return [list $size $slew]
}

# The tap of one macro: the chain through which its pins come nearest their target, built and connected.
# Returns the tap, the macro, its pins and the error left, and notes the candidates passed over.
set tap_index 0
set tap_intercept $skew_tap_delay
set tap_decisions [dict create]
proc place_tap {inst_name clock offset pins} {
    global block dbu pin_side_halo row_height max_fanout skew_tap_wire_delay skew_tolerance
    global skew_tap_tries skew_tap_chains tap_index tap_intercept skew_tap_near skew_tap_distance_weight
    global tap_decisions
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} { error "no macro $inst_name" }
    set root [root_net $clock]
    set mean [mean_latency $clock]
    set correction [expr {$mean - [sample_mean $clock]}]
    set target [expr {$mean + $offset}]
    set pin [get_pins "$inst_name/[lindex $pins 0]"]

    set macro_box [$inst getBBox]
    lassign [centre [[$inst findITerm [lindex $pins 0]] getBBox]] pin_x pin_y
    set step [expr {round(($pin_side_halo + 2 * $row_height) * $dbu)}]
    set tap_y [expr {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMin] - $step \
                         : [$macro_box yMax] + $step}]

    # Candidates no later than the target by a first guess, the latest and nearest first. A far net
    # takes a wire driver ahead of the chain.
    set candidates {}
    set too_late 0
    set full 0
    foreach net [tree_nets $root] {
        if {[loads $net] >= $max_fanout} {
            incr full
            continue
        }
        lassign [centre [[driver_iterm $net] getBBox]] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $tap_y)) / double($dbu)}]
        set stages [expr {$distance > $skew_tap_near ? 2 : 1}]
        set guess [expr {[net_arrival $net $clock] + $stages * $tap_intercept + $distance * $skew_tap_wire_delay}]
        if {$guess > $target + 2 * $skew_tolerance} {
            incr too_late
            continue
        }
        lappend candidates [list [expr {$target - $guess + $distance * $skew_tap_distance_weight}] $net $distance $stages]
    }
    set candidates [lsort -real -index 0 $candidates]

    set best [list 1e9 $root [lindex $skew_tap_chains 0]]
    set tried {}
    foreach candidate [lrange $candidates 0 [expr {$skew_tap_tries - 1}]] {
        lassign $candidate score net distance stages
        if {$stages > 1} {
            lassign [wire_driver $tap_index $inst $pins $pin_x $tap_y $net] driver slew
            set chains [lmap masters $skew_tap_chains { list $driver {*}$masters }]
        } else {
            set chains $skew_tap_chains
        }
        set nearest 1e9
        foreach masters $chains {
            lassign [try_tap $tap_index $inst $pins $masters $pin_x $tap_y $net $pin $clock $offset $correction] \
                error latency
            if {$masters eq [lindex $chains 0]} {
                set tap_intercept [expr {0.8 * $tap_intercept + 0.2 * ($latency - [net_arrival $net $clock] \
                                                                     - $distance * $skew_tap_wire_delay) / $stages}]
            }
            if {abs($error) < abs($nearest)} {
                set nearest $error
            }
            if {abs($error) < abs([lindex $best 0])} {
                set best [list $error $net $masters]
            }
            if {$error > -$skew_tolerance} break
        }
        lappend tried [list $net $nearest [expr {$stages > 1 ? [list $driver $slew $distance] : {}}]]
        if {abs([lindex $best 0]) <= $skew_tolerance} break
    }
    lassign $best error net masters
    set tap [build_tap $tap_index $inst $pins $masters $pin_x $tap_y $net]
    detailed_placement
    incr tap_index
    puts [format "%-34s %-8s tap on %-26s through %-30s %+.3f ns from target" \
              $inst_name $clock [plain_name $net] $masters $error]

    # Decisions for the reports
    set notes {}
    foreach item $tried {
        lassign $item tried_net nearest wire
        set name [plain_name $tried_net]
        if {[llength $wire]} {
            lassign $wire driver slew distance
            lappend notes [format "%s: %.0f um away, wire driver %s with %.3f ns slew at the far end" $name \
                               $distance $driver $slew]
        }
        if {$tried_net ne $net} {
            lappend notes [format "%s: not taken, nearest chain %+.3f ns from target" $name $nearest]
        }
    }
    set untried [expr {[llength $candidates] - [llength $tried]}]
    if {$untried} {
        lappend notes "candidates ranked lower and not tried: $untried"
    }
    lappend notes "tree nets passed over: $too_late later than the target by the first guess, $full at the fanout limit"
    dict set tap_decisions "$inst_name $clock" [list [plain_name $net] $masters $error $notes]
    return [list $tap $inst $pins $error $net]
}

set root_delays [dict create]
set drifts [dict create]
foreach clock [lsort -unique [lmap key [dict keys $taps] { lindex $key 1 }]] {
    set root_buffers 0
    while 1 {
        set placed {}
        set late 0
        dict for {key pins} $taps {
            lassign $key inst_name tap_clock offset
            if {$tap_clock ne $clock} continue
            set entry [place_tap $inst_name $clock $offset $pins]
            lappend placed [list $key $entry]
            if {[lindex $entry 3] > $skew_tolerance && [lindex $entry 4] eq [root_net $clock]} { set late 1 }
        }
        if {!$late} break

        # Even the root net is too late for a macro: the register tree is delayed by one more buffer.
        foreach item $placed { remove_tap {*}[lrange [lindex $item 1] 0 2] }
        if {$root_buffers >= $skew_root_buffers_max} {
            error "$clock: $root_buffers root delay buffers leave a macro too late"
        }
        # The buffer takes every load of the root net, whose driver (a kept clock-root cell) stays.
        set root_loads [get_pins -of_objects [get_nets [plain_name [root_net $clock]]] -filter "direction==input"]
        insert_buffer -buffer_cell $skew_root_buffer -load_pins $root_loads \
            -buffer_name "${clock}_root_delay" -net_name "${clock}_root_delay_net"
        incr root_buffers
        detailed_placement
        estimate_parasitics -placement
    }

    # Later taps load the nets that earlier ones hang on, and move the mean, so each macro is measured
    # again and its tap chosen anew where it has drifted.
    for {set round 0} {$round < $skew_tap_rounds} {incr round} {
        set mean [mean_latency $clock]
        set again {}
        foreach item $placed {
            lassign $item key entry
            lassign $key inst_name tap_clock offset
            set pins [dict get $taps $key]
            set error [expr {[pin_latency [get_pins "$inst_name/[lindex $pins 0]"] $clock $slow] - $mean - $offset}]
            if {abs($error) > $skew_tolerance} {
                puts [format "%-34s %-8s drifted to %+.3f ns from target" $inst_name $clock $error]
                remove_tap {*}[lrange $entry 0 2]
                set entry [place_tap $inst_name $clock $offset $pins]
                dict lappend drifts "$inst_name $clock" $error
            }
            lappend again [list $key $entry]
        }
        set placed $again
    }
    puts [format "%-8s mean register latency %.3f ns at the slow corner, %d root delay buffers" \
              $clock [mean_latency $clock] $root_buffers]
    dict set root_delays $clock $root_buffers
}

detailed_placement
check_placement
estimate_parasitics -placement

set worst [write_skew_report $report_dir/skew_schedule.txt "the clock tree (placement estimate)" $corners]
puts [format "Largest offset error at the slow corner %.3f ns" $worst]

# TAP DECISIONS
# Kept beside the database for the routed report, and added to this stage's report.
set record [open $build_dir/skew_taps.txt w]
dict for {clock count} $root_delays {
    if {$count} {
        puts $record "$clock: $count root delay buffers ahead of the register tree, since even its root net was"
        puts $record "    later than a macro's target"
    }
}
dict for {key decision} $tap_decisions {
    lassign $key inst_name clock
    lassign $decision net masters error notes
    puts $record [format "%s %s: tap on %s through %s, %+.3f ns from target at the tree stage" $inst_name $clock \
                      $net [join $masters] $error]
    if {[dict exists $drifts $key]} {
        foreach drift [dict get $drifts $key] {
            puts $record [format "    placed again after later taps moved it to %+.3f ns from target" $drift]
        }
    }
    foreach note $notes {
        puts $record "    $note"
    }
}
close $record
set report [open $report_dir/skew_schedule.txt a]
puts $report ""
puts $report "Tap decisions (slew limit [format %.2f $skew_tap_slew_max] ns at the slow corner)"
puts $report ""
set record [open $build_dir/skew_taps.txt r]
puts -nonewline $report [read $record]
close $record
close $report

write_db $build_dir/4_2_skew.odb
