# DESIGN
set design wsc_top_l2

# FLOORPLAN
set die_width 3338.40                ;# bounding box of the L
set die_height 695.52
set notch_width 1112.64              ;# a third of the width
set notch_height 278.04              ;# 40% of the height
set core_margin_x 10.08
set core_margin_y 7.56
set site_width 0.48
set row_height 3.78
set row_cut_halo 10.08
set pin_side_halo 40.0
set pin_side_strip_min 20.0          ;# a thinner strip beyond the halo is blocked to the core edge
set bank_gap 4.32                    ;# between the lo and hi macros of a bank: the p-well between their n-buried layers needs 3.2 um
set gutter_width 96.0
set south_pins_beside_tables 1   ;# the tables reach the south edge, so those pins sit west of them
set pin_pitch_south 4.80             ;# 91 pins between the bars' end and the tables
set east_region_reach 300.0          ;# the update unit and packet interface may take the channel's east end
set region_max_density 66.0
set table_port_min_height 80.0
set table_gap_pin_halo 15.0            ;# pin-side halo of the lower table, facing up: rows in the gap for its readers
set table_orients {MX MX}          ;# both facing up, the lower one on the south edge
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set notch_spacing 0.6
set target_utilization 62.0          ;# synthesized cells with scan flops and macros, over the L
set utilization_tolerance 2.0
set placed_utilization_max 68.0
set die_area_max_um2 7.0e6

# Lanes by bank row, from the south edge up: lane 0's bank on the south edge and lane 1's on the north edge
# face the one channel.
set bank_rows {0 1}

# SIGN-OFF CONSTRAINTS BY MODE
set mode_sdc {func constraints/wsc_top_l2/func.sdc shift constraints/shift.sdc}

# SPARE CELLS
set spare_groups 62

# SKEW SCHEDULE
# Macro clock pins clocked ahead of the registers of their clock: name, macro pattern, pins, clock,
# offset at the slow corner (ns) and reason. Each is the least offset that clears the macro's input hold
# by the tree's hold margin at both corners in make offset_probe (placement without offsets), the fast
# corner's offset being about 0.45 of the slow one's.
set skew_schedule {
    statistics {^g_lane\[[0-9]+\]\.u_bank\.u_(lo|hi)\.u_macro$} {A_CLK B_CLK} core_clk -0.35
    {input hold at port A, -0.095 ns at the slow corner and -0.052 ns at the fast one without an offset, clears the tree's 0.1 ns margin at both; the read into the read-data registers (+0.354 ns without an offset) and the input setup (+1.149 ns) come out about even}
    table_write {^g_table\[[0-9]+\]\..*u_macro$} {A_CLK} core_clk -0.70
    {input hold at port A, -0.541 ns at the slow corner and -0.216 ns at the fast one without an offset, clears the tree's margin at both; the table's read into the update unit had +0.372 ns without it}
    table_read {^g_table\[[0-9]+\]\..*u_macro$} {B_CLK} wr_clk -0.60
    {input hold at the wr_clk read port, -0.338 ns at the slow corner and -0.157 ns at the fast one without an offset, clears the tree's margin at both}
}
set offsets_sdc flow/levels/wsc_top_l2_offsets.sdc     ;# the same offsets as ideal clock latencies, before the tree

# REPAIR BEHIND THE TREE
set port_hold_match 1                ;# output hold read as sign-off reads it (flow/port_hold.tcl)
set port_hold_corners {slow fast}   ;# credit read at both corners, the smaller taken (from release 1.7)
set cts_setup_margin 0.05
set cts_gates_at_centroid 0           ;# gates left where the placer puts them: the move cost the power goal here (run E5)
set hold_margin 0.1                  ;# the ECO's margin and the 99th percentile of hold lost from the tree to routing (0.053 ns)

# ECO ON THE ROUTED LAYOUT
# Repair at global route sizes for estimated wires. The routed wires left the bank read paths (macro
# output to the read-data register) and the hold into the table macros short of sign-off's margins, so
# the ECO stage repairs setup and hold once more on the extracted layout.
set eco_setup_margin 0.35
set eco_hold_margin 0.05              ;# the routed flow read hold up to 0.042 ns above sign-off (run H2)
set eco_hold_missed_only 1           ;# only ends under the margin; the flow reads hold within 0.042 ns of sign-off here
# In run F2 the ECO's setup repair stopped with a routed path into a statistics macro at +0.010 ns, a
# nor2b_1 and an inv_1 driving 81 and 98 fF, because it judged the sizes not worth their area.
set eco_area_per_period 20
