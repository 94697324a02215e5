# WEAK DRIVERS
# The router's setup repair weighs a stage's gain against its area and, on ends with slack in hand, leaves
# small cells on long wires: in release 1.6 an sg13g2_inv_2 drove 0.44 pF and an sg13g2_inv_1 0.11 pF,
# 1.20 and 1.45 ns each at the slow corner (run record "Release 1.7: causes"). A data driver whose output
# edge at the slow corner is slower than the limit takes the smallest stronger master of its kind that
# brings the edge under it, or the strongest of its kind. Kept, fixed and clock cells stay as they are.
# Returns {instance old_master new_master slew_before slew_after} for each cell that was resized.

# Masters of the same function with a higher drive strength, weakest first
proc stronger_masters {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
        return {}
    }
    set found {}
    foreach cell [get_lib_cells -quiet ${stem}*] {
        set name [get_name $cell]
        set size [string range $name [string length $stem] end]
        if {[string is digit -strict $size] && $size > $drive} {
            lappend found [list $size $name]
        }
    }
    lmap entry [lsort -integer -index 0 -unique $found] { lindex $entry 1 }
}

proc output_slew {pin} {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { return 0.0 }
    return $slew
}

# Output pins of the design's data drivers that may be resized. Hold buffers keep their delay, and macros,
# ports and clock nets are no data drivers here.
proc sizable_outputs {} {
    global dont_use_cells hold_buffer_prefix
    set block [ord::get_db_block]
    set outputs {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} continue
        if {[string match ${hold_buffer_prefix}* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_* $master] || $master in $dont_use_cells} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || [get_property $pin is_clock]} continue
            lappend outputs [list $inst $pin]
        }
    }
    return $outputs
}

proc size_weak_drivers {slew_max} {
    global dont_use_cells
    set resized {}
    foreach entry [sizable_outputs] {
        lassign $entry inst pin
        set before [output_slew $pin]
        if {$before <= $slew_max} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        set old [[$inst getMaster] getName]
        set chosen ""
        foreach master [stronger_masters $old] {
            if {$master in $dont_use_cells} continue
            replace_cell $name $master
            set chosen $master
            if {[output_slew $pin] <= $slew_max} break
        }
        if {$chosen ne ""} {
            lappend resized [list $name $old $chosen $before [output_slew $pin]]
        }
    }
    return $resized
}

# CLOCK-GATING CHECKS
# The setup repair of the router does not take a clock gate's enable as an end (release 1.6: its ends
# started at +0.092 ns while the gate of lane 3's configuration registers stood at +0.053 ns). Each gate
# whose enable has less slack than the margin gets the drivers of its worst path strengthened one step at
# a time, slowest stage first, until the margin is met or no driver on the path can be made stronger.
# Returns {gate slack_before slack_after resized_cells}.
proc gating_enable_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            lappend pins [get_pins "[get_full_name [get_cells [$inst getName]]]/GATE"]
        }
    }
    return $pins
}

# Stages of a path: {driver_instance stage_delay}, slowest first
proc path_stages {path} {
    set start [get_full_name [get_property $path startpoint]]
    set stages {}
    set begun 0
    set input_arrival ""
    set driver ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {!$begun} {
            if {[string match "${start}*" [get_full_name $pin]]} { set begun 1 }
            set input_arrival $arrival
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set driver [get_cells -of_objects $pin]
        } elseif {$driver ne ""} {
            lappend stages [list [get_full_name $driver] [expr {$arrival - $input_arrival}]]
            set driver ""
            set input_arrival $arrival
        } else {
            set input_arrival $arrival
        }
    }
    lsort -real -decreasing -index 1 $stages
}

proc repair_gating_checks {margin corner {steps_max 12}} {
    global dont_use_cells
    set block [ord::get_db_block]
    set results {}
    foreach gate [gating_enable_pins] {
        set path [lindex [find_timing_paths -to $gate -path_delay max -scene $corner] 0]
        if {$path eq ""} continue
        set before [get_property $path slack]
        if {$before >= $margin} continue
        set resized {}
        for {set step 0} {$step < $steps_max} {incr step} {
            set changed 0
            foreach stage [path_stages $path] {
                set name [lindex $stage 0]
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} continue
                set next [lindex [lmap master [stronger_masters [[$inst getMaster] getName]] {
                    expr {$master in $dont_use_cells ? [continue] : $master}
                }] 0]
                if {$next eq ""} continue
                replace_cell $name $next
                lappend resized $name
                set changed 1
                break
            }
            set path [lindex [find_timing_paths -to $gate -path_delay max -scene $corner] 0]
            if {!$changed || [get_property $path slack] >= $margin} break
        }
        lappend results [list [get_full_name $gate] $before [get_property $path slack] [lsort -unique $resized]]
    }
    return $results
}
