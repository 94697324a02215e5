source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/4_3_scan_clock.odb
set ::clock_tree_built 1
source flow/constraints.tcl

set_routing_layers -signal $signal_min_layer-$signal_max_layer
estimate_parasitics -placement

# SETUP
# The skew schedule is in place now, so the macro paths are timed with the real tree.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement

# HOLD
# Hold is repaired in both corners at once. The SDC leaves scan_en and test_mode free here, so the
# scan shift paths get their hold buffers in the same pass. Every hold repair of the flow mends only
# the ends under its margin: the router's repair otherwise also pads ends that meet it (run G3, global
# route in shift: one end under the margin and 120 hold buffers, on 29 of the 33 notch outputs among others).
estimate_parasitics -placement
repair_hold_to_margin $hold_margin $hold_buffer_percent_max
detailed_placement

# In shift the functional crossings between the trees are timed on scan_clk, which the flow SDC does
# not see. Their hold is repaired against the shift constraints, which replace the flow's here.
read_sdc -mode shift [dict get $mode_sdc shift]
estimate_parasitics -placement
update_port_hold
repair_hold_to_margin $hold_margin $hold_buffer_percent_max
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -min
report_design_area

write_db $build_dir/4_4_cts_repair.odb
write_def $build_dir/4_4_cts_repair.def
