source flow/settings.tcl
source flow/libraries.tcl
source flow/drive_sizing.tcl
read_db $build_dir/5_2_detail_route.odb
set ::clock_tree_built 1
source flow/constraints.tcl

set stage 5_3_eco

# LIMIT TABLES
# The timer's Tcl interface gives no pin's limit, so its full report of one limit check is read back as
# {pin value limit} rows. A line that does not parse stops the stage.
proc limit_rows {check} {
    sta::redirect_string_begin
    report_check_types -max_$check -max_count 10000000 -digits 4
    set table [sta::redirect_string_end]
    set rows {}
    foreach line [split $table \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit value]} {
            lappend rows [list $pin $value $limit]
        } elseif {[string trim $line] ne "" && ![regexp {^(max (slew|capacitance)|Pin\s+Limit\s+(Slew|Cap)\s+Slack|-+)$} $line]} {
            error "max $check table: cannot read the line '$line'"
        }
    }
    if {![llength $rows]} {
        error "max $check table: the timer reported no pin"
    }
    return $rows
}

# Sign-off times the slow corner with 1.12 times the extracted capacitance, so a net is taken up once
# a pin on it comes within the repair margin of its slew or capacitance limit.
proc nets_near_limits {slew_rows capacitance_rows} {
    global repair_slew_margin repair_cap_margin
    set nets [dict create]
    foreach check {slew capacitance} rows [list $slew_rows $capacitance_rows] \
        margin [list $repair_slew_margin $repair_cap_margin] {
        foreach row $rows {
            lassign $row pin value limit
            if {$value > (1.0 - $margin / 100.0) * $limit} {
                set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
                dict lappend nets $net [format "%s %s %.4f of %.4f" $check $pin $value $limit]
            }
        }
    }
    return $nets
}

proc placement_of {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc placements {} {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [placement_of $inst]
    }
    return $placed
}

# Worst hold slack of all path groups at one corner, and its endpoint
proc worst_hold {corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [lindex $worst 0]} {
            set worst [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        error "no hold path at the $corner corner"
    }
    return $worst
}

# One round of repair: the repairs, then legalization of new and resized cells, a new route of each net
# that touches a changed cell, fill and detailed routing. Returns the changed cells and touched nets.
proc eco_round {round repairs} {
    global signal_min_layer signal_max_layer route_seed report_dir stage filler_prefix fill_cells antenna_diode antenna_ratio_margin
    set block [ord::get_db_block]
    set placed_before [placements]

    # Fill goes first, so that new buffers find free sites beside their nets.
    remove_fillers
    global_route -start_incremental
    uplevel #0 $repairs

    # Every other cell is locked, so that no routed neighbour moves.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set changed {}
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [placement_of $inst]} continue
        lappend changed $name
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [get_full_name [get_nets [$net getName]]] $net
            }
        }
    }
    puts "Round $round: cells added, resized or moved: [llength $changed]"
    puts "Round $round: nets routed again: [dict size $touched]"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    # A net routed again can break an antenna rule that the global route's repair had met (run A6: a
    # rerouted address net of a statistics macro at a ratio of 217.85 on Metal3, which the router's own
    # check passed), so the repair runs on the new global routes too. Its diodes are legalized among
    # locked neighbours, and their nets are routed again.
    set names_before [dict create]
    foreach inst [$block getInsts] {
        dict set names_before [$inst getName] 1
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    set locked {}
    set diode_nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $names_before [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set diode_nets [$net getName] $net
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {name net} $diode_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "Round $round: nets given an antenna diode: [dict size $diode_nets]"

    # Fill and decap go in ahead of the router, as in the first pass.
    filler_placement -prefix $filler_prefix $fill_cells
    global_connect
    check_placement

    set_routing_layers -signal $signal_min_layer-$signal_max_layer
    detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
        -or_seed $route_seed -output_drc $report_dir/${stage}_drc.rpt
    list $changed [dict keys $touched]
}

# NETS NEAR THEIR LIMITS
extract_for_timing $platform_dir/rcx_patterns.rules
set loads_before [limit_rows capacitance]
set found [nets_near_limits [limit_rows slew] $loads_before]
puts "Nets within the repair margin of a limit: [dict size $found]"
dict for {net rows} $found {
    foreach row $rows { puts "  $net: $row" }
}

# LIMITS AND SETUP
price_period_against_area $eco_area_per_period
# Weak drivers are sized ahead of the setup repair, which then mends any path that their larger inputs
# slowed; a driver that has no stronger master of its kind is buffered by the repair of limits under a
# transition limit of the same value, which the flow sets for itself (sign-off keeps the library's). The
# clock-gating checks, which the setup repair does not take as ends, come last. The repairs time the
# corner-scaled extraction, as sign-off does. The setup repair only sizes, because buffers that it adds
# are priced on estimated wires and their routes must go round the ones in place.
read_corner_parasitics [dict keys $corner_libs]
lassign [eco_round 1 {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    set ::sized_drivers [size_weak_drivers $eco_slew_max]
    puts "Weak drivers sized: [llength $::sized_drivers]"
    set_max_transition [expr {$eco_slew_max / (1.0 - $repair_slew_margin / 100.0)}] [current_design]
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
    set ::gating_repairs [repair_gating_checks $eco_setup_margin [lindex [dict keys $corner_libs] 0]]
    foreach entry $::gating_repairs {
        puts [format "Clock-gating check %s: %.3f -> %.3f ns, %d cells resized" {*}[lrange $entry 0 2] [llength [lindex $entry 3]]]
    }
}] changed_design touched_design

# Levels with eco_hold_missed_only repair only the ends under the margin, since the routed flow reads hold
# close to sign-off; the others also pad ends that meet it.
proc repair_eco_hold {} {
    global eco_hold_margin hold_buffer_percent_max eco_hold_missed_only
    if {$eco_hold_missed_only} {
        repair_hold_to_margin $eco_hold_margin $hold_buffer_percent_max
    } else {
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent_max
    }
}

# HOLD ON THE NEW ROUTES
# The first round routes every net of a changed cell again, and a new route can change a path's delay by
# far more than the hold margin, so hold is repaired only on the wires that the first round left.
read_corner_parasitics [dict keys $corner_libs]
update_port_hold
set hold_before [dict create]
foreach corner [dict keys $corner_libs] {
    dict set hold_before $corner [worst_hold $corner]
    puts "Worst hold at the $corner corner before the hold repair: [dict get $hold_before $corner]"
}
lassign [eco_round 2 {
    repair_eco_hold
}] changed_hold touched_hold
read_corner_parasitics [dict keys $corner_libs]
set hold_after [dict create]
foreach corner [dict keys $corner_libs] {
    dict set hold_after $corner [worst_hold $corner]
    puts "Worst hold at the $corner corner after the hold repair: [dict get $hold_after $corner]"
}

# WEAK DRIVERS AND CLOCK-GATING CHECKS ON THE NEW ROUTES
# The first round's new buffers go where the locked neighbours leave room and are routed afterwards, so
# some drive more wire than the repair planned (run A5: an sg13g2_buf_2 of the first round at 0.30 pF and
# a 0.95 ns edge on the enable of lane 2's configuration gate, +0.051 ns). On the extraction of the new
# routes the weak drivers are sized again, and the clock gates whose enables are still under the setup
# margin get a round of their own, in func, before the shift round replaces the constraints.
read_corner_parasitics [dict keys $corner_libs]
set ::late_gates {}
foreach gate [gating_enable_pins] {
    set path [lindex [find_timing_paths -to $gate -path_delay max -scene [lindex [dict keys $corner_libs] 0]] 0]
    if {$path ne "" && [get_property $path slack] < $eco_setup_margin} {
        lappend ::late_gates [list [get_full_name $gate] [get_property $path slack]]
    }
}
puts "Clock-gating checks under the margin after the first rounds: [llength $::late_gates]"
lassign [eco_round 3 {
    set ::sized_drivers_late [size_weak_drivers $eco_slew_max]
    puts "Weak drivers sized on the new routes: [llength $::sized_drivers_late]"
    set ::gating_repairs_late [repair_gating_checks $eco_setup_margin [lindex [dict keys $corner_libs] 0]]
    foreach entry $::gating_repairs_late {
        puts [format "Clock-gating check %s: %.3f -> %.3f ns, %d cells resized" {*}[lrange $entry 0 2] [llength [lindex $entry 3]]]
    }
}] changed_gating touched_gating
set ::sized_drivers [concat $::sized_drivers $::sized_drivers_late]
set ::gating_repairs [concat $::gating_repairs $::gating_repairs_late]
# The stronger drivers also speed up other paths that they feed, so hold is read again.
read_corner_parasitics [dict keys $corner_libs]
foreach corner [dict keys $corner_libs] {
    set worst [worst_hold $corner]
    puts "Worst hold at the $corner corner after the late sizing round: $worst"
    if {[lindex $worst 0] < $eco_hold_margin} {
        puts "Warning: func hold at the $corner corner is below the ECO's margin after the late sizing round: $worst"
    }
}

# HOLD IN SHIFT MODE
# Scan inputs and the shift-mode port budgets, which count from scan_clk's mean arrival over every
# register, have no hold check in func even with scan_en free, so shift mode gets a round of its own. Its
# constraints replace the functional ones, and the scenes keep their parasitics.
read_sdc -mode shift [dict get $mode_sdc shift]
update_port_hold
set shift_before [dict create]
foreach corner [dict keys $corner_libs] {
    dict set shift_before $corner [worst_hold $corner]
    puts "Worst shift hold at the $corner corner before its repair: [dict get $shift_before $corner]"
}
lassign [eco_round 4 {
    repair_eco_hold
}] changed_shift touched_shift
read_corner_parasitics [dict keys $corner_libs]
set shift_after [dict create]
foreach corner [dict keys $corner_libs] {
    dict set shift_after $corner [worst_hold $corner]
    puts "Worst shift hold at the $corner corner after its repair: [dict get $shift_after $corner]"
}
# LOADS ON THE NEW ROUTES
# The first round's buffers go where the locked neighbours leave room, which can be far from where the
# repair put them, so a new buffer can drive more wire than the repair planned (runs G1 and G2: a
# sg13g2_buf_1 at 0.30 and 0.296 pF once routed, over its 0.3 pF limit at sign-off's slow corner). Each
# driver within 5% of its capacitance limit on the corner-scaled extraction gets the next drive strength
# of its kind, and its nets are routed again.
proc stronger_master {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet ${stem}*] {
        set name [get_name $cell]
        set size [string range $name [string length $stem] end]
        if {[string is digit -strict $size] && $size > $drive && ($best eq "" || $size < [lindex $best 0])} {
            set best [list $size $name]
        }
    }
    lindex $best 1
}

read_corner_parasitics [dict keys $corner_libs]
set ::overloaded {}
foreach row [limit_rows capacitance] {
    lassign $row pin value limit
    if {$value > 0.95 * $limit} {
        set inst [get_cells -of_objects [get_pins $pin]]
        set master [get_name [get_property $inst liberty_cell]]
        set stronger [stronger_master $master]
        if {$stronger eq ""} {
            error "$pin drives $value pF against $limit pF and $master has no stronger version"
        }
        lappend ::overloaded [list [get_full_name $inst] $stronger $value]
    }
}
puts "Drivers within 5% of their capacitance limit after the hold rounds: [llength $::overloaded]"
set changed_load {}
set touched_load {}
if {[llength $::overloaded]} {
    foreach entry $::overloaded {
        puts "  [lindex $entry 0] -> [lindex $entry 1] ([lindex $entry 2] pF)"
    }
    lassign [eco_round 5 {
        foreach entry $::overloaded {
            replace_cell [lindex $entry 0] [lindex $entry 1]
        }
    }] changed_load touched_load
}

set changed [lsort -unique [concat $changed_design $changed_hold $changed_shift $changed_load $changed_gating]]
set touched [lsort -unique [concat $touched_design $touched_hold $touched_shift $touched_load $touched_gating]]
check_antennas -report_file $report_dir/${stage}_antennas.txt

write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def

# LOADS AFTER THE REPAIR
# Each touched net by the load on its driver, as the capacitance check counts it.
extract_for_timing $platform_dir/rcx_patterns.rules
set loads_after [limit_rows capacitance]
set left [nets_near_limits [limit_rows slew] $loads_after]

proc load_of {rows pin} {
    foreach row $rows {
        if {[lindex $row 0] eq $pin} {
            return [format %.4f [lindex $row 1]]
        }
    }
    return new
}

set report [open $report_dir/${stage}_nets.txt w]
puts $report "Nets within $repair_cap_margin% of a capacitance or $repair_slew_margin% of a slew limit before the repair:"
dict for {net rows} $found {
    foreach row $rows { puts $report "  $net: $row" }
}
puts $report ""
puts $report "Weak drivers sized (output edge over $eco_slew_max ns at the slow corner on the extraction): [llength $::sized_drivers]"
puts $report [format "  %-48s %-18s %-18s %9s %9s" instance before after slew_ns new_slew_ns]
foreach entry $::sized_drivers {
    puts $report [format "  %-48s %-18s %-18s %9.3f %9.3f" {*}$entry]
}
puts $report ""
puts $report "Clock-gating checks under the setup margin of $eco_setup_margin ns: [llength $::gating_repairs]"
foreach entry $::gating_repairs {
    puts $report [format "  %-56s %8.3f -> %8.3f ns, resized: %s" {*}[lrange $entry 0 2] [join [lindex $entry 3]]]
}
puts $report ""
puts $report "Cells added, resized or moved: [join $changed]"
puts $report ""
puts $report [format "%-32s %-40s %10s %10s" net driver before_pf after_pf]
foreach net $touched {
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {![llength $drivers]} {
        set drivers [get_ports -quiet -of_objects [get_nets $net]]
    }
    set driver [get_full_name [lindex $drivers 0]]
    puts $report [format "%-32s %-40s %10s %10s" $net $driver [load_of $loads_before $driver] \
                      [load_of $loads_after $driver]]
}
puts $report ""
puts $report "Nets within the margin after the repair: [dict size $left]"
dict for {net rows} $left {
    foreach row $rows { puts $report "  $net: $row" }
}
puts $report ""
puts $report "Worst hold on the scaled extraction (ns), before and after each mode's hold repair:"
foreach mode {func shift} before [list $hold_before $shift_before] after [list $hold_after $shift_after] {
    foreach corner [dict keys $corner_libs] {
        puts $report [format "  %-6s %-6s %8.4f %8.4f  %s" $mode $corner [lindex [dict get $before $corner] 0] \
                          [lindex [dict get $after $corner] 0] [lindex [dict get $after $corner] 1]]
    }
}
puts $report "The func figures are taken before the shift round; the mode reports time both modes on the result."
close $report
if {[dict size $left]} {
    puts "Warning: [dict size $left] nets are still within the repair margin of a limit"
}
foreach mode {func shift} after [list $hold_after $shift_after] {
    foreach corner [dict keys $corner_libs] {
        if {[lindex [dict get $after $corner] 0] < $eco_hold_margin} {
            puts "Warning: $mode hold at the $corner corner is below the ECO's margin after the reroute: [dict get $after $corner]"
        }
    }
}
