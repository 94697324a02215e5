source flow/settings.tcl
source flow/libraries.tcl
source flow/clock_latency.tcl
read_db $build_dir/4_2_skew.odb
set ::clock_tree_built 1
source flow/rc.tcl
estimate_parasitics -placement
read_sdc [dict get $mode_sdc shift]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex [dict keys $corner_libs] 0]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Register clock pins behind a clock mux, through buffers and clock gates, at most count of them
proc domain_registers {mux count} {
    global scan_map
    set flops [dict values $scan_map]
    set pins {}
    set queue [list [[$mux findITerm X] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $flops} {
                lappend pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[string match *lgcp* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    set step [expr {max(1, [llength $pins] / $count)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [get_pins [lindex $pins $index]]
    }
    return $sample
}

proc shift_mean {pins} {
    set values [lmap pin $pins { pin_latency $pin scan_clk $::slow }]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The clock muxes are kept cells (flow/settings.tcl, section Clock roots), and the timer's buffering
# refuses a load pin of a kept cell. A buffer ahead of the scan input changes neither the mux's master
# nor its place, so the mux is set free for that one step.
proc insert_at_kept_mux {mux command} {
    $mux setDoNotTouch 0
    set status [catch {uplevel 1 $command} result options]
    $mux setDoNotTouch 1
    return -options $options $result
}

# SCAN CLOCK BRANCHES
# scan_clk enters on the south edge under the front end, and the three clock muxes lie up to 2.7 mm
# away. Each mux input gets its own branch of repeaters from the pin, so that shift latency does not
# rest on one long wire driven from the port.
set port [$block findBTerm scan_clk]
lassign [centre [[lindex [$port getBPins] 0] getBBox]] port_x port_y
set muxes [dict create]
dict for {domain root} $clock_roots {
    set mux [$block findInst $root]
    dict set muxes $domain $mux
    lassign [centre [$mux getBBox]] mux_x mux_y
    set length [expr {(abs($mux_x - $port_x) + abs($mux_y - $port_y)) / double($dbu)}]
    set count [expr {int(ceil($length / $scan_clock_repeater_spacing))}]
    set load "$root/A1"
    for {set index 0} {$index < $count} {incr index} {
        # Repeaters go along the x leg first and then up the y leg, from the mux back to the pin.
        set share [expr {double($count - $index) / ($count + 1)}]
        set walk [expr {$share * $length * $dbu}]
        set leg [expr {abs($mux_x - $port_x)}]
        if {$walk <= $leg} {
            set x [expr {$port_x + ($mux_x > $port_x ? 1 : -1) * $walk}]
            set y $port_y
        } else {
            set x $mux_x
            set y [expr {$port_y + ($mux_y > $port_y ? 1 : -1) * ($walk - $leg)}]
        }
        set y [expr {max($y, round($row_height * 2 * $dbu))}]
        set buffer [insert_at_kept_mux $mux {insert_buffer -buffer_cell $scan_clock_repeater -load_pins [get_pins $load] \
                        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                        -buffer_name "scan_clk_${domain}_repeater" -net_name "scan_clk_${domain}_repeater_net"}]
        set load "[get_full_name $buffer]/A"
    }
    puts [format "scan_clk branch to the %s mux: %.0f um, %d repeaters" $domain $length $count]
}
detailed_placement
estimate_parasitics -placement

# SHIFT BALANCE
# In shift every register runs on scan_clk, and the functional crossings between the trees become
# paths on one clock. The branches of the earlier trees are delayed until their registers' mean
# latency meets that of the latest tree, so that these paths need few hold buffers.
set samples [dict create]
set means [dict create]
dict for {domain mux} $muxes {
    dict set samples $domain [domain_registers $mux $skew_sample_size]
    dict set means $domain [shift_mean [dict get $samples $domain]]
    puts [format "shift mean latency of %-4s %.3f ns" $domain [dict get $means $domain]]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {domain mux} $muxes {
    set added 0
    set mean [dict get $means $domain]
    while {$latest - $mean > $scan_clock_tolerance} {
        set cell [expr {$latest - $mean > $scan_clock_delay_step ? $scan_clock_delay_cell : $scan_clock_repeater}]
        insert_at_kept_mux $mux {insert_buffer -buffer_cell $cell -load_pins [get_pins "[plain_name $mux]/A1"] \
            -buffer_name "scan_clk_${domain}_delay" -net_name "scan_clk_${domain}_delay_net"}
        detailed_placement
        estimate_parasitics -placement
        set mean [shift_mean [dict get $samples $domain]]
        incr added
        if {$added > $scan_clock_delay_cells_max} {
            error "$domain: $added delay cells leave shift latency [format %.3f $mean] ns, against $latest ns"
        }
    }
    dict set means $domain $mean
    puts [format "shift mean latency of %-4s %.3f ns after %d delay cells" $domain $mean $added]
}
check_placement

set report [open $report_dir/scan_clock.txt w]
puts $report "Shift mode, mean register latency on scan_clk at the slow corner (ns)"
dict for {domain mean} $means {
    puts $report [format "%-4s %8.3f" $domain $mean]
}
close $report

write_db $build_dir/4_3_scan_clock.odb
