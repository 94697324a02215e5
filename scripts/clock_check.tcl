source flow/settings.tcl
source flow/libraries.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# PARASITICS
# Without extracted parasitics the wires are estimated from the placement, and the figures are marked
# as an estimate, which the check does not accept.
set spef_files $::env(CLOCK_SPEF)
if {[llength $spef_files]} {
    foreach {corner spef} $spef_files {
        read_spef -corner $corner $spef
    }
    set parasitics extracted
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics estimate
}

# ARRIVALS
# Early and late arrival of each clock's rising edge at the clock pins of its registers and macros,
# from the timer's paths at each pin. Clock gates are no sinks of the tree.
proc clock_arrivals {pin clock} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \^\S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner path_clock]
                    && $path_clock eq $clock} {
                dict set found $corner $side [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    return $found
}

# A full timing update first, so that every pin has its paths.
report_worst_slack -max
report_worst_slack -min

set dump [open $::env(CLOCK_ARRIVALS) w]
puts $dump "# parasitics $parasitics"
foreach clock {core_clk rd_clk wr_clk} {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *lgcp* $master]} continue
        set kind [expr {$master eq $sram_master ? "macro" : "register"}]
        set arrivals [clock_arrivals $pin $clock]
        # A table macro is a register of both its clocks, with one clock pin for each.
        if {$kind eq "macro" && ![dict size $arrivals]} continue
        foreach corner [sta::scenes] {
            set early none
            set late none
            if {[dict exists $arrivals $corner min]} { set early [format %.6f [dict get $arrivals $corner min]] }
            if {[dict exists $arrivals $corner max]} { set late [format %.6f [dict get $arrivals $corner max]] }
            puts $dump "$corner $clock $kind [get_full_name $pin] $early $late"
        }
    }
}
close $dump
