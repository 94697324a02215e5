source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/5_1_global_route.odb
set ::clock_tree_built 1
source flow/constraints.tcl

# DETAILED ROUTE
# Metal1 carries only the wires into the cells' pins.
set_routing_layers -signal $signal_min_layer-$signal_max_layer
detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
    -or_seed $route_seed -output_drc $report_dir/5_2_detail_route_drc.rpt
check_antennas -report_file $report_dir/5_2_detail_route_antennas.txt

write_db $build_dir/5_2_detail_route.odb
write_def $build_dir/5_2_detail_route.def
