# PORT HOLD AS SIGN-OFF READS IT
# A port budget counts from the clock's arrival at a reference register. In a hold check at an output
# the router's timer takes that arrival late, less its reconvergence credit, where sign-off takes it
# early, as for the data, so the router reads the hold of every output lower by the spread of the
# reference's clock path. Each output's minimum delay is raised by that difference so that hold repair
# pads only what sign-off needs. The spread differs by corner and one output delay serves both, so the
# credit is read at each corner and the smaller one is taken (from release 1.7; up to 1.6 the fast
# corner's was taken unread at the slow one): the router then reads each corner exactly where its credit
# is the smaller, and low at the other, never high. A later call, once the parasitics have changed, moves
# each delay by what is left. Setup at the outputs is left as the router reads it (it reads that lower
# too), and inputs read alike in both. Levels that leave port_hold_match at 0 keep the router's own
# reading.
proc update_port_hold {} {
    global port_hold_match port_hold_corners
    if {$port_hold_match} {
        match_port_hold $port_hold_corners
    }
}

proc match_port_hold {corners} {
    set credited 0
    set largest 0.0
    foreach port [get_ports -quiet * -filter "direction == output"] {
        set name [get_full_name $port]
        set credits {}
        set external ""
        set reference_clock ""
        foreach corner $corners {
            set paths [find_timing_paths -path_delay min -scenes $corner -to $port -group_path_count 1]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            set clock [get_property $path endpoint_clock]
            if {$clock eq "" || $clock eq "NULL"} continue
            set text [report_path_text $corner $port]
            lassign [hold_capture_terms $text $name] reference latest uncertainty reconvergence corner_external required
            if {$reference eq ""} continue
            set early [early_arrival $corner $reference [get_name $clock]]
            set credit [expr {$required - ($early + $uncertainty + $corner_external)}]
            lappend credits $credit
            set external $corner_external
            set reference_clock [list $clock $reference]
        }
        if {![llength $credits]} continue
        set shift [tcl::mathfunc::min {*}$credits]
        if {abs($shift) < 1e-4} continue
        lassign $reference_clock clock reference
        set_output_delay -min [expr {-$external + $shift}] -clock $clock -reference_pin [get_pins $reference] $port
        incr credited
        set largest [expr {max($largest, abs($shift))}]
    }
    puts [format "Port hold matched to sign-off's reading with the smaller credit of the %s corners: %d outputs, largest credit %.4f ns" \
              [join $corners " and "] $credited $largest]
}

proc report_path_text {corner port} {
    sta::redirect_string_begin
    report_checks -path_delay min -scenes $corner -to $port -format full_clock_expanded -digits 4
    return [sta::redirect_string_end]
}

# Reference pin and the capture terms of a hold report: the reference's late arrival, the uncertainty,
# the reconvergence credit, the external delay as the report adds it, and the required time.
proc hold_capture_terms {text name} {
    set lines [split $text \n]
    set start [lsearch -regexp $lines {data arrival time}]
    if {$start < 0} { error "hold report of $name: no data arrival line" }
    set reference ""
    set latest ""
    set terms [dict create uncertainty "" reconvergence "" external "" required ""]
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\(} $line -> delay time instance pin]} {
            set reference $instance/$pin
            set latest $time
        } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $line -> delay]} {
            dict set terms uncertainty $delay
        } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
            dict set terms reconvergence $delay
        } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+output external delay} $line -> delay]} {
            dict set terms external $delay
        } elseif {[regexp {^\s*([-0-9.]+)\s+data required time} $line -> time]} {
            dict set terms required $time
            break
        }
    }
    dict for {term value} $terms {
        if {$value eq ""} { error "hold report of $name: no $term line" }
    }
    list $reference $latest {*}[dict values $terms]
}

proc early_arrival {corner pin clock} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin at the $corner corner: $text"
    }
    return $early
}
