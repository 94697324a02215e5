source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# One corner a session: with several loaded, a view would take the slow corner's clock-to-output.
define_corners $corner
foreach lib [dict get $view_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

if {$::env(VIEW) eq "liberty"} {
    # The SDC comes without its set_driving_cell lines, which would add the port driver to every arc.
    extract_for_timing $platform_dir/rcx_patterns.rules
    read_sdc $::env(VIEW_SDC)
    write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
        $view_dir/${design}_$corner.lib
} elseif {$::env(VIEW) eq "sdc"} {
    # Written from the routed design, so that the port budgets name the layout's reference pins.
    set mode $::env(VIEW_MODE)
    extract_for_timing $platform_dir/rcx_patterns.rules
    read_sdc [dict get $mode_sdc $mode]
    write_sdc $view_dir/${design}_$mode.sdc
} else {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells [list {*}$fill_cells] $view_dir/$design.v
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/$design.spef
}
