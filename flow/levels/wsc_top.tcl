# DESIGN
set design wsc_top

# FLOORPLAN
set die_width 2830.08                ;# bounding box of the L
set die_height 1229.34
set notch_width 943.20               ;# a third of the width
set notch_height 491.82              ;# 40% of the height
set core_margin_x 10.08
set core_margin_y 7.56
set site_width 0.48
set row_height 3.78
set row_cut_halo 10.08
set pin_side_halo 40.0
set pin_side_strip_min 20.0          ;# a thinner strip beyond the halo is blocked to the core edge
set bank_gap 4.32                    ;# between the lo and hi macros of a bank: the p-well between their n-buried layers needs 3.2 um
set gutter_width 96.0
set south_pins_beside_tables 0   ;# the packet and power pins span the east band
set east_region_reach 0.0            ;# how far west of the bars' east end the east units may go
set region_max_density 66.0
set table_port_min_height 80.0
set table_gap_pin_halo 40.0            ;# pin-side halo of a lower table that faces up (unused here)
set table_orients {MX R0}          ;# back to back, the lower one facing the update unit below
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set notch_spacing 0.6
set target_utilization 62.0          ;# synthesized cells with scan flops and macros, over the L
set utilization_tolerance 2.0
set placed_utilization_max 68.0
set die_area_max_um2 7.0e6

# Lanes by bank row, from the south edge up: bank rows 0 and 1 face one channel, 2 and 3 the other.
set bank_rows {0 1 2 3}

# SIGN-OFF CONSTRAINTS BY MODE
set mode_sdc {func constraints/func.sdc shift constraints/shift.sdc}

# SPARE CELLS
set spare_groups 90

# SKEW SCHEDULE
# Macro clock pins clocked ahead of the registers of their clock: name, macro pattern, pins, clock,
# offset at the slow corner (ns) and reason
set skew_schedule {
    statistics {^g_lane\[[0-9]+\]\.u_bank\.u_(lo|hi)\.u_macro$} {A_CLK B_CLK} core_clk -0.85
    {the read access of 5.63 ns and the read-data register's setup need about 6.25 ns from the macro's clock to the capture edge at the slow corner, against the period of 5.882 ns, and the early clock covers the macro's input hold of up to 1.03 ns}
    table_write {^g_table\[[0-9]+\]\..*u_macro$} {A_CLK} core_clk -0.65
    {the table's read on the core_clk port into the update unit, and input hold at that port}
    table_read {^g_table\[[0-9]+\]\..*u_macro$} {B_CLK} wr_clk -0.5
    {input hold at the wr_clk read port of the table macros}
}
set offsets_sdc flow/offsets.sdc     ;# the same offsets as ideal clock latencies, before the tree

# REPAIR BEHIND THE TREE
set port_hold_match 1                ;# output hold read as sign-off reads it (flow/port_hold.tcl), from release 1.6
set port_hold_corners {slow fast}   ;# credit read at both corners, the smaller taken (from release 1.7)
set cts_setup_margin 0.05
set cts_gates_at_centroid 1           ;# clock gates moved to their registers before the trees (Clock roots and closure)
set hold_margin 0.1                  ;# hold into the SRAMs needs this much at the slow corner

# ECO ON THE ROUTED LAYOUT
# Repair at global route sizes for estimated wires. The routed wires left the bank read paths (macro
# output to the read-data register) and the hold into the table macros short of sign-off's margins, so
# the ECO stage repairs setup and hold once more on the extracted layout.
set eco_setup_margin 0.35
set eco_hold_margin 0.05              ;# the routed flow read hold up to 0.042 ns above sign-off at two lanes (run H2)
set eco_hold_missed_only 1           ;# only ends under the margin, from release 1.6 (releases 1.4 and 1.5 padded 27 of 33 notch outputs)
# In run F2 the ECO's setup repair stopped with a routed path into a statistics macro at +0.010 ns, a
# nor2b_1 and an inv_1 driving 81 and 98 fF, because it judged the sizes not worth their area.
set eco_area_per_period 20
