# Moves the pins of the notch edge into the die by PIN_INSET um on a copy of a routed database held
# in memory, and runs the router's rule check over the band along that edge.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_db $::env(ROUTED_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset $::env(PIN_INSET)

# NOTCH EDGE
# The die polygon's horizontal edge that does not lie on the bounding box
set die [$block getDieArea]
set notch_y {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    set y [lindex $point 1]
    if {$y != [$die yMin] && $y != [$die yMax]} { set notch_y $y }
}
if {$notch_y eq {}} { error "the die has no notch" }
puts "die bounding box [$die xMin] [$die yMin] [$die xMax] [$die yMax], notch edge at y = $notch_y"

# PINS
set moved 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] != $notch_y} continue
            set layer [[$box getTechLayer] getName]
            set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
            set depth [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $inset}]
            if {$moved == 0} {
                puts "first pin [$bterm getName] $layer ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax])"
            }
            place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width $depth]
            incr moved
        }
    }
}
puts "$moved notch pins moved down by $inset um"

# CHECK
set band [list [$die xMin] [expr {$notch_y - 10 * $dbu}] [$die xMax] [expr {$notch_y + 10 * $dbu}]]
drt::check_drc -output_file $::env(PROBE_REPORT) -box $band
