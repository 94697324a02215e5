# LEVEL
# Each level's own settings (outline, banks, skew schedule, margins) are in flow/levels/LEVEL.tcl, read last.
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "wsc_top"}]
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set bank_macro_pattern {^g_lane\[([0-9]+)\]\.u_bank(?:\.u_|_)(lo|hi)\.u_macro$}
set table_macro_pattern {^g_table\[([0-9]+)\]\..*u_macro$}
set clock_roots {core u_core_clock_mux.u_cell rd u_rd_clock_mux.u_cell wr u_wr_clock_mux.u_cell}

# CLOCK ROOTS (from release 1.7)
# Each functional clock's pin drives its test clock mux, which stands beside the pin; core_clk then has a
# root buffer that drives its tree. The floorplan places these cells at the pin with the masters named
# here, fixed and kept (dont_touch) with the nets between them, so that no later stage moves, resizes or
# buffers them. A clock named in clock_port_buffer_masters also gets a port
# buffer between its pin and the mux; none has one, since the mux's input loads the pin no more than a
# buffer's would, and a buffer there cost 0.14 ns of insertion at the slow corner (run A1).
set clock_ports {core core_clk rd rd_clk wr wr_clk}
set clock_mux_master sg13g2_mux2_2
set clock_port_buffer_masters {}
set clock_root_buffer_masters {core sg13g2_buf_16}
proc clock_port_buffer_name {domain} { return "clock_${domain}_port_buffer" }
proc clock_root_buffer_name {domain} { return "clock_${domain}_root_buffer" }
# The cell whose output drives a clock's tree: the root buffer where the clock has one, else the mux.
proc clock_tree_root {domain} {
    global clock_roots clock_root_buffer_masters
    if {[dict exists $clock_root_buffer_masters $domain]} {
        return [clock_root_buffer_name $domain]
    }
    return [dict get $clock_roots $domain]
}
# The repairs of the placement took the root buffer's output for a data net and buffered it for the
# fanout limit. The nets that drive the trees are kept while those repairs run, and freed for the tree
# builder.
proc keep_clock_tree_nets {keep} {
    global clock_roots
    set block [ord::get_db_block]
    dict for {domain root} $clock_roots {
        set inst [$block findInst [clock_tree_root $domain]]
        if {$inst eq "NULL"} {
            error "no clock-tree root [clock_tree_root $domain]"
        }
        [[$inst findITerm X] getNet] setDoNotTouch $keep
    }
}

# FILES
set build_dir $::env(BUILD_DIR)
# Steps that need the router's own options come from the tool layer.
source $::env(PNR_HOOKS)
set report_dir $build_dir/reports
file mkdir $report_dir
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Layout views and the cells' timing views are the platform's, which sign-off reads; the SRAM's are the
# kit's. The kit's own cell Liberty is a later revision with pin capacitance ranges, which read hold up to
# 0.03 ns apart from sign-off on the same wires.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $pdk_ref/sg13g2_sram/lef/$sram_master.lef
set cell_libs $platform_dir/lib
set corner_libs [dict create \
    slow [list $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib \
              $pdk_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $pdk_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

# Hand-off timing views, one session for each corner
set view_libs [dict create \
    slow [dict get $corner_libs slow] \
    typ [list $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib \
             $pdk_ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast [dict get $corner_libs fast]]

# Clock gates and lockup latches come from the RTL or the scan step, never from repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllrq_1}

# Cells that each region is sized for, by instance name
set front_end_pattern {^(u_fifo|u_delay|u_classifier|u_dispatch|u_rd_clock_mux|u_front_[a-z_]+_reset_sync)\.}
set lane_pattern {^g_lane\[([0-9]+)\]\.}
set table_port_pattern {^(u_table_port|u_wr_clock_mux|u_wr_reset_sync|u_both_wr_reset_sync)\.}
set east_pattern {^(u_update|u_packet|u_core_clock_mux)\.}
set region_type INCLUSIVE

# The gutter and the inner corner take little more than the repeaters of the buses through them.
set gutter_max_density 20

# PINS
# Bus ranges are written name[first:last]; each list runs from west to east or from south to north.
set west_pins {rc_sample[0:31] rc_valid rd_clk rd_rst_n rc_bit[0:7] rc_sample[32:63]}
set notch_pins {wpg_addr_valid wpg_addr[0:7] wr_clk wr_rst_n wpg_entry_valid wpg_entry[0:31]}
set south_scan_pins {scan_clk scan_en test_mode}
set south_pins {pkt_in_valid pkt_in_ready pkt_in_last pkt_in_data[0:31] core_clk core_rst_n
    pkt_out_valid pkt_out_ready pkt_out_last pkt_out_data[0:31] pwr_step_valid pwr_step[0:9]}
set scan_in_port scan_in
set scan_out_port scan_out
set pin_pitch_west 5.04
set pin_pitch_south 6.72
set pin_pitch_notch 10.08
set pin_depth 1.0
set pin_width 0.2
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2

# TRACKS AND ROUTING LAYERS
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_min_layer Metal2
set signal_max_layer Metal5

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_m5_strap_width 3.0
set macro_m5_strap_pitch 24.0
set macro_m5_strap_offset 10.0

# SCAN
set scan_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chain_count 16
set scan_enable_port scan_en
set max_fanout 8                     ;# the library's limit, on the scan enable tree too
set scan_port_buffer sg13g2_buf_2
set scan_out_gate sg13g2_and2_1
set test_mode_port test_mode
set scan_order_bits 10               ;# Hilbert curve over the die, 1024 steps a side
set sync_first_stage_pattern {\.stage1(\[[0-9]+\])?(\$.*)?$}

# SPARE CELLS
# Groups for metal-only fixes, placed with the floorplan: the functions that the routed netlist uses
# most, the design's scan flop with reset, and tie cells (tie-low cells hold every spare input).
set spare_prefix spare_
set spare_group_cells {
    sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
    sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 1 sg13g2_tiehi 1 sg13g2_tielo 4
}
set spare_reach_max 150.0            ;# um, Manhattan, from any standard cell to a spare of each function
set spare_share_pct {1.0 2.0}        ;# of the standard-cell area
set spare_sample_step 10.0           ;# um along the rows when the sites are chosen

# PLACEMENT
set place_density 0.60
set setup_margin 0.0

# REPORTS
# Path groups: name, cells the paths start at, cells they end at (instance patterns; "inputs" and
# "outputs" stand for the ports, * for any register or macro)
# The four loop groups are the loops of flow/loop_budgets.sdc, timed against its 4.5 ns budget.
set report_groups {
    statistics_read   {g_lane*.u_bank.*u_macro} *
    bank_forwarding   {g_lane*.u_bank.stored_* g_lane*.u_bank.update_* g_lane*.u_bank.previous_* g_lane*.u_bank.older_*}
                      {g_lane*.u_bank.previous_lo* g_lane*.u_bank.previous_hi* g_lane*.u_bank.previous_full* g_lane*.u_bank.update_hit_*}
    classifier_state  {u_classifier.current_* u_classifier.tail_* u_classifier.edge_seen*}
                      {u_classifier.current_* u_classifier.tail_* u_classifier.edge_seen*}
    power_accumulator {u_update.error_* u_update.power_*}
                      {u_update.error_sum* u_update.error_carry* u_update.power_level*}
    divider_loop      {u_update.u_divider.*}
                      {u_update.u_divider.rem_* u_update.u_divider.quot_* u_update.u_divider.dividend_bits* u_update.u_divider.steps_left* u_update.u_divider.remainder_negative* u_update.u_divider.state*}
    lane_stages       {g_lane*.u_lane.*}        *
    table_read        {g_table*.u_macro}        *
    input_ports       inputs                    *
    output_ports      *                         outputs
}
set report_path_count 5
set hold_buffer_prefix hold          ;# name that repair gives its hold buffers
set filler_prefix FILLER_

# CLOCK TREES
set macro_clock_pins {A_CLK B_CLK}
set cts_cluster_size 8               ;# the library's fanout limit binds the tree too
set cts_max_skew 0.3                 ;# half of the 0.6 ns limit, the rest for routing

# SKEW SCHEDULE
set skew_tolerance 0.05              ;# aim at the tree
set skew_offset_tolerance 0.15       ;# the specification's limit after routing
# Tap chains, input first, in rising order of delay
set skew_tap_chains {
    sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_1
    {sg13g2_buf_8 sg13g2_buf_4} {sg13g2_buf_4 sg13g2_buf_4} {sg13g2_buf_2 sg13g2_buf_4}
    {sg13g2_buf_1 sg13g2_buf_4} {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4}
    {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_4} {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_4}
}
set skew_tap_near 200.0              ;# beyond this (um) a chain starts at the tapped net's driver
# The estimates price a long clock wire up to 30% off its extracted capacitance, by the direction it
# runs in, and a weak buffer turns that error into delay. A tap's wire driver and every resized stage
# keep the slew at the far end within this limit at the slow corner, which holds the landing error of a
# wire mispriced by 30% to about 0.02 ns.
set skew_tap_slew_max 0.12
set skew_tap_distance_weight 0.2e-3  ;# ns of lateness a candidate may trade for each um nearer
set skew_tap_tries 8
set skew_tap_rounds 2
set skew_sample_size 200             ;# registers whose mean latency stands for the clock's in trials
set skew_tap_delay 0.13              ;# first guess of one tap buffer at the slow corner (ns)
set skew_tap_wire_delay 0.25e-3      ;# and of its input wire (ns/um)
set skew_root_buffer sg13g2_buf_4
set skew_retune_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set skew_root_buffers_max 8

# SCAN CLOCK
set scan_clock_repeater sg13g2_buf_8
set scan_clock_repeater_spacing 500.0   ;# um between repeaters on each branch to a clock mux
set scan_clock_tolerance 0.1            ;# shift latencies of the three trees agree within this (ns)
set scan_clock_delay_cell sg13g2_dlygate4sd3_1
set scan_clock_delay_step 0.8           ;# a gap above this takes a delay cell, below it a repeater
set scan_clock_delay_cells_max 20

# REPAIR BEHIND THE TREE
# Sign-off times the slow corner with 1.12 times the extracted capacitance, so repair keeps this much
# of each slew and capacitance limit in hand (percent).
set repair_slew_margin 15
set repair_cap_margin 15
# A data driver whose output edge is slower than this at the slow corner is taken for a weak driver and
# given a stronger master of its kind (flow/drive_sizing.tcl), from release 1.7. At 0.6 ns (run A7) buffers
# of drive 2 and 4 on 0.2 to 0.36 pF were still among the 20 slowest stages.
set eco_slew_max 0.45
set hold_buffer_percent_max 5

# ROUTING
# Lower layers keep room for pin access; Metal2 and Metal3 carry most local wiring.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_setup_margin 0.0
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set plain_fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set fill_cells [concat $decap_cells $plain_fill_cells]
set route_seed 1

# LEVEL SETTINGS
source flow/levels/$level.tcl

# A probe of the macro paths without the schedule reads its ideal-clock offsets from elsewhere.
if {[info exists ::env(OFFSETS_SDC)]} {
    set offsets_sdc $::env(OFFSETS_SDC)
}
