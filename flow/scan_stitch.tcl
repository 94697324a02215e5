source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/3_1_global_place.odb
source flow/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# CLOCK DOMAINS
# A flop belongs to the clock mux that its clock pin reaches back to, through clock gates and buffers.
set root_domain [dict create]
dict for {domain root} $clock_roots { dict set root_domain $root $domain }

proc clock_domain {net} {
    global root_domain
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [output_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[dict exists $root_domain [plain_name $inst]]} {
            return [dict get $root_domain [plain_name $inst]]
        }
        set next NULL
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
        }
        set net $next
    }
    return ""
}

set scan_masters [dict values $scan_map]
set flops [dict create]
# Spare flops stay off the chains: their clock is tied low until a fix takes one up.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        error "no clock root found for [plain_name $inst]"
    }
    set box [$inst getBBox]
    dict lappend flops $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAINS PER DOMAIN
# Chains never leave their clock tree, so no lockup latch is needed. Each domain starts with one
# chain, and every further chain goes to the domain whose chains are longest.
set shares [dict create]
dict for {domain members} $flops { dict set shares $domain 1 }
if {[dict size $shares] > $scan_chain_count} {
    error "[dict size $shares] clock domains for $scan_chain_count chains"
}
for {set given [dict size $shares]} {$given < $scan_chain_count} {incr given} {
    set longest ""
    set longest_length 0.0
    foreach domain [lsort [dict keys $flops]] {
        set length [expr {[llength [dict get $flops $domain]] / double([dict get $shares $domain])}]
        if {$length > $longest_length} { set longest $domain; set longest_length $length }
    }
    dict incr shares $longest
}

# ORDER BY LOCATION
# Flops are taken along a Hilbert curve over the die, which keeps neighbours in the order close in
# both directions, and each domain's order is cut into chains of equal length.
proc hilbert_index {x y order} {
    set index 0
    for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
        set rx [expr {($x & $size) > 0}]
        set ry [expr {($y & $size) > 0}]
        incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set die [$block getDieArea]
set side [expr {max([$die dx], [$die dy])}]
set cells [expr {1 << $scan_order_bits}]
set chains {}
foreach domain [lsort [dict keys $flops]] {
    set keyed {}
    foreach flop [dict get $flops $domain] {
        lassign $flop inst x y
        set column [expr {min($cells - 1, $x * $cells / $side)}]
        set row [expr {min($cells - 1, $y * $cells / $side)}]
        lappend keyed [list [hilbert_index $column $row $scan_order_bits] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set count [dict get $shares $domain]
    set size [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $size / $count}]
        set last [expr {($part + 1) * $size / $count - 1}]
        lappend chains [list $domain [lrange $ordered $first $last]]
    }
}

# A synchronizer's first stage never drives a scan output, so such a flop moves back in the chain.
set first_stage_count 0
set checked {}
foreach chain $chains {
    lassign $chain domain members
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp $sync_first_stage_pattern [plain_name [lindex $members $index]]]} break
    }
    if {$index < 0} {
        error "a chain of $domain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set flop [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend members $flop
        incr first_stage_count
    }
    lappend checked [list $domain $members]
}
set chains $checked

# STITCH
# The scan outputs are tied low in the RTL, so the buffers and tie cells that drive them go.
proc remove_constant_driver {net} {
    while {[set driver [output_driver $net]] ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
            error "[plain_name $net] is driven by [plain_name $inst], not by a constant"
        }
        set input NULL
        if {[string match sg13g2_buf_* $master]} {
            set input [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        if {$input eq "NULL" || [llength [$input getITerms]] > 1 || [llength [$input getBTerms]] > 0} break
        set net $input
    }
}

# Scan ports switch in shift mode, so each gets its own buffer next to its pin. The function mode holds
# them constant, and repair would take such buffers out, so they are kept from it.
proc place_near_pin {inst port {rows 1}} {
    global block dbu row_height
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    $inst setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round($rows * $row_height * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
}

set buffer_master [$db findMaster $scan_port_buffer]
set gate_master [$db findMaster $scan_out_gate]
set test_mode_net [port_net $test_mode_port]
set map [open $build_dir/scan_chains.txt w]
puts $map "# Written by flow/scan_stitch.tcl: one line per chain, then its flops from scan input to scan output."
for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] domain members
    set in_port "$scan_in_port\[$index\]"
    set out_port "$scan_out_port\[$index\]"
    set in_net [port_net $in_port]
    set previous [odb::dbNet_create $block "scan_in_net_$index"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $previous
    place_near_pin $buffer $in_port
    foreach flop $members {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop Q]
    }

    # The chain's end is gated with test_mode, so that scan_out stays low in function mode as the RTL
    # has it, and needs no output budget there.
    set out_net [port_net $out_port]
    remove_constant_driver $out_net
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $gated
    place_near_pin $gate $out_port 2
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $out_net
    place_near_pin $buffer $out_port

    puts $map "chain $index $in_port $out_port $domain [llength $members]"
    foreach flop $members {
        puts $map [plain_name $flop]
    }
    puts [format "Chain %2d  %-4s %5d flops" $index $domain [llength $members]]
}
close $map
puts "Moved $first_stage_count synchronizer first stages off the chain ends"

write_db $build_dir/3_2_scan_stitch.odb
