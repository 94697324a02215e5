`timescale 1ns/1ps

module wsc_tb_top;

    wsc_tb bench ();

    // STATUS BIT 7 AGAINST THE PORTS
    // The checker watches the nets that the bench wires to the ports of dut, so it runs unchanged
    // on the RTL and on the netlists.
    wsc_power_checks u_power_checks (
        .core_clk       (bench.core_clk),
        .core_rst_n     (bench.core_rst_n),
        .pkt_in_valid   (bench.pkt_in_valid),
        .pkt_in_ready   (bench.pkt_in_ready),
        .pkt_in_data    (bench.pkt_in_data),
        .pkt_in_last    (bench.pkt_in_last),
        .pkt_out_valid  (bench.pkt_out_valid),
        .pkt_out_ready  (bench.pkt_out_ready),
        .pkt_out_data   (bench.pkt_out_data),
        .pkt_out_last   (bench.pkt_out_last),
        .pwr_step_valid (bench.pwr_step_valid),
        .pwr_step       (bench.pwr_step)
    );

endmodule
