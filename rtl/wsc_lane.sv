// Edge lane: edge shift metric of one edge and its square.
module wsc_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        in_valid,
    input  logic [7:0]  in_addr,
    input  logic [9:0]  in_bits,
    input  logic [47:0] in_samples,
    input  logic [7:0]  tap0,
    input  logic [7:0]  tap1,
    input  logic [7:0]  tap2,
    input  logic [9:0]  offset,
    input  logic [2:0]  shift,
    output logic        out_valid,
    output logic [7:0]  out_addr,
    output logic [11:0] out_x,
    output logic [21:0] out_x2,
    output logic        out_saturated,
    output logic        out_negative
);

    // CLOCK GATES
    // Both gates are also open during reset. Simulation models take an asynchronous reset only on its
    // falling edge, which a reset held low from power-on never has, so the registers behind a closed gate
    // would otherwise keep their start values.
    logic gated_clk;                     // pipeline stages, gated at the end of the module
    logic config_clk;

    // CONFIGURATION
    // Local copies keep the long configuration wires out of the pipeline stages. The configuration only
    // changes while the lanes are stopped and empty, so the copies are current long before the next edge
    // arrives. They are clocked only while a copy differs from its source, and once more after the taps
    // change, for the tap energy.
    logic signed [7:0]  c0;
    logic signed [7:0]  c1;
    logic signed [7:0]  c2;
    logic signed [9:0]  target_offset;
    logic [2:0]         metric_shift;
    logic signed [17:0] tap_energy;      // E = 2 c0^2 + 2 c1^2 + c2^2
    logic               tap_energy_stale;
    logic               taps_differ;
    logic               copies_differ;

    assign taps_differ = (c0 != tap0) | (c1 != tap1) | (c2 != tap2);
    assign copies_differ = taps_differ | (target_offset != offset) | (metric_shift != shift);

    wsc_clock_gate u_config_clock_gate (
        .clk         (clk),
        .enable      (copies_differ | tap_energy_stale | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            c0 <= '0;
            c1 <= '0;
            c2 <= '0;
            target_offset <= '0;
            metric_shift <= '0;
            tap_energy <= '0;
            tap_energy_stale <= 1'b0;
        end else begin
            c0 <= tap0;
            c1 <= tap1;
            c2 <= tap2;
            target_offset <= offset;
            metric_shift <= shift;
            tap_energy <= 18'sd2 * c0 * c0 + 18'sd2 * c1 * c1 + c2 * c2;
            tap_energy_stale <= taps_differ;
        end
    end

    // WINDOW REGISTERS
    logic        window_valid;
    logic [7:0]  window_addr;
    logic [9:0]  window_bits;      // b[p-5] in bit 0 to b[p+4] in bit 9
    logic [47:0] window_samples;   // y[p-1] in bits 7:0 to y[p+4] in bits 47:40

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
            window_addr <= '0;
            window_bits <= '0;
            window_samples <= '0;
        end else begin
            window_valid <= in_valid;
            window_addr <= in_addr;
            window_bits <= in_bits;
            window_samples <= in_samples;
        end
    end

    // Tap weight of a symmetric pair of decisions: 0, c or 2c
    function automatic logic signed [9:0] pair_weight(input logic signed [7:0] tap, input logic first, input logic second);
        logic signed [9:0] weight;
        if (first & second) begin
            weight = 10'(tap) <<< 1;
        end else if (first | second) begin
            weight = 10'(tap);
        end else begin
            weight = '0;
        end
        return weight;
    endfunction

    // TARGET WEIGHTS
    // Sample n of the window is y[p-1+n]. Its target is offset + c0 (b[n] + b[n+4]) + c1 (b[n+1] + b[n+3])
    // + c2 b[n+2] in window bit numbering, and each weight below is one of these products.
    logic signed [9:0] outer_weight [6];
    logic signed [9:0] inner_weight [6];
    logic signed [9:0] center_weight [6];
    logic signed [7:0] sample [6];

    always_comb begin
        for (int n = 0; n < 6; n++) begin
            outer_weight[n] = pair_weight(c0, window_bits[n], window_bits[n+4]);
            inner_weight[n] = pair_weight(c1, window_bits[n+1], window_bits[n+3]);
            center_weight[n] = window_bits[n+2] ? 10'(c2) : 10'sd0;
            sample[n] = window_samples[8*n +: 8];
        end
    end

    // Errors y - t of the detected sequence, summed in pairs (early outer, early inner, late outer, late
    // inner) and alone for the two centers. Each is one sum, so that no intermediate carry chain is built.
    localparam int PairFirst [4] = '{0, 1, 1, 2};
    localparam int PairSecond [4] = '{4, 3, 5, 4};
    localparam int Center [2] = '{2, 3};

    logic signed [12:0] pair_error [4];
    logic signed [11:0] center_error [2];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            pair_error[k] = 13'(sample[PairFirst[k]]) + 13'(sample[PairSecond[k]])
                          - (13'(target_offset) <<< 1)
                          - 13'(outer_weight[PairFirst[k]]) - 13'(inner_weight[PairFirst[k]])
                          - 13'(center_weight[PairFirst[k]])
                          - 13'(outer_weight[PairSecond[k]]) - 13'(inner_weight[PairSecond[k]])
                          - 13'(center_weight[PairSecond[k]]);
        end
        for (int k = 0; k < 2; k++) begin
            center_error[k] = 12'(sample[Center[k]]) - 12'(target_offset) - 12'(outer_weight[Center[k]])
                            - 12'(inner_weight[Center[k]]) - 12'(center_weight[Center[k]]);
        end
    end

    // ERROR PAIRS
    // Inverting b[p-1] moves the targets of y[p-1] to y[p+3] by c0, c1, c2, c1, c0, and inverting b[p]
    // moves those of y[p] to y[p+4] alike, so each hypothesis needs the errors folded under its taps.
    logic               pair_valid;
    logic [7:0]         pair_addr;
    logic               pair_before;     // b[p-1]
    logic               pair_at;         // b[p]
    logic signed [12:0] early_outer;
    logic signed [12:0] early_inner;
    logic signed [11:0] early_center;
    logic signed [12:0] late_outer;
    logic signed [12:0] late_inner;
    logic signed [11:0] late_center;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_addr <= '0;
            pair_before <= 1'b0;
            pair_at <= 1'b0;
            early_outer <= '0;
            early_inner <= '0;
            early_center <= '0;
            late_outer <= '0;
            late_inner <= '0;
            late_center <= '0;
        end else begin
            pair_valid <= window_valid;
            pair_addr <= window_addr;
            pair_before <= window_bits[4];
            pair_at <= window_bits[5];
            early_outer <= pair_error[0];
            early_inner <= pair_error[1];
            early_center <= center_error[0];
            late_outer <= pair_error[2];
            late_inner <= pair_error[3];
            late_center <= center_error[1];
        end
    end

    // PRODUCTS
    logic               product_valid;
    logic [7:0]         product_addr;
    logic               product_before;
    logic               product_at;
    logic signed [19:0] early_outer_product;
    logic signed [19:0] early_inner_product;
    logic signed [18:0] early_center_product;
    logic signed [19:0] late_outer_product;
    logic signed [19:0] late_inner_product;
    logic signed [18:0] late_center_product;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_addr <= '0;
            product_before <= 1'b0;
            product_at <= 1'b0;
            early_outer_product <= '0;
            early_inner_product <= '0;
            early_center_product <= '0;
            late_outer_product <= '0;
            late_inner_product <= '0;
            late_center_product <= '0;
        end else begin
            product_valid <= pair_valid;
            product_addr <= pair_addr;
            product_before <= pair_before;
            product_at <= pair_at;
            early_outer_product <= c0 * early_outer;
            early_inner_product <= c1 * early_inner;
            early_center_product <= c2 * early_center;
            late_outer_product <= c0 * late_outer;
            late_inner_product <= c1 * late_inner;
            late_center_product <= c2 * late_center;
        end
    end

    // PATH METRIC DIFFERENCES
    // With G the sum of the products, s = 1 - 2 b for the inverted decision, De = Pe - P0 = E - 2 s G
    // exactly, and likewise Dl. De is negative when 2 s G exceeds E, and x = De - Dl needs no E.
    logic signed [20:0] early_correlation;
    logic signed [20:0] late_correlation;
    logic signed [20:0] early_cross;     // s G for b[p-1] inverted
    logic signed [20:0] late_cross;      // s G for b[p] inverted
    logic               early_negative;
    logic               late_negative;

    assign early_correlation = 21'(early_outer_product) + 21'(early_inner_product) + 21'(early_center_product);
    assign late_correlation = 21'(late_outer_product) + 21'(late_inner_product) + 21'(late_center_product);
    assign early_cross = product_before ? -early_correlation : early_correlation;
    assign late_cross = product_at ? -late_correlation : late_correlation;
    assign early_negative = (22'(early_cross) <<< 1) > 22'(tap_energy);
    assign late_negative = (22'(late_cross) <<< 1) > 22'(tap_energy);

    // The edge shift metric is always even, so only its half is kept.
    logic               half_valid;
    logic [7:0]         half_addr;
    logic signed [21:0] half_metric;
    logic               half_negative;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_valid <= 1'b0;
            half_addr <= '0;
            half_metric <= '0;
            half_negative <= 1'b0;
        end else begin
            half_valid <= product_valid;
            half_addr <= product_addr;
            half_metric <= 22'(late_cross) - 22'(early_cross);
            half_negative <= early_negative | late_negative;
        end
    end

    // SHIFT AND SATURATION
    logic signed [22:0] shifted_metric;
    logic               above_range;
    logic               below_range;
    logic signed [11:0] limited_metric;

    assign shifted_metric = $signed({half_metric, 1'b0}) >>> metric_shift;
    assign above_range = shifted_metric > 23'sd2047;
    assign below_range = shifted_metric < -23'sd2047;

    always_comb begin
        if (above_range) begin
            limited_metric = 12'sd2047;
        end else if (below_range) begin
            limited_metric = -12'sd2047;
        end else begin
            limited_metric = shifted_metric[11:0];
        end
    end

    logic               metric_valid;
    logic [7:0]         metric_addr;
    logic signed [11:0] metric_x;
    logic               metric_saturated;
    logic               metric_negative;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
            metric_addr <= '0;
            metric_x <= '0;
            metric_saturated <= 1'b0;
            metric_negative <= 1'b0;
        end else begin
            metric_valid <= half_valid;
            metric_addr <= half_addr;
            metric_x <= limited_metric;
            metric_saturated <= above_range | below_range;
            metric_negative <= half_negative;
        end
    end

    // SQUARE AND OUTPUT REGISTERS
    logic [21:0] metric_square;

    assign metric_square = 22'(metric_x * metric_x);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_addr <= '0;
            out_x <= '0;
            out_x2 <= '0;
            out_saturated <= 1'b0;
            out_negative <= 1'b0;
        end else begin
            out_valid <= metric_valid;
            out_addr <= metric_addr;
            out_x <= metric_x;
            out_x2 <= metric_square;
            out_saturated <= metric_saturated;
            out_negative <= metric_negative;
        end
    end

    // PIPELINE CLOCK GATE
    // The stages are clocked while an edge enters or is in any of them, so that every valid clears
    // behind the last edge.
    logic pipeline_busy;

    assign pipeline_busy = in_valid | window_valid | pair_valid | product_valid | half_valid | metric_valid | out_valid;

    wsc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (pipeline_busy | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

endmodule
