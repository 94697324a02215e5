source flow/settings.tcl
source flow/libraries.tcl
source flow/clock_latency.tcl
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
source flow/constraints.tcl

check_placement
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list {*}$fill_cells] $build_dir/final.v

# SKEW SCHEDULE AFTER ROUTING
extract_for_timing $platform_dir/rcx_patterns.rules
set worst [write_skew_report $report_dir/skew_schedule_routed.txt "detailed routing (extracted)" \
               [dict keys $corner_libs]]
puts [format "Largest offset error at the slow corner after routing %.3f ns" $worst]
if {$worst > $skew_offset_tolerance} {
    puts [format "Warning: a scheduled offset is %.3f ns off its target, over the %.2f ns allowed" $worst \
              $skew_offset_tolerance]
}
