`timescale 1ns/1ps

module wsc_reset_checks (
    input logic         core_clk,
    input logic         core_rst_n,
    input logic         rd_rst_n,
    input logic         front_rst_n,        // reset of the front end's core side
    input logic [3:0]   edge_valid,
    input logic [31:0]  edge_addr,
    input logic [39:0]  edge_bits,
    input logic [191:0] edge_samples,
    input logic [3:0]   short_run_edges,
    input logic         word_taken,
    input logic         word_discarded
);

    // CORE_CLK EDGES
    // The check is armed once core_rst_n has first been asserted, so that the values that a simulator
    // gives the registers at time 0 are not taken for changes. A core reset clears the front end and
    // everything that samples it at once, so changes while core_rst_n is low are allowed.
    localparam int PHASE_BINS = 8;

    bit armed = 1'b0;
    bit failed = 1'b0;
    realtime edge_ns = -1.0;
    realtime period_ns = 0.0;
    bit [PHASE_BINS-1:0] phases_seen = '0;
    int phases_wanted = 0;

    initial void'($value$plusargs("fall_phases=%d", phases_wanted));

    always @(negedge core_rst_n) armed = 1'b1;

    always @(posedge core_clk) begin
        if (edge_ns >= 0.0)
            period_ns = $realtime - edge_ns;
        edge_ns = $realtime;
    end

    task automatic judge(input string name);
        if (!armed || failed || core_rst_n !== 1'b1)
            return;
        if ($realtime != edge_ns) begin
            failed = 1'b1;
            $display("ERROR reset check: u_%s changed at %0.3f ns, between core_clk edges (last edge at %0.3f ns)",
                     name, $realtime, edge_ns);
            $display("BENCH FAIL: reset check");
            $error("reset check failed");
            $finish;
        end
    endtask

    // REGISTERS THAT THE DISPATCH AND THE COUNTERS SAMPLE
    always @(edge_valid) judge("classifier.edge_valid");
    always @(edge_addr) judge("classifier.edge_addr");
    always @(edge_bits) judge("classifier.edge_bits");
    always @(edge_samples) judge("classifier.edge_samples");
    always @(short_run_edges) judge("classifier.short_run_edges");
    always @(word_taken) judge("delay.word_taken");
    always @(word_discarded) judge("delay.word_discarded");

    // ENTRY AND EXIT ON THE SECOND OR THIRD EDGE
    // While core_rst_n is released, the core side must enter the read-channel reset on the second or third
    // core_clk edge after rd_rst_n falls and leave it on the second or third after it rises. An edge count
    // of -1 means that no change of rd_rst_n is waiting. A pulse that ends before its fourth edge is not judged,
    // since the interface asks for four core_clk cycles.
    int edges_after_fall = -1;
    int edges_after_rise = -1;

    task automatic fail_timing(input string text);
        if (failed)
            return;
        failed = 1'b1;
        $display("ERROR reset check: the front end's core side %s at %0.3f ns", text, $realtime);
        $display("BENCH FAIL: reset check");
        $error("reset check failed");
        $finish;
    endtask

    always @(negedge rd_rst_n) begin
        edges_after_rise = -1;
        edges_after_fall = (armed && core_rst_n === 1'b1) ? 0 : -1;
    end

    always @(posedge rd_rst_n) begin
        edges_after_fall = -1;
        edges_after_rise = (armed && core_rst_n === 1'b1) ? 0 : -1;
    end

    always @(negedge core_rst_n) begin
        edges_after_fall = -1;
        edges_after_rise = -1;
    end

    always @(posedge core_clk) begin
        if (edges_after_fall >= 0)
            edges_after_fall++;
        if (edges_after_rise >= 0)
            edges_after_rise++;
        if (edges_after_fall == 4 && front_rst_n !== 1'b0)
            fail_timing("had not entered the read-channel reset by the fourth core_clk edge after rd_rst_n fell");
        if (edges_after_rise == 4 && front_rst_n !== 1'b1)
            fail_timing("had not left the read-channel reset by the fourth core_clk edge after rd_rst_n rose");
    end

    always @(negedge front_rst_n) begin
        if (armed && core_rst_n === 1'b1 && edges_after_fall != 2 && edges_after_fall != 3)
            fail_timing($sformatf("entered the read-channel reset %0d core_clk edges after rd_rst_n fell", edges_after_fall));
    end

    always @(posedge front_rst_n) begin
        if (edges_after_rise >= 0 && edges_after_rise != 2 && edges_after_rise != 3)
            fail_timing($sformatf("left the read-channel reset %0d core_clk edges after rd_rst_n rose", edges_after_rise));
    end

    // PHASE OF EACH FALL OF RD_RST_N
    // A fall is placed in one of eight equal parts of the core_clk cycle that it lands in, and printed as it
    // comes, since the bench's last line must be its verdict. Falls while core_clk is stopped, or before it
    // has run two cycles, are not placed. With +fall_phases=N the run fails at its end when fewer than N
    // parts were hit.
    always @(negedge rd_rst_n) begin
        if (armed && core_rst_n === 1'b1 && period_ns > 0.0 && $realtime - edge_ns < period_ns) begin
            phases_seen[int'($floor(($realtime - edge_ns) / period_ns * PHASE_BINS))] = 1'b1;
            $display("RESET CHECK rd_rst_n fell at %0.3f ns, %0.3f ns after a core_clk edge, parts of the cycle seen %b",
                     $realtime, $realtime - edge_ns, phases_seen);
        end
    end

    final begin
        if (!failed && $countones(phases_seen) < phases_wanted) begin
            $display("ERROR reset check: rd_rst_n fell in %0d parts of the core_clk cycle, fewer than the %0d asked for",
                     $countones(phases_seen), phases_wanted);
            $display("BENCH FAIL: reset check");
            $error("reset check failed");
        end
    end

endmodule
