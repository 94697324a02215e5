# CLOCK TREES
# -max_skew bounds the skew that the tree builder would otherwise spend on timing, and gate copies are
# barred, so that each clock keeps its test clock mux as its single root.
proc build_clock_trees {cluster_size max_skew} {
    clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -no_gate_clones
}

# EXTRACTION
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

proc layout_is_routed {} {
    design_is_routed
}
