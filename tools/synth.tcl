lassign $argv top out_dir sdc threads
set sources {}
set includes {}
set budgets {}
foreach word [lrange $argv 4 end] {
    if {[string match +incdir+* $word]} {
        lappend includes -include [string range $word 8 end]
    } elseif {[string match +sdc+* $word]} {
        lappend budgets [string range $word 5 end]
    } else {
        lappend sources $word
    }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

set_thread_count $threads

# LIBRARIES
# The cells come first because the first library sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Without the technology LEF the wire load model of the library is taken, which overstates a block of this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef

# CELLS
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_dlygate4sd*}
set_dont_use -quiet {sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and duplicate ones too, so that the
# netlist can be compared register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$includes {*}$sources
read_sdc -read_dir /opt/signoff $sdc
# Design budgets that the layout flow keeps too, such as the one-cycle loops
foreach budget $budgets {
    read_sdc $budget
}

# An instantiated clock gate whose enable is tied high would otherwise be replaced by a wire.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types > $out_dir/electrical.rpt
write_register_record -flat $out_dir/registers.tsv
