// Saturating 32-bit event counter.
module wsc_event_counter #(
    parameter int STEP_WIDTH = 1              // at most 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,
    input  logic                  clear,
    input  logic [STEP_WIDTH-1:0] increment,
    output logic [31:0]           count,
    output logic [31:0]           count_next  // the count after this cycle
);

    // The count is kept as four bytes. The low byte adds the increment, and a higher byte takes the
    // carry out of the low byte when every byte between them is all ones. Those flags and each byte
    // plus one are ready from the registers, so no carry runs across more than one byte in a cycle.
    logic [3:0][7:0] segment;
    logic [3:1]      full;                    // byte k is all ones
    logic [8:0]      low_sum;
    logic [3:1]      carry;
    logic            overflow;
    logic [3:0][7:0] segment_next;
    logic [3:1]      full_next;

    assign low_sum  = {1'b0, segment[0]} + 9'(increment);
    assign carry[1] = low_sum[8];
    assign carry[2] = carry[1] & full[1];
    assign carry[3] = carry[2] & full[2];
    assign overflow = carry[3] & full[3];

    always_comb begin
        segment_next[0] = low_sum[7:0];
        for (int k = 1; k < 4; k++) begin
            if (carry[k]) begin
                segment_next[k] = segment[k] + 8'd1;
                full_next[k]    = (segment[k] == 8'hFE);
            end else begin
                segment_next[k] = segment[k];
                full_next[k]    = full[k];
            end
        end
        if (overflow) begin
            segment_next = '1;
            full_next    = '1;
        end
    end

    // CLOCK GATE
    // Without an increment or a clear the next count equals the count, so the clock runs only for
    // those and in reset, and the data path is unchanged.
    logic clock_enable;
    logic gated_clk;

    assign clock_enable = clear | (increment != '0) | ~rst_n;

    wsc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment <= '0;
            full    <= '0;
        end else if (clear) begin
            segment <= '0;
            full    <= '0;
        end else begin
            segment <= segment_next;
            full    <= full_next;
        end
    end

    assign count      = segment;
    assign count_next = clear ? '0 : segment_next;

endmodule
