# SLOW STAGES
# The slowest single stages of a layout at the slow corner: a stage is a cell's arc with the wire that it
# drives, from the cell's input pin to the next cell's input pin on the worst setup path of each end. Each
# driver counts once, by its slowest stage. Writes reports/STAGE_slow_stages.txt.
source flow/settings.tcl
source flow/libraries.tcl
set stage $::env(STAGE)
set count [expr {[info exists ::env(SLOW_STAGE_COUNT)] ? $::env(SLOW_STAGE_COUNT) : 20}]
read_db $build_dir/$stage.odb
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
set ::budget_wires [expr {[layout_is_routed] ? "extracted" : "estimated"}]
source flow/constraints.tcl
if {![layout_is_routed]} {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_capacitance {net corner} {
    with_output_to_variable text { report_net -scene $corner -digits 4 $net }
    # A range min-max is given where the pins' capacitance differs by edge: the larger counts.
    set number {[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
    if {![regexp "Total capacitance: *($number)(?:-($number))?" $text -> low high]} {
        error "report_net $net: no total capacitance in '$text'"
    }
    return [expr {$high ne "" ? $high : $low}]
}

set stages [dict create]
set paths [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
if {![llength $paths]} {
    error "no setup path at the slow corner"
}
foreach path $paths {
    set slack [get_property $path slack]
    set points [get_property $path points]
    set start [get_full_name [get_property $path startpoint]]
    set begun 0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        if {!$begun} {
            if {$name eq $start || [string match "${start}*" $name]} { set begun 1 }
            set previous [list $pin $arrival]
            continue
        }
        # An input pin that follows an output pin closes the stage of the output's cell.
        if {[get_property $pin direction] eq "input" && [lindex $previous 2] ne ""} {
            lassign $previous - - driver in_arrival
            set delay [expr {$arrival - $in_arrival}]
            set inst [get_full_name [get_cells -of_objects $driver]]
            if {![dict exists $stages $inst] || $delay > [lindex [dict get $stages $inst] 0]} {
                dict set stages $inst [list $delay $slack [get_full_name $driver]]
            }
        }
        if {[get_property $pin direction] eq "output"} {
            set previous [list $pin $arrival $pin [lindex $previous 1]]
        } else {
            set previous [list $pin $arrival "" ""]
        }
    }
}

set rows {}
dict for {inst values} $stages {
    lappend rows [list $inst {*}$values]
}
set rows [lsort -real -decreasing -index 1 $rows]
set report [open $report_dir/${stage}_slow_stages.txt w]
puts $report "Slowest single stages at $stage, slow corner, worst setup path of each of [llength $paths] ends ([dict size $stages] drivers)"
puts $report "stage = driver's input pin to the next cell's input pin (cell arc and wire), ns; load in pF at the slow corner"
puts $report ""
puts $report [format "%-4s %-56s %-16s %7s %7s %7s %5s %8s %8s" rank driver master stage_ns slack load_pf fan x_um y_um]
set rank 0
foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row inst delay slack pin
    set db_inst [$block findInst $inst]
    lassign [$db_inst getLocation] x y
    set net [get_nets -of_objects [get_pins $pin]]
    set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
    puts $report [format "%-4d %-56s %-16s %7.3f %7.3f %7.4f %5d %8.1f %8.1f" [incr rank] $inst \
                      [[$db_inst getMaster] getName] $delay $slack [net_capacitance $net slow] $fanout \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report
puts "wrote $report_dir/${stage}_slow_stages.txt"
