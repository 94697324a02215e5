# CLOCKS
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: the clock muxes at the three clock roots pass scan_clk to every register.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held, since they reach no register while test_mode is 1.
set_case_analysis 0 [get_ports {core_clk rd_clk wr_clk}]
# The tester holds every reset inactive during shift.
set_case_analysis 1 [get_ports {core_rst_n rd_rst_n wr_rst_n}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs] ;# 20 fF

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# SCAN CHAINS
set_input_delay {*}$outside -max 5.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The neighbours shift on scan_clk as well, so each interface keeps its functional budget, counted
# from scan_clk.
set_input_delay {*}$outside -max 3.0 [get_ports rc_*]
set_input_delay {*}$outside -min 3.0 [get_ports rc_*]
set_input_delay {*}$outside -max 2.7 [get_ports {wpg_addr_valid wpg_addr*}]
set_input_delay {*}$outside -min 2.7 [get_ports {wpg_addr_valid wpg_addr*}]
set_output_delay {*}$outside -max 2.7 [get_ports wpg_entry*]
set_output_delay {*}$outside -min 0.0 [get_ports wpg_entry*]
set_input_delay {*}$outside -max 3.5 [get_ports {pkt_in_valid pkt_in_data* pkt_in_last pkt_out_ready}]
set_input_delay {*}$outside -min 3.5 [get_ports {pkt_in_valid pkt_in_data* pkt_in_last pkt_out_ready}]
set_output_delay {*}$outside -max 3.5 [get_ports {pkt_in_ready pkt_out_valid pkt_out_data* pkt_out_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {pkt_in_ready pkt_out_valid pkt_out_data* pkt_out_last}]
set_output_delay {*}$outside -max 3.2 [get_ports pwr_*]
set_output_delay {*}$outside -min 0.0 [get_ports pwr_*]
