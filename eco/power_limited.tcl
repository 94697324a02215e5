source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage 6_1_eco_change
set eco_dir $build_dir/eco
source $eco_dir/nets.tcl

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the base layout"
    }
    return $net
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc um {dbu_value} {
    format %.1f [expr {$dbu_value / double($::dbu)}]
}

# Of the nets that pass the filter, the one whose driver is nearest to the point and that stays within
# the library's fanout limit with one more load.
proc nearest_net {nets point} {
    set best {}
    foreach net $nets {
        if {[load_count $net] >= $::max_fanout || [driver_of $net] eq "NULL"} continue
        set gap [distance [center [driver_of $net]] $point]
        if {![llength $best] || $gap < [lindex $best 1] || ($gap == [lindex $best 1] && [$net getName] < [[lindex $best 0] getName])} {
            set best [list $net $gap]
        }
    }
    if {![llength $best]} {
        error "no net with room for another load"
    }
    return $best
}

# SPARE GROUPS
# Groups by number, with their cells by function; every spare is unused in the base layout.
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}g(\[0-9\]+)_(\[a-z0-9\]+)_(\[0-9\]+)\$" [$inst getName] -> group function index]} {
        dict lappend spares $group $function $inst
    }
}
puts "Spare groups in the base layout: [dict size $spares]"

# The group nearest to the point that still holds every function asked for, with the cells taken.
proc take_group {point functions} {
    set best {}
    dict for {group cells} $::spares {
        set taken {}
        set left $cells
        foreach function $functions {
            set index [lsearch -exact $left $function]
            if {$index < 0} {
                set taken {}
                break
            }
            lappend taken [lindex $left [expr {$index + 1}]]
            set left [lreplace $left $index [expr {$index + 1}]]
        }
        if {[llength $taken] != [llength $functions]} continue
        set gap [distance [center [lindex $taken 0]] $point]
        if {![llength $best] || $gap < [lindex $best 1]} {
            set best [list $group $gap $taken $left]
        }
    }
    if {![llength $best]} {
        error "no spare group holds $functions"
    }
    lassign $best group gap taken left
    dict set ::spares $group $left
    puts [format "Group %s for {%s}, %s um from the logic it serves" $group $functions [um $gap]]
    return $taken
}

# CONNECTIONS
# A used spare's inputs leave its tie net for design nets; its output drives a new or named net. Every
# net whose pins change is routed again.
set touched [dict create]
set used {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc net_for {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Spares and their tie nets are dont_touch, which bars the edit: the flag is lifted for it and set again.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list $inst [$inst isDoNotTouch]]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        lappend held $old [$old isDoNotTouch]
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    foreach {object flag} $held {
        $object setDoNotTouch $flag
    }
}

proc use_spare {inst role output inputs} {
    foreach {pin net} $inputs {
        reconnect [$inst findITerm $pin] $net
    }
    set iterm [output_pin $inst]
    if {[$iterm getNet] ne "NULL"} {
        error "spare [$inst getName] already drives [[$iterm getNet] getName]"
    }
    reconnect $iterm $output
    lappend ::used [list [$inst getName] [[$inst getMaster] getName] [$output getName] $role]
}

proc move_pin {inst pin net} {
    reconnect [$inst findITerm $pin] $net
}

global_route -start_incremental

# LIMITED STEP
# Below the negative limit is the sign of power_error with the net found beside it, so the cut is
# !(!above & !below). The register takes it in POWER_APPLY, with pwr_step, and holds it otherwise.
set not_above [net_named $eco_net(step_not_above)]
set below_part [net_named $eco_net(step_below_part)]
set error_sign [net_named $eco_net(error_sign)]
set apply [net_named $eco_net(apply)]
set power_point [centroid [list [driver_of $not_above] [driver_of $below_part] [driver_of $error_sign] \
                              [driver_of $apply]]]
lassign [take_group $power_point {nand2 nand2 mux2 sdfrbpq}] below_gate cut_gate hold_mux flop

set not_below [net_for eco_step_not_below]
set cut [net_for eco_step_cut]
set next [net_for eco_power_limited_next]
set limited [net_for u_update.power_limited]
use_spare $below_gate "!(power_error\[30\] & $eco_net(step_below_part)): step not below -power_limit" $not_below \
    [list A $error_sign B $below_part]
use_spare $cut_gate "!($eco_net(step_not_above) & eco_step_not_below): step cut to +/-power_limit" $cut \
    [list A $not_above B $not_below]
use_spare $hold_mux "POWER_APPLY ? eco_step_cut : power_limited" $next \
    [list A0 $limited A1 $cut S $apply]

# REGISTER
# Clock from the nearest core_clk leaf and reset from the nearest reset net of the registers written
# with pwr_step, each with room under the fanout limit.
set flop_point [center $flop]
set core_root ""
foreach {domain root} $clock_roots {
    if {$domain eq "core"} {
        set core_root [[[output_pin [$block findInst $root]] getNet] getName]
    }
}
set leaves {}
foreach net [$block getNets] {
    if {[regexp "^clknet_leaf_\[0-9\]+_${core_root}\$" [$net getName]]} {
        lappend leaves $net
    }
}
lassign [nearest_net $leaves $flop_point] clock_leaf clock_gap
# The reset is the buffer tree that drives pwr_step's registers, taken at any of its nets: its leaves
# near the flop are full.
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}
set pwr_step_flop [$block findInst {u_update.pwr_step[0]$_DFFE_PP0P_}]
if {$pwr_step_flop eq "NULL"} {
    error "no pwr_step register in the base layout"
}
set reset_root [[$pwr_step_flop findITerm RESET_B] getNet]
while {[driver_of $reset_root] ne "NULL" && [is_buffer [driver_of $reset_root]]} {
    set reset_root [[[driver_of $reset_root] findITerm A] getNet]
}
set resets [list $reset_root]
for {set index 0} {$index < [llength $resets]} {incr index} {
    foreach iterm [[lindex $resets $index] getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            lappend resets [[output_pin [$iterm getInst]] getNet]
        }
    }
}
puts "Reset tree of pwr_step from [$reset_root getName]: [llength $resets] nets"
lassign [nearest_net $resets $flop_point] reset_net reset_gap
puts "Clock leaf [$clock_leaf getName] ([load_count $clock_leaf] loads, driver [um $clock_gap] um away)"
puts "Reset net [$reset_net getName] ([load_count $reset_net] loads, driver [um $reset_gap] um away)"

# SCAN CHAIN
# The flop joins the core_clk chain link that it lengthens least, between a flop and its successor.
set chains {}
set stream [open $::env(ECO_BASE)/scan_chains.txt r]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    if {[lindex $line 0] eq "chain"} {
        lappend chains [list $line {}]
    } else {
        lset chains end 1 [concat [lindex $chains end 1] [list $line]]
    }
}
close $stream
set best {}
foreach entry $chains {
    lassign $entry header flops
    if {[lindex $header 4] ne "core"} continue
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        set from [$block findInst [lindex $flops $index]]
        set to [$block findInst [lindex $flops [expr {$index + 1}]]]
        set cost [expr {[distance [center $from] $flop_point] + [distance $flop_point [center $to]]
                        - [distance [center $from] [center $to]]}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost [lindex $header 1] $index $from $to]
        }
    }
}
lassign $best stitch_cost stitch_chain stitch_index stitch_from stitch_to
set shift_in [[$stitch_to findITerm SCD] getNet]
set enable_nets [dict create]
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} continue
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set enable_nets [[$iterm getNet] getName] [$iterm getNet]
    }
}
lassign [nearest_net [dict values $enable_nets] $flop_point] enable_net enable_gap
puts [format "Chain %s: after %s, before %s (%s um longer); scan enable %s" $stitch_chain [$stitch_from getName] \
          [$stitch_to getName] [um $stitch_cost] [$enable_net getName]]

use_spare $flop "STATUS bit 7, power limited (u_update.power_limited)" $limited \
    [list D $next CLK $clock_leaf RESET_B $reset_net SCE $enable_net SCD $shift_in]
move_pin $stitch_to SCD $limited

# STATUS READ
# Bit 7 of the read value gains the term STATUS & power_limited ahead of its single load.
set read_bit7 [net_named $eco_net(read_bit7)]
set status_select [net_named $eco_net(status_select)]
set read_load {}
foreach iterm [$read_bit7 getITerms] {
    if {[$iterm isInputSignal]} {
        lappend read_load [$iterm getInst] [[$iterm getMTerm] getName]
    }
}
if {[llength $read_load] != 2} {
    error "$eco_net(read_bit7) should have one load"
}
set read_point [centroid [list [driver_of $read_bit7] [lindex $read_load 0] [driver_of $status_select]]]
lassign [take_group $read_point {a21oi inv}] read_gate read_inverter
set bit7_n [net_for eco_status_bit7_n]
set bit7 [net_for eco_status_bit7]
use_spare $read_gate "!(STATUS & power_limited | $eco_net(read_bit7))" $bit7_n \
    [list A1 $status_select A2 $limited B1 $read_bit7]
use_spare $read_inverter "bit 7 of the register read value with STATUS bit 7" $bit7 [list A $bit7_n]
move_pin {*}$read_load $bit7

# ROUTE THE CHANGE
# Fill and decap stay in place, so every new wire runs over the cells as they are.
puts "Nets routed again: [dict size $touched]"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect
set_routing_layers -signal $signal_min_layer-$signal_max_layer
detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
    -or_seed $route_seed -output_drc $report_dir/${stage}_drc.rpt
check_antennas -report_file $report_dir/${stage}_antennas.txt

write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def

# RECORDS
# The spares used, the chain map with the flop in its place, and the nets routed again.
set stream [open $eco_dir/spares_used.txt w]
puts $stream "# Written by eco/power_limited.tcl: the spares that the change uses."
puts $stream "instance\tcell\toutput_net\trole"
foreach entry $used {
    puts $stream [join [lmap field $entry { string map {\\ {}} $field }] \t]
}
close $stream

set stream [open $build_dir/scan_chains.txt w]
puts $stream "# Written by flow/scan_stitch.tcl and changed by eco/power_limited.tcl: one line per chain, then its flops from scan input to scan output."
foreach entry $chains {
    lassign $entry header flops
    if {[lindex $header 1] eq $stitch_chain} {
        set flops [linsert $flops [expr {$stitch_index + 1}] [$flop getName]]
        lset header end [llength $flops]
    }
    puts $stream [join $header]
    foreach name $flops {
        puts $stream $name
    }
}
close $stream

set stream [open $eco_dir/nets_touched.txt w]
puts $stream "# Written by eco/power_limited.tcl: nets whose pins changed, routed again."
foreach name [lsort [dict keys $touched]] {
    puts $stream [string map {\\ {}} $name]
}
close $stream
