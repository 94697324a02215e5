# CLOCKS
# Release 1.4 is the 170 MHz grade of the core clock. The locked setup uncertainty of 0.194 ns stays.
set core_period 5.882
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rd_clk -period 7.57 [get_ports rd_clk]
create_clock -name wr_clk -period 7.57 [get_ports wr_clk]

set_clock_uncertainty -setup 0.194 [get_clocks core_clk]
set_clock_uncertainty -setup 0.228 [get_clocks {rd_clk wr_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the clock muxes at the three clock roots pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional data input.
set_case_analysis 0 [get_ports scan_en]
# scan_clk runs in scan shift only and reaches no register while test_mode is 0.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs] ;# 20 fF

source /opt/signoff/sdc.tcl

# READ CHANNEL (rd_clk)
set outside [at_mean_arrival rd_clk]
set_input_delay {*}$outside -max 3.0 [get_ports rc_*]
set_input_delay {*}$outside -min 3.0 [get_ports rc_*]

# WRITE PULSE GENERATOR (wr_clk)
set outside [at_mean_arrival wr_clk]
set_input_delay {*}$outside -max 2.7 [get_ports {wpg_addr_valid wpg_addr*}]
set_input_delay {*}$outside -min 2.7 [get_ports {wpg_addr_valid wpg_addr*}]
set_output_delay {*}$outside -max 2.7 [get_ports wpg_entry*]
set_output_delay {*}$outside -min 0.0 [get_ports wpg_entry*]

# DRIVE FABRIC (core_clk)
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.5 [get_ports {pkt_in_valid pkt_in_data* pkt_in_last pkt_out_ready}]
set_input_delay {*}$outside -min 3.5 [get_ports {pkt_in_valid pkt_in_data* pkt_in_last pkt_out_ready}]
set_output_delay {*}$outside -max 3.5 [get_ports {pkt_in_ready pkt_out_valid pkt_out_data* pkt_out_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {pkt_in_ready pkt_out_valid pkt_out_data* pkt_out_last}]
set_output_delay {*}$outside -max 3.2 [get_ports pwr_*]
set_output_delay {*}$outside -min 0.0 [get_ports pwr_*]

# RESETS
# A reset is asserted asynchronously and released through synchronizers, alone or combined with another
# reset for the front end and the table handshake. Its flight to them is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n rd_rst_n wr_rst_n}]
# Removal is not checked at the synchronizers, since their release is synchronous.
set_false_path -hold -from [get_ports {core_rst_n rd_rst_n wr_rst_n}]

# SCAN PORTS
# The chains take no data in functional mode, where scan_in is held low.
set_case_analysis 0 [get_ports scan_in*]

# CROSSINGS
# The three functional clocks are asynchronous to each other. Every path between them is bounded to one
# core period without clock latency and has no hold check. The table contents cross inside the table
# macros (port A on core_clk, port B on wr_clk), where there is no timing path.

# INPUT FIFO (rd_clk to core_clk)
# Gray write pointer: the bound keeps the skew between its bits under one cycle of the reading clock.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_fifo.wr_gray*] -to [get_pins u_fifo.u_wr_gray_sync.stage1*/D]
# Gray write pointer: asynchronous, so hold is not checked.
set_false_path -hold -from [get_cells u_fifo.wr_gray*] -to [get_pins u_fifo.u_wr_gray_sync.stage1*/D]

# Gray read pointer: the bound keeps the skew between its bits under one cycle of the reading clock.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_fifo.rd_gray*] -to [get_pins u_fifo.u_rd_gray_sync.stage1*/D]
# Gray read pointer: asynchronous, so hold is not checked.
set_false_path -hold -from [get_cells u_fifo.rd_gray*] -to [get_pins u_fifo.u_rd_gray_sync.stage1*/D]

# FIFO words: a word is read on the second core edge or later after its write pointer reaches the
# synchronizer, so a flight of one core period leaves it settled.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_fifo.mem*] -to [get_pins u_fifo.rd_word*/D]
# FIFO words: held while the synchronized pointer qualifies them, so hold is not checked.
set_false_path -hold -from [get_cells u_fifo.mem*] -to [get_pins u_fifo.rd_word*/D]

# TABLE SWAP (core_clk and wr_clk)
# Swap request: a level into the write-clock synchronizer, bounded so that the handshake time is known.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_update.request*] -to [get_pins u_table_port.u_req_sync.stage1*/D]
# Swap request: asynchronous, so hold is not checked.
set_false_path -hold -from [get_cells u_update.request*] -to [get_pins u_table_port.u_req_sync.stage1*/D]

# Swap acknowledgement (the table select): a level into the core synchronizer, bounded likewise.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_table_port.table_select*] -to [get_pins u_update.u_ack_sync.stage1*/D]
# Swap acknowledgement: asynchronous, so hold is not checked.
set_false_path -hold -from [get_cells u_table_port.table_select*] -to [get_pins u_update.u_ack_sync.stage1*/D]
