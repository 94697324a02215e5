source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/2_4_spares.odb
source flow/constraints.tcl

set_routing_layers -signal $signal_min_layer-$signal_max_layer
global_placement -timing_driven -density $place_density

write_db $build_dir/3_1_global_place.odb
