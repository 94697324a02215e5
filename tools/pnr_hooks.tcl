# CLOCK TREES
# -max_skew bounds the skew that the tree builder would otherwise spend on timing, and gate copies are
# barred, so that each clock keeps its test clock mux as its single root. Trees of buffers alone keep
# every tree net in phase, which the skew taps and the scan clock balance rely on; with the bank macros
# moved apart the builder put an inverter pair into the rd_clk tree and the balance found no register.
proc build_clock_trees {cluster_size max_skew} {
    clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -no_gate_clones -no_inverters
}

# EXTRACTION
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

proc layout_is_routed {} {
    design_is_routed
}

# REPAIR EFFORT
# The router's repair weighs cell area against slack and, on a routed layout with room to spare, stops
# before weak drivers of long wires are sized up. A higher price of the period lets it go on.
proc price_period_against_area {ratio} {
    set_opt_config -area_per_period $ratio
}

# PORT BUFFERS
# Without this setting the repair may take out a port's buffer where it judges that it does not pay.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# HOLD TO THE MARGIN
# The repair also pads ends that already meet the hold margin, to keep slack in hand. On a routed layout,
# which the flow reads close to sign-off, only the ends under the margin are repaired.
proc repair_hold_to_margin {margin buffer_percent} {
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -hold_missed_only
}
