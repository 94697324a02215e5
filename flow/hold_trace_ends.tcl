# HOLD BUFFER ENDS
# Lists every hold buffer of a stage database with the input that its chain pads, in the order of the
# buffers' numbers, which is the order in which the repair inserted them. Used to trace where a hold
# repair round spent its buffers (run record "Run R1: the two-lane hold buffers of release 1.7").
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set hold_pattern {^hold([0-9]+)$}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

set rows {}
foreach inst [$block getInsts] {
    if {![regexp $hold_pattern [$inst getName] -> number]} continue
    # Follow the chain through further hold buffers to the pins that it drives.
    set current $inst
    set ends {}
    for {set step 0} {$step < 32} {incr step} {
        set net [output_net $current]
        if {$net eq "NULL"} break
        set next ""
        set ends {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp $hold_pattern [$load getName]]} {
                set next $load
            } else {
                lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] { lappend ends [$bterm getName] }
        if {$next eq ""} break
        set current $next
    }
    if {![llength $ends]} {
        error "hold buffer [$inst getName] reaches no end"
    }
    lappend rows [list $number [$inst getName] [[$inst getMaster] getName] [join $ends ,]]
}
set out [open $::env(TRACE_OUT) w]
puts $out "# hold buffers of $::env(TRACE_DB) in insertion order: buffer master padded_pins"
foreach row [lsort -integer -index 0 $rows] {
    puts $out [join [lrange $row 1 end] " "]
}
close $out
puts "hold_trace_ends: [llength $rows] hold buffers"
