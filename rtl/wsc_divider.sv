// Unsigned radix-2 SRT divider of 24 by 12 bits with a carry-save remainder.
module wsc_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        start,
    input  logic [23:0] dividend,
    input  logic [11:0] divisor,          // nonzero
    output logic        done,             // one cycle, quotient valid from then on
    output logic [23:0] quotient
);

    // The divisor is shifted left until its top bit is set and the dividend follows it, which leaves
    // the quotient unchanged. Each step then picks a digit of -1, 0 or 1 from the top five bits of
    // the remainder, so the loop holds no carry chain longer than five bits. The remainder stays
    // within plus or minus the divisor and fits 15 bits.
    typedef enum logic [2:0] {
        IDLE,
        NORMALIZE,
        ITERATE,
        SIGN,
        FINISH
    } state_t;

    state_t      state;
    logic [23:0] dividend_q;
    logic [11:0] divisor_q;
    logic [11:0] norm_divisor;
    logic [23:0] dividend_bits;            // bits still to enter the remainder, top first
    logic [14:0] rem_sum;
    logic [14:0] rem_carry;
    logic [23:0] quot_pos;
    logic [23:0] quot_neg;
    logic [4:0]  steps_left;
    logic        remainder_negative;

    // CLOCK GATE
    // Open from start to the cycle that clears done, and in reset so that the registers take their
    // reset on a clock edge. The steps keep their own conditions.
    logic clock_enable;
    logic gated_clk;

    assign clock_enable = start | (state != IDLE) | done | ~rst_n;

    wsc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // NORMALIZATION
    logic [11:0] shift8_divisor;
    logic [11:0] shift4_divisor;
    logic [11:0] shift2_divisor;
    logic [11:0] shift1_divisor;
    logic [34:0] shift8_dividend;
    logic [34:0] shift4_dividend;
    logic [34:0] shift2_dividend;
    logic [34:0] shift1_dividend;

    always_comb begin
        shift8_divisor  = divisor_q;
        shift8_dividend = {11'b0, dividend_q};
        if (divisor_q[11:4] == '0) begin
            shift8_divisor  = {divisor_q[3:0], 8'b0};
            shift8_dividend = {3'b0, dividend_q, 8'b0};
        end

        shift4_divisor  = shift8_divisor;
        shift4_dividend = shift8_dividend;
        if (shift8_divisor[11:8] == '0) begin
            shift4_divisor  = {shift8_divisor[7:0], 4'b0};
            shift4_dividend = {shift8_dividend[30:0], 4'b0};
        end

        shift2_divisor  = shift4_divisor;
        shift2_dividend = shift4_dividend;
        if (shift4_divisor[11:10] == '0) begin
            shift2_divisor  = {shift4_divisor[9:0], 2'b0};
            shift2_dividend = {shift4_dividend[32:0], 2'b0};
        end

        shift1_divisor  = shift2_divisor;
        shift1_dividend = shift2_dividend;
        if (!shift2_divisor[11]) begin
            shift1_divisor  = {shift2_divisor[10:0], 1'b0};
            shift1_dividend = {shift2_dividend[33:0], 1'b0};
        end
    end

    // DIGIT SELECTION
    // The remainder for each of the three digits is formed while the digit is chosen, so the loop
    // is the five-bit estimate, the digit decode and a select. Subtracting the divisor adds its
    // complement, and the missing one enters at the free low bit of the carry vector.
    logic [14:0] trial_sum;
    logic [14:0] trial_carry;
    logic [14:0] divisor_wide;
    logic [4:0]  estimate;
    logic        digit_pos;
    logic        digit_neg;
    logic [14:0] sub_sum;
    logic [14:0] sub_carry;
    logic [14:0] add_sum;
    logic [14:0] add_carry;
    logic [14:0] keep_sum;
    logic [14:0] keep_carry;
    logic [14:0] step_sum;
    logic [14:0] step_carry;

    assign trial_sum    = {rem_sum[13:0], dividend_bits[23]};
    assign trial_carry  = {rem_carry[13:0], 1'b0};
    assign divisor_wide = {3'b0, norm_divisor};
    assign estimate     = trial_sum[14:10] + trial_carry[14:10];
    assign digit_pos    = ~estimate[4];
    assign digit_neg    = estimate[4] && (estimate != 5'b11111);

    assign sub_sum    = trial_sum ^ trial_carry ^ ~divisor_wide;
    assign sub_carry  = {(trial_sum[13:0] & trial_carry[13:0])
                       | (trial_sum[13:0] & ~divisor_wide[13:0])
                       | (trial_carry[13:0] & ~divisor_wide[13:0]), 1'b1};
    assign add_sum    = trial_sum ^ trial_carry ^ divisor_wide;
    assign add_carry  = {(trial_sum[13:0] & trial_carry[13:0])
                       | (trial_sum[13:0] & divisor_wide[13:0])
                       | (trial_carry[13:0] & divisor_wide[13:0]), 1'b0};
    assign keep_sum   = trial_sum ^ trial_carry;
    assign keep_carry = {trial_sum[13:0] & trial_carry[13:0], 1'b0};

    always_comb begin
        if (digit_pos) begin
            step_sum   = sub_sum;
            step_carry = sub_carry;
        end else if (digit_neg) begin
            step_sum   = add_sum;
            step_carry = add_carry;
        end else begin
            step_sum   = keep_sum;
            step_carry = keep_carry;
        end
    end

    // FINAL REMAINDER
    // Only its sign is used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [14:0] remainder;
    /* verilator lint_on UNUSEDSIGNAL */

    assign remainder = rem_sum + rem_carry;

    // STEPS
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= IDLE;
            dividend_q         <= '0;
            divisor_q          <= '0;
            norm_divisor       <= '0;
            dividend_bits      <= '0;
            rem_sum            <= '0;
            rem_carry          <= '0;
            quot_pos           <= '0;
            quot_neg           <= '0;
            steps_left         <= '0;
            remainder_negative <= 1'b0;
            quotient           <= '0;
            done               <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= NORMALIZE;
                        dividend_q <= dividend;
                        divisor_q  <= divisor;
                    end
                end
                NORMALIZE: begin
                    state         <= ITERATE;
                    norm_divisor  <= shift1_divisor;
                    rem_sum       <= {4'b0, shift1_dividend[34:24]};
                    rem_carry     <= '0;
                    dividend_bits <= shift1_dividend[23:0];
                    quot_pos      <= '0;
                    quot_neg      <= '0;
                    steps_left    <= 5'd24;
                end
                ITERATE: begin
                    rem_sum       <= step_sum;
                    rem_carry     <= step_carry;
                    dividend_bits <= {dividend_bits[22:0], 1'b0};
                    quot_pos      <= {quot_pos[22:0], digit_pos};
                    quot_neg      <= {quot_neg[22:0], digit_neg};
                    steps_left    <= steps_left - 1'b1;
                    if (steps_left == 5'd1) begin
                        state <= SIGN;
                    end
                end
                SIGN: begin
                    state              <= FINISH;
                    remainder_negative <= remainder[14];
                end
                default: begin
                    state    <= IDLE;
                    quotient <= quot_pos + ~quot_neg + {23'b0, ~remainder_negative};
                    done     <= 1'b1;
                end
            endcase
        end
    end

endmodule
