read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The scheduled macro offsets stand in for the tree until it is built.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    source flow/offsets.sdc
}
