// The file list names the level's top (-DWSC_TOP=wsc_top or wsc_top_l2), which has no default.
bind `WSC_TOP wsc_reset_checks u_reset_checks (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rd_rst_n        (rd_rst_n),
    .front_rst_n     (front_core_rst_n),
    .edge_valid      (u_classifier.edge_valid),
    .edge_addr       (u_classifier.edge_addr),
    .edge_bits       (u_classifier.edge_bits),
    .edge_samples    (u_classifier.edge_samples),
    .short_run_edges (u_classifier.short_run_edges),
    .word_taken      (u_delay.word_taken),
    .word_discarded  (u_delay.word_discarded)
);
