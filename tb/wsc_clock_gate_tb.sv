`timescale 1ns/1ps

module wsc_clock_gate_tb;

    localparam real PERIOD_NS = 10.0;
    localparam int CYCLES = 4000;
    localparam int MINIMUM_CASES = 100;            // of each kind, or the run proves nothing

    logic clk = 1'b0;
    logic enable = 1'b0;
    logic test_enable = 1'b0;
    logic gated_clk;
    int unsigned random_state = 32'h1;

    wsc_clock_gate dut (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // STIMULUS
    // Each cycle draws enable and test_enable and a point to change them: just after the rising edge,
    // as a register would, in the middle of the high phase, or in the middle of the low phase. Changes
    // inside the high phase must not reach the gated clock until the next edge.
    int test_edges = 0;
    int closed_cycles = 0;
    int open_edges = 0;
    logic open_in_cycle = 1'b0;

    initial begin
        int unsigned seed;
        if ($value$plusargs("seed=%d", seed))
            random_state = (seed == 0) ? 32'h1 : seed;
        #(PERIOD_NS / 2.0);
        repeat (CYCLES) begin
            int unsigned draw;
            real offset_ns;
            clk = 1'b1;
            if (test_enable)
                test_edges++;
            else if (!open_in_cycle)
                closed_cycles++;
            else if (enable)
                open_edges++;
            open_in_cycle = enable || test_enable;
            draw = next_random();
            case (draw % 3)
                0: offset_ns = 0.5;
                1: offset_ns = PERIOD_NS / 4.0;
                default: offset_ns = PERIOD_NS * 0.75;
            endcase
            if (offset_ns < PERIOD_NS / 2.0) begin
                #(offset_ns);
                enable = ((draw >> 4) % 3) == 0;
                test_enable = ((draw >> 8) % 5) == 0;
                open_in_cycle = open_in_cycle || enable || test_enable;
                #(PERIOD_NS / 2.0 - offset_ns);
                clk = 1'b0;
                #(PERIOD_NS / 2.0);
            end else begin
                #(PERIOD_NS / 2.0);
                clk = 1'b0;
                #(offset_ns - PERIOD_NS / 2.0);
                enable = ((draw >> 4) % 3) == 0;
                test_enable = ((draw >> 8) % 5) == 0;
                open_in_cycle = open_in_cycle || enable || test_enable;
                #(PERIOD_NS - offset_ns);
            end
        end

        $display("edges with test_enable high %0d, cycles closed throughout %0d, edges with enable high %0d",
                 test_edges, closed_cycles, open_edges);
        if (test_edges < MINIMUM_CASES || closed_cycles < MINIMUM_CASES || open_edges < MINIMUM_CASES) begin
            $display("BENCH FAIL: too few cases of one kind");
            $error("too few cases");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
