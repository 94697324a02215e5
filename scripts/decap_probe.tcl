source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(ROUTED_DB)

set block [ord::get_db_block]
set decap_fill {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

proc count_masters {block names} {
    set counts [dict create]
    foreach name $names {
        dict set counts $name 0
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $counts $master]} {
            dict incr counts $master
        }
    }
    return $counts
}

# FILL AS ROUTED
puts "Fill as routed: [count_masters $block $decap_fill]"

# DECAP FIRST
# The router is not run again, so every decap sees the wires as they were routed without it.
remove_fillers
filler_placement -prefix $filler_prefix $decap_fill
global_connect
check_placement
puts "Fill with decap cells: [count_masters $block $decap_fill]"

write_db $build_dir/final.odb
write_def $build_dir/final.def
