source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/3_2_scan_stitch.odb
source flow/constraints.tcl

set_routing_layers -signal $signal_min_layer-$signal_max_layer

# The regions have placed the units; from here on they would shut repair buffers out of them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# GLOBAL PLACEMENT
# The chains are new wires, so the placement is taken up again from where it stands.
global_placement -timing_driven -incremental -density $place_density

# REPAIR
# In runs F2 and F3 the repair took out the port buffer of wr_rst_n, whose only loads are reset pins,
# which sign-off's port check fails, so port buffers are kept from here on.
estimate_parasitics -placement
keep_port_buffers
buffer_ports
keep_clock_tree_nets 1

# scan_en is held at 0 by case analysis in function mode, and repair leaves such a net unbuffered.
# It is set free for repair_design, which then builds its buffer tree for the fanout limit.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
# Legalizing moves some cells of repaired paths, so a second repair round follows on legal places.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
keep_clock_tree_nets 0

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/3_3_place.odb
write_def $build_dir/3_3_place.def
