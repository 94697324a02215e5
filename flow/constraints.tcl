source flow/rc.tcl
set_dont_use $dont_use_cells

# Behind the tree the SDC counts port budgets from the registers' mean clock arrival, which needs wires.
# A report on a routed layout asks for extracted ones (budget_wires), as sign-off counts them: with
# estimated wires the output ports of a whole-flow layout read 0.076 ns tighter in hold at the fast corner.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    if {[info exists ::budget_wires] && $::budget_wires eq "extracted"} {
        read_corner_parasitics [dict keys $corner_libs]
    } else {
        estimate_parasitics -placement
    }
}
read_sdc $::env(FUNC_SDC)
read_sdc flow/loop_budgets.sdc

# The scheduled macro offsets stand in for the tree until it is built.
if {!$tree_built} {
    source $offsets_sdc
} else {
    # Behind the tree, scan_en and test_mode are set free. Shift runs on the same trees below the clock
    # muxes, so the hold repair of the scan paths on the functional clocks covers shift mode too.
    unset_case_analysis [get_ports [list $scan_enable_port $test_mode_port]]
}

# Behind the tree, output hold is read as sign-off reads it where the level asks for it.
source flow/port_hold.tcl
if {$tree_built} {
    update_port_hold
}
