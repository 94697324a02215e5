source flow/settings.tcl
source flow/libraries.tcl
source flow/timing_summary.tcl
source flow/clock_latency.tcl
read_db $build_dir/4_4_cts_repair.odb
set ::clock_tree_built 1
source flow/constraints.tcl

# GLOBAL ROUTE
set_routing_layers -signal $signal_min_layer-$signal_max_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/5_1_global_route_congestion.rpt
estimate_parasitics -global_routing
update_port_hold
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_antennas -report_file $report_dir/5_1_global_route_antennas.txt

# SKEW SCHEDULE ON GLOBAL ROUTES
# Long tap wires were estimated slower at the tree stage than they route, so a tap that has drifted is
# sized again on the global routes. The repairs after it move cells, and only the nets that they touch
# are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
retune_taps {estimate_parasitics -global_routing} $skew_tolerance $skew_retune_sizes
write_skew_report $report_dir/skew_schedule_global_route.txt "global routing (estimate)" [dict keys $corner_libs]

# TIMING REPAIR
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_hold_to_margin $hold_margin $hold_buffer_percent_max
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route_congestion.rpt
file delete $report_dir/5_1_global_route_timing.txt
estimate_parasitics -global_routing
write_timing_summary $report_dir/5_1_global_route_timing.txt "Function mode with the flow's constraints" \
    [dict keys $corner_libs]

# Shift mode: crossings between the trees on scan_clk, as at the tree stage
read_sdc -mode shift [dict get $mode_sdc shift]
global_route -start_incremental
estimate_parasitics -global_routing
update_port_hold
repair_hold_to_margin $hold_margin $hold_buffer_percent_max
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route_congestion.rpt
check_placement

# FILL
# Decap cells go in with the fill ahead of detailed routing, so that the router wires around their Metal1.
filler_placement -prefix $filler_prefix $fill_cells
global_connect
check_placement

estimate_parasitics -global_routing
write_timing_summary $report_dir/5_1_global_route_timing.txt "Shift mode" [dict keys $corner_libs]
report_design_area

write_db $build_dir/5_1_global_route.odb
