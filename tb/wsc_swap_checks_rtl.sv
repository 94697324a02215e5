bind `WSC_TOP wsc_swap_checks u_swap_checks (
    .wr_clk          (u_table_port.clk),
    .wr_both_rst_n   (u_table_port.both_rst_n),
    .swap_take       (u_table_port.swap_take),
    .wr_request      (u_table_port.request),
    .core_clk        (u_update.clk),
    .core_both_rst_n (u_update.both_rst_n),
    .swap_request    (u_update.swap_request)
);
