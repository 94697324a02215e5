`timescale 1ns/1ps

module wsc_gate_checks (
    input logic clk,
    input logic enable,
    input logic test_enable,
    input logic gated_clk
);

    localparam real SETTLE_NS = 0.001;
    localparam int ARM_EDGES = 2;

    string instance_name;

    initial instance_name = $sformatf("%m");

    task automatic fail(input string text);
        $display("ERROR gate check: %s: %s (at %0.3f ns)", instance_name, text, $realtime);
        $display("BENCH FAIL: gate check, %s: %s", instance_name, text);
        $error("gate check failed");
        $finish;
    endtask

    // ENABLE HISTORY
    // The checks start once enable and test_enable have been known on two rising edges, so that a
    // four-state run judges no cycle that reset has not reached.
    int known_edges = 0;
    logic opened = 1'b0;                           // enable or test_enable high since the last rising edge
    logic edge_allowed = 1'b0;
    logic test_at_edge = 1'b0;
    logic gated_rose = 1'b0;
    realtime clock_rise_ns = -1.0;
    realtime gated_rise_ns = -1.0;

    always @(enable or test_enable)
        if (enable === 1'b1 || test_enable === 1'b1)
            opened = 1'b1;

    // The values read here are those before the edge, since the enable registers of the gated group
    // update after it.
    always @(posedge clk) begin
        if ($isunknown(enable) || $isunknown(test_enable))
            known_edges = 0;
        else if (known_edges < ARM_EDGES)
            known_edges = known_edges + 1;
        edge_allowed = opened || enable === 1'b1 || test_enable === 1'b1;
        test_at_edge = (test_enable === 1'b1);
        opened = (enable === 1'b1 || test_enable === 1'b1);
        clock_rise_ns = $realtime;
    end

    // GATED CLOCK
    always @(posedge gated_clk) begin
        gated_rose = 1'b1;
        gated_rise_ns = $realtime;
        if (known_edges >= ARM_EDGES && clk !== 1'b1)
            fail("gated_clk rose while clk is low");
    end

    // The edge of the high phase is judged when it ends, because the gate's output and this checker
    // wake on the same rising edge in no fixed order.
    always @(negedge clk) begin
        if (known_edges >= ARM_EDGES) begin
            if (gated_rose && !edge_allowed)
                fail("a rising edge passed after enable and test_enable were low for a whole cycle");
            if (gated_rose && gated_rise_ns != clock_rise_ns)
                fail($sformatf("gated_clk rose at %0.3f ns, inside the high phase that began at %0.3f ns",
                               gated_rise_ns, clock_rise_ns));
            if (test_at_edge && !gated_rose)
                fail("test_enable was high, but the rising edge of clk did not pass");
        end
        gated_rose = 1'b0;
        #(SETTLE_NS);
        if (known_edges >= ARM_EDGES && gated_clk !== 1'b0)
            fail($sformatf("gated_clk is %b after clk fell", gated_clk));
    end

endmodule

bind wsc_clock_gate wsc_gate_checks u_gate_checks (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
);
