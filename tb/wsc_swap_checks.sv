`timescale 1ns/1ps

module wsc_swap_checks (
    input logic wr_clk,
    input logic wr_both_rst_n,          // joint reset, as the table port takes it
    input logic swap_take,              // load enable of table_select and swap_taken
    input logic wr_request,             // swap request after its wr_clk synchronizer
    input logic core_clk,
    input logic core_both_rst_n,        // joint reset, as the update unit takes it
    input logic swap_request            // load enable of request and table_loaded
);

    // ARMING
    // Each side is armed once its joint reset has been seen low. Verilator starts the reset
    // synchronizer's output at 0, which gives no falling edge, so the reset is also sampled on every
    // rising edge of the side's clock.
    bit wr_armed = 1'b0;
    bit core_armed = 1'b0;
    bit failed = 1'b0;
    realtime wr_edge_ns = -1.0;
    realtime core_edge_ns = -1.0;

    always @(negedge wr_both_rst_n)
        wr_armed = 1'b1;

    always @(negedge core_both_rst_n)
        core_armed = 1'b1;

    always @(posedge wr_clk) begin
        wr_edge_ns = $realtime;
        if (wr_both_rst_n === 1'b0)
            wr_armed = 1'b1;
    end

    always @(posedge core_clk) begin
        core_edge_ns = $realtime;
        if (core_both_rst_n === 1'b0)
            core_armed = 1'b1;
    end

    task automatic fail(input string text);
        if (failed)
            return;
        failed = 1'b1;
        $display("ERROR swap check: %s", text);
        $display("BENCH FAIL: swap check");
        $error("swap check failed");
        $finish;
    endtask

    // CHANGES BETWEEN EDGES
    // A change in the same time step as the clock's rising edge is the edge's own. A change while the
    // joint reset is low is that reset's clear, which reaches both registers of a pair at once.
    task automatic judge(input string name, input string clock, input bit armed, input logic both_rst_n,
                         input realtime edge_ns);
        if (!armed || both_rst_n !== 1'b1)
            return;
        if ($realtime != edge_ns)
            fail($sformatf("%s changed at %0.3f ns, between %s edges (last edge at %0.3f ns)",
                           name, $realtime, clock, edge_ns));
    endtask

    always @(swap_take)
        judge("u_table_port.swap_take", "wr_clk", wr_armed, wr_both_rst_n, wr_edge_ns);

    always @(wr_request)
        judge("u_table_port.request", "wr_clk", wr_armed, wr_both_rst_n, wr_edge_ns);

    always @(swap_request)
        judge("u_update.swap_request", "core_clk", core_armed, core_both_rst_n, core_edge_ns);

    // A run in which a side never saw its joint reset has not been checked on that side.
    final begin
        string sides;
        if (!wr_armed && !core_armed)
            sides = "either side";
        else if (!wr_armed)
            sides = "the wr_clk side";
        else
            sides = "the core_clk side";
        if (!failed && (!wr_armed || !core_armed)) begin
            $display("ERROR swap check: the joint reset was never seen on %s", sides);
            $display("BENCH FAIL: swap check");
            $error("swap check failed");
        end
    end

endmodule
