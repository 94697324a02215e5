source flow/settings.tcl
source flow/libraries.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $::env(DESIGN_NETLIST)
link_design $design
source flow/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step {origin 0.0} {direction down}} {
    set count [expr {($value - $origin) / $step}]
    set count [expr {$direction eq "up" ? ceil($count - 1e-6) : floor($count + 1e-6)}]
    return [expr {$origin + $count * $step}]
}

# OUTLINE
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
                    $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# CELL AREA BY REGION
# Each flop is counted as its scan version, which the scan step puts in before placement.
set scan_growth {}
foreach {plain scan} $scan_map {
    set plain_master [[ord::get_db] findMaster $plain]
    set scan_master [[ord::get_db] findMaster $scan]
    dict set scan_growth $plain [expr {([$scan_master getWidth] - [$plain_master getWidth]) \
                                           * [$plain_master getHeight] / double($dbu * $dbu)}]
}

# Synthesis names registers and macros only. Every other cell is counted with the register or macro
# whose input cone it lies in, found breadth first from all of them at once.
proc region_of {name} {
    global lane_pattern front_end_pattern table_port_pattern east_pattern
    if {[regexp $lane_pattern $name -> lane]} { return "lane $lane" }
    if {[regexp $front_end_pattern $name]} { return front_end }
    if {[regexp $table_port_pattern $name]} { return table_port }
    if {[regexp $east_pattern $name]} { return east }
    return other
}

set cell_region [dict create]
set cell_area [dict create]
set frontier {}
set total_cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        if {[dict exists $scan_growth [$master getName]]} {
            set area [expr {$area + [dict get $scan_growth [$master getName]]}]
            incr flop_count
        }
        set total_cell_area [expr {$total_cell_area + $area}]
        dict set cell_area $inst $area
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^_[0-9]+_$} $name]} {
        dict set cell_region $inst [region_of $name]
        lappend frontier $inst
    }
}
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        set region [dict get $cell_region $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [set net [$iterm getNet]] eq "NULL"} continue
            if {[$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {[$driver getIoType] ne "OUTPUT"} continue
                set source [$driver getInst]
                if {![dict exists $cell_region $source]} {
                    dict set cell_region $source $region
                    lappend next $source
                }
            }
        }
    }
    set frontier $next
}

set region_area [dict create front_end 0.0 table_port 0.0 east 0.0 other 0.0]
set lane_area [dict create]
dict for {inst area} $cell_area {
    set region other
    if {[dict exists $cell_region $inst]} { set region [dict get $cell_region $inst] }
    if {[lindex $region 0] eq "lane"} {
        set lane [lindex $region 1]
        if {![dict exists $lane_area $lane]} { dict set lane_area $lane 0.0 }
        dict set lane_area $lane [expr {[dict get $lane_area $lane] + $area}]
    } else {
        dict set region_area $region [expr {[dict get $region_area $region] + $area}]
    }
}

set core_height [expr {$core_top - $core_bottom}]
set l_area [expr {($core_right - $core_left) * $core_height \
                  - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
set free_area [expr {$l_area - $macro_area}]
set density [expr {$total_cell_area / $free_area}]
puts [format "Cells %.0f um2 (%d flops as scan flops), macros %.0f um2, L core %.0f um2" \
          $total_cell_area $flop_count $macro_area $l_area]
puts [format "Utilization of the L %.1f%%, density around the macros %.1f%%" \
          [expr {100.0 * ($total_cell_area + $macro_area) / $l_area}] [expr {100.0 * $density}]]
dict for {region area} $region_area {
    puts [format "  %-12s %10.0f um2" $region $area]
}
dict for {lane area} $lane_area {
    puts [format "  lane %-7s %10.0f um2" $lane $area]
}

# MACROS
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set banks [dict create]
set tables [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $bank_macro_pattern $name -> lane half]} {
        dict set banks $lane $half $inst
    } elseif {[regexp $table_macro_pattern $name -> table]} {
        dict set tables $table $inst
    } else {
        error "macro $name matches neither the bank nor the table pattern"
    }
}
if {[dict size $banks] != [llength $bank_rows] || [dict size $tables] != 2} {
    error "expected [llength $bank_rows] banks and 2 tables, found [dict size $banks] and [dict size $tables]"
}

# The bars end a gutter's width short of the notch, and the front end takes the column west of them.
set bar_width [expr {2 * $macro_width + $bank_gap}]
set bar_left [snap [expr {$core_notch_x - $gutter_width - $bar_width}] $site_width $core_left]
set front_end_width [expr {$bar_left - $row_cut_halo - $core_left}]
set front_end_density [expr {[dict get $region_area front_end] / ($front_end_width * $core_height)}]

# Channel heights follow the lanes that share them.
proc lanes_area {lanes} {
    set sum 0.0
    foreach lane $lanes {
        if {[dict exists $::lane_area $lane]} { set sum [expr {$sum + [dict get $::lane_area $lane]}] }
    }
    return $sum
}
set lower_lanes [lrange $bank_rows 0 1]
set upper_lanes [lrange $bank_rows 2 3]
set lower_area [lanes_area $lower_lanes]
set upper_area [lanes_area $upper_lanes]
set row_y [dict create]
dict set row_y 0 $core_bottom
if {[llength $bank_rows] == 4} {
    set channel_space [expr {$core_height - 4 * $macro_height - 4 * $pin_side_halo}]
    set lower_share [expr {$lower_area + $upper_area > 0 ? $lower_area / ($lower_area + $upper_area) : 0.5}]
    set lower_channel [expr {$channel_space * $lower_share}]
    dict set row_y 1 [snap [expr {$core_bottom + $macro_height + 2 * $pin_side_halo + $lower_channel}] \
                          $row_height $core_bottom]
    dict set row_y 2 [snap [expr {[dict get $row_y 1] + $macro_height}] $row_height $core_bottom up]
    dict set row_y 3 [snap [expr {$core_top - $macro_height}] $row_height $core_bottom]
    set upper_channel [expr {[dict get $row_y 3] - [dict get $row_y 2] - $macro_height - 2 * $pin_side_halo}]
    if {$upper_channel <= 0} {
        error "no room for the upper channel"
    }
    set upper_density [expr {$upper_area / ($upper_channel * $bar_width)}]
    set stack_middle [dict get $row_y 2]
    set gutter_bottom [dict get $row_y 1]
} elseif {[llength $bank_rows] == 2} {
    # Two banks face one channel from the south and north edges.
    dict set row_y 1 [snap [expr {$core_top - $macro_height}] $row_height $core_bottom]
    set lower_channel [expr {[dict get $row_y 1] - $core_bottom - $macro_height - 2 * $pin_side_halo}]
    set upper_channel 0.0
    set upper_density 0.0
    set stack_middle [expr {($core_bottom + $macro_height + [dict get $row_y 1]) / 2}]
    set gutter_bottom [expr {min([dict get $row_y 1], $core_notch_y)}]
} else {
    error "bank_rows must name two or four lanes"
}
set lower_density [expr {$lower_area / ($lower_channel * $bar_width)}]

# Regions denser than this would not take the repair buffers and the clock tree.
foreach {region value} [list front_end $front_end_density lower_channel $lower_density \
                            upper_channel $upper_density] {
    puts [format "Density of %-14s %.1f%%" $region [expr {100.0 * $value}]]
    if {100.0 * $value > $region_max_density} {
        error [format "%s at %.1f%% density, over %.1f%%" $region [expr {100.0 * $value}] $region_max_density]
    }
}

# Pins face the channels: MX turns the pin edge to the top.
set row_orient {0 MX 1 R0 2 MX 3 R0}
set placed_macros {}
for {set row 0} {$row < [llength $bank_rows]} {incr row} {
    set lane [lindex $bank_rows $row]
    set y [dict get $row_y $row]
    set orient [dict get $row_orient $row]
    set x $bar_left
    foreach half {lo hi} {
        set inst [dict get $banks $lane $half]
        place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
        lappend placed_macros $inst $orient $pin_side_halo
        set bar_right [expr {$x + $macro_width}]
        set x [snap [expr {$x + $macro_width + $bank_gap}] $site_width $core_left up]
    }
}
set gutter [expr {$core_notch_x - $bar_right}]

# Tables flush with the east edge below the notch. The upper one faces the table port under the notch
# edge. Back to back, the lower one faces the update unit below them, so each port crosses round the west
# end once. Where the update unit lies west of them, the lower one stands on the south edge and faces up,
# into a gap that opens towards that unit.
set table_port_height [expr {max($table_port_min_height, \
                                 [dict get $region_area table_port] / ($density * $macro_width))}]
set table_x [snap [expr {$core_right - $macro_width}] $site_width $core_left]
set table_y [snap [expr {$core_notch_y - $table_port_height - $macro_height}] $row_height $core_bottom]
foreach table {0 1} orient $table_orients {
    set inst [dict get $tables $table]
    if {$table == 1 && $orient eq "MX"} {
        set gap [expr {$table_y - $core_bottom}]
        if {$gap < $pin_side_halo} {
            error [format "the gap of %.1f um between the tables is under the pin-side halo" $gap]
        }
        set table_y $core_bottom
        set halo $table_gap_pin_halo
    } else {
        set halo $pin_side_halo
    }
    place_inst -name [$inst getName] -location [list $table_x $table_y] -orientation $orient -status FIRM
    lappend placed_macros $inst $orient $halo
    set table_y [snap [expr {$table_y - $macro_height}] $row_height $core_bottom]
}

cut_rows -halo_width_x $row_cut_halo -halo_width_y $row_cut_halo

# Pin side of every macro stays free of cells for the pins' wires. Where the lower table faces up into
# the gap below the upper one, a narrower halo leaves rows there for the registers that read it. A strip
# left between a blockage and the core edge that is too thin for a spare group is blocked too, so that
# no cell is stranded there.
foreach {inst orient halo} $placed_macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $row_cut_halo}]
    set x1 [expr {[$box xMax] / double($dbu) + $row_cut_halo}]
    if {$orient eq "MX"} {
        set y0 [expr {[$box yMax] / double($dbu)}]
        set y1 [expr {min($y0 + $halo, $core_top)}]
        if {$core_top - $y1 < $pin_side_strip_min} { set y1 $core_top }
    } else {
        set y1 [expr {[$box yMin] / double($dbu)}]
        set y0 [expr {max($y1 - $halo, $core_bottom)}]
        if {$y0 - $core_bottom < $pin_side_strip_min} { set y0 $core_bottom }
    }
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# NOTCH
# The write pulse generator owns the notch: no cells, no wires and no grid on any layer.
# The routing keep-out stands back from the notch edges by the wide-metal spacing, so that the
# pins on those edges keep their clearance and no wire fits in between.
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
set keepout [list [expr {$notch_x + $notch_spacing}] [expr {$notch_y + $notch_spacing}] $die_width $die_height]
foreach layer $keepout_layers {
    create_obstruction -region $keepout -layer $layer
}

# Gutter and inner corner
create_blockage -region [list $bar_right $gutter_bottom $core_notch_x $core_top] -max_density $gutter_max_density

# REGIONS
# The front end is held to the west column and the units of the east part to the band east of the
# bars, so that the channels are left to the lanes.
proc make_region {name box members} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    $region setRegionType $::region_type
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Region %-10s %6d cells" $name [llength $members]]
}

set members [dict create front_end {} east {}]
dict for {inst region} $cell_region {
    if {[[$inst getMaster] isBlock]} continue
    switch -- $region {
        front_end { dict lappend members front_end $inst }
        east - table_port { dict lappend members east $inst }
    }
}
make_region front_end [list $core_left $core_bottom [expr {$bar_left - $row_cut_halo}] $core_top] \
    [dict get $members front_end]
make_region east [list [expr {$bar_right + $row_cut_halo - $east_region_reach}] $core_bottom $core_right $core_notch_y] \
    [dict get $members east]

# PINS
proc expand_pins {names} {
    set ports {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> base first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend ports "$base\[$bit\]"
            }
        } else {
            lappend ports $name
        }
    }
    return $ports
}

# One row of pins centred on a point of an edge; horizontal edges take vertical-layer pins.
proc place_pin_row {names edge edge_coordinate centre pitch} {
    global vertical_pin_layer horizontal_pin_layer pin_depth pin_width track_pitch_x track_pitch_y
    set ports [expand_pins $names]
    set start [expr {$centre - ($pitch * ([llength $ports] - 1)) / 2.0}]
    foreach port $ports {
        switch $edge {
            south {
                set x [snap $start $track_pitch_x]
                set location [list $x [expr {$edge_coordinate + $pin_depth / 2}]]
                set layer $vertical_pin_layer
                set size [list $pin_width $pin_depth]
            }
            notch {
                set x [snap $start $track_pitch_x]
                set location [list $x [expr {$edge_coordinate - $pin_depth / 2}]]
                set layer $vertical_pin_layer
                set size [list $pin_width $pin_depth]
            }
            west {
                set y [snap $start $track_pitch_y]
                set location [list [expr {$edge_coordinate + $pin_depth / 2}] $y]
                set layer $horizontal_pin_layer
                set size [list $pin_depth $pin_width]
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        set start [expr {$start + $pitch}]
    }
}

place_pin_row $west_pins west 0.0 $stack_middle $pin_pitch_west

set scan_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_pins "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
}
lappend scan_pins {*}$south_scan_pins
set scan_pitch [snap [expr {min($pin_pitch_south, ($bar_left - $core_left - $pin_side_halo) / [llength $scan_pins])}] \
                    $track_pitch_x]
place_pin_row $scan_pins south 0.0 [expr {($core_left + $bar_left - $row_cut_halo) / 2}] $scan_pitch

# The packet and power pins sit under the east units: across the whole band, or beside the tables where
# the tables reach down to the south edge.
set east_left [expr {$bar_right + $row_cut_halo}]
if {$south_pins_beside_tables} {
    set south_centre [expr {($east_left + $table_x - $row_cut_halo) / 2}]
} else {
    set south_centre [expr {($east_left + $core_right) / 2}]
}
place_pin_row $south_pins south 0.0 $south_centre $pin_pitch_south
place_pin_row $notch_pins notch $notch_y [expr {$table_x + $macro_width / 2}] $pin_pitch_notch

# CLOCK ROOTS
# The test clock mux and (core_clk) the root buffer stand side by side in the row next to the clock's pin,
# in the order of the data flow, fixed and kept with the nets between them. The tree
# builder had moved the core_clk mux 1.3 mm from its pin and put sg13g2_mux2_1 in place of the RTL's
# sg13g2_mux2_2, with a buf_8 and a buf_4 on the port's wire (run record "Release 1.7: causes").
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc plain_net_name {net} {
    string map {\\ {}} [$net getName]
}

# The row nearest to a point
proc row_near {x y} {
    global block
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {($y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0))
                            + ($x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0))}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        error "no row"
    }
    return [lindex $best 1]
}

# A new cell on a net: the cell's input takes the net, and its output a new net with the net's loads.
proc insert_root_cell {name master_name net out_name} {
    global block db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block $out_name]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        $iterm disconnect
        $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    return $inst
}

set root_record [open $build_dir/clock_roots.txt w]
puts $root_record "# Clock-root cells as the floorplan placed them: name master x y orient (dbu), then the nets between them"
dict for {domain port} $clock_ports {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set mux [$block findInst [dict get $clock_roots $domain]]
    if {$mux eq "NULL"} {
        error "no clock mux [dict get $clock_roots $domain]"
    }
    # The port's only load must be the mux's functional input.
    set loads [lmap iterm [$port_net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
    if {$loads ne [list "[$mux getName]/A0"]} {
        error "$port drives $loads, not the mux's A0 alone"
    }
    if {[[$mux getMaster] getName] ne $clock_mux_master} {
        error "[$mux getName] is [[$mux getMaster] getName], not $clock_mux_master"
    }
    set cells {}
    set nets [list $port_net]
    if {[dict exists $clock_port_buffer_masters $domain]} {
        lappend cells [insert_root_cell [clock_port_buffer_name $domain] [dict get $clock_port_buffer_masters $domain] \
                           $port_net "${port}_port_buffered"]
        lappend nets [[$mux findITerm A0] getNet]
    }
    lappend cells $mux
    if {[dict exists $clock_root_buffer_masters $domain]} {
        lappend nets [[$mux findITerm X] getNet]
        lappend cells [insert_root_cell [clock_root_buffer_name $domain] [dict get $clock_root_buffer_masters $domain] \
                           [[$mux findITerm X] getNet] "${port}_root"]
    }

    # Beside the pin, in the row nearest to it, in the order of the data flow: along the row away from a
    # west pin, centred on a pin of a horizontal edge.
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set row [row_near $pin_x $pin_y]
    set row_box [$row getBBox]
    set site [expr {round($site_width * $dbu)}]
    set width 0
    foreach cell $cells { incr width [[$cell getMaster] getWidth] }
    if {[$pin_box xMin] <= [$row_box xMin] + $dbu} {
        set x [$row_box xMin]
    } else {
        set x [expr {[$row_box xMin] + $site * round(($pin_x - $width / 2 - [$row_box xMin]) / double($site))}]
    }
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        error "$port: the clock-root cells do not fit in the row at [$row_box yMin]"
    }
    foreach cell $cells {
        $cell setOrient [$row getOrient]
        $cell setLocation $x [$row_box yMin]
        $cell setPlacementStatus FIRM
        $cell setDoNotTouch 1
        puts $root_record "cell [$cell getName] [[$cell getMaster] getName] $x [$row_box yMin] [$row getOrient]"
        incr x [[$cell getMaster] getWidth]
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    foreach net $nets {
        puts $root_record "net $domain [plain_net_name $net]"
    }
}
close $root_record

# TIE CELLS
# One tie cell at each load keeps the constant pins of the macros from sharing long wires.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# FLOORPLAN RECORD
set record [open $report_dir/floorplan.txt w]
puts $record [format "cell_area_um2 %.1f" $total_cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "flops %d" $flop_count]
puts $record [format "l_core_area_um2 %.1f" $l_area]
puts $record [format "utilization_pct %.2f" [expr {100.0 * ($total_cell_area + $macro_area) / $l_area}]]
puts $record [format "density_pct %.2f" [expr {100.0 * $density}]]
puts $record [format "front_end_area_um2 %.1f" [dict get $region_area front_end]]
puts $record [format "front_end_width_um %.1f" $front_end_width]
puts $record [format "front_end_density_pct %.1f" [expr {100.0 * $front_end_density}]]
foreach lane [lsort -integer [dict keys $lane_area]] {
    puts $record [format "lane_%d_area_um2 %.1f" $lane [dict get $lane_area $lane]]
}
puts $record [format "lower_channel_um %.1f" $lower_channel]
puts $record [format "upper_channel_um %.1f" $upper_channel]
puts $record [format "lower_channel_density_pct %.1f" [expr {100.0 * $lower_density}]]
puts $record [format "upper_channel_density_pct %.1f" [expr {100.0 * $upper_density}]]
puts $record [format "gutter_width_um %.1f" $gutter]
puts $record [format "table_port_area_um2 %.1f" [dict get $region_area table_port]]
puts $record [format "table_port_height_um %.1f" $table_port_height]
puts $record [format "east_area_um2 %.1f" [dict get $region_area east]]
puts $record [format "other_area_um2 %.1f" [dict get $region_area other]]
close $record

write_db $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
