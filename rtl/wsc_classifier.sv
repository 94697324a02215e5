// Finds, classifies and releases the edges of the aligned decision stream.
module wsc_classifier (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             restart,
    input  logic             measuring,
    input  logic [2:0]       setting,
    input  logic             in_valid,
    input  logic [71:0]      in_word,
    output logic [3:0]       edge_valid,
    output logic [3:0][7:0]  edge_addr,
    output logic [3:0][9:0]  edge_bits,
    output logic [3:0][47:0] edge_samples,
    output logic [3:0]       short_run_edges    // number skipped for a short run, 0 to 8
);

    // Bin of a run from the transitions at distance 2 to 4 on one side of an edge. A run of one bit
    // is caught as short before its bin is used.
    function automatic logic [1:0] run_bin(input logic [4:2] near);
        if (near[2]) begin
            return 2'd0;
        end else if (near[3]) begin
            return 2'd1;
        end else if (near[4]) begin
            return 2'd2;
        end
        return 2'd3;
    endfunction

    // WORD HISTORY
    logic [71:0] current_word;      // aligned word m
    logic [4:0]  tail_bits;         // decisions 3 to 7 of word m - 1
    logic [7:0]  tail_sample;       // sample 7 of word m - 1
    logic        current_present;
    logic        current_first;     // word m is aligned word 0
    logic        edge_seen;         // an edge before word m since the restart

    logic             take_word;
    logic [16:0]      window_bits;
    logic [12:0][7:0] window_samples;

    assign take_word = in_valid & ~restart;

    // Bit i is b[8m - 5 + i] and sample i is y[8m - 1 + i], so the window of the edge at bit k of
    // word m starts at index k in both.
    assign window_bits = {in_word[67:64], current_word[71:64], tail_bits};
    assign window_samples = {in_word[31:0], current_word[63:0], tail_sample};

    // EDGES OF WORD M
    // Every run of five bits or more falls into the last bin, so both runs of an edge are read from
    // the window bits. The only state carried from word to word is edge_seen, which keeps the loop
    // through the word registers to a single gate.
    logic [16:1]     transition;
    logic [7:0]      edge_here;
    logic [7:0]      edge_counted;      // every edge but the first after the restart
    logic [7:0]      edge_short;
    logic [7:0][4:0] edge_class;
    logic            release_word;
    logic [7:0]      edge_dispatched;
    logic [7:0]      edge_skipped;

    assign release_word = take_word & current_present & ~current_first & measuring;

    always_comb begin
        for (int i = 1; i <= 16; i++) begin
            transition[i] = window_bits[i] ^ window_bits[i - 1];
        end
    end

    // Bit 0 of aligned word 0 has no decision before it, so it holds no edge.
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            edge_here[k] = transition[k + 5];
        end
        if (current_first) begin
            edge_here[0] = 1'b0;
        end
    end

    always_comb begin
        logic       earlier;
        logic [1:0] before_bin;
        logic [1:0] after_bin;
        earlier = edge_seen;
        for (int k = 0; k < 8; k++) begin
            edge_counted[k] = edge_here[k] & earlier;
            earlier = earlier | edge_here[k];
            edge_short[k] = transition[k + 4] | transition[k + 6];         // a run of one bit
            edge_dispatched[k] = release_word & edge_counted[k] & ~edge_short[k];
            edge_skipped[k] = release_word & edge_counted[k] & edge_short[k];
            before_bin = run_bin({transition[k + 1], transition[k + 2], transition[k + 3]});
            after_bin = run_bin({transition[k + 9], transition[k + 8], transition[k + 7]});
            // side, mark bin, space bin
            if (window_bits[k + 5]) begin
                edge_class[k] = {1'b0, after_bin, before_bin};
            end else begin
                edge_class[k] = {1'b1, before_bin, after_bin};
            end
        end
    end

    // WORD UPDATE
    // The word registers are clocked only when a word is taken.
    logic word_clk;

    wsc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (take_word),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_word <= '0;
            tail_bits <= '0;
            tail_sample <= '0;
        end else begin
            current_word <= in_word;
            tail_bits <= current_word[71:67];
            tail_sample <= current_word[63:56];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_present <= 1'b0;
            current_first <= 1'b0;
            edge_seen <= 1'b0;
        end else if (restart) begin
            current_present <= 1'b0;
            current_first <= 1'b0;
            edge_seen <= 1'b0;
        end else if (in_valid) begin
            current_present <= 1'b1;
            current_first <= ~current_present;
            edge_seen <= edge_seen | (current_present & (|edge_here));
        end
    end

    // RELEASE REGISTERS
    // The held window and classes are read only for an edge of the released word, so they are clocked
    // only when a word is released.
    logic             release_clk;
    logic [7:0]       dispatched;
    logic [7:0]       skipped;
    logic [7:0][4:0]  held_class;
    logic [2:0]       held_setting;
    logic [16:0]      held_bits;
    logic [12:0][7:0] held_samples;

    wsc_clock_gate u_release_gate (
        .clk         (clk),
        .enable      (release_word),
        .test_enable (test_enable),
        .gated_clk   (release_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dispatched <= '0;
            skipped <= '0;
        end else begin
            dispatched <= edge_dispatched;
            skipped <= edge_skipped;
        end
    end

    always_ff @(posedge release_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_class <= '0;
            held_setting <= '0;
            held_bits <= '0;
            held_samples <= '0;
        end else begin
            held_class <= edge_class;
            held_setting <= setting;
            held_bits <= window_bits;
            held_samples <= window_samples;
        end
    end

    // SHORT RUNS
    logic [3:0] short_count;

    always_comb begin
        short_count = '0;
        for (int k = 0; k < 8; k++) begin
            short_count = short_count + {3'd0, skipped[k]};
        end
    end

    // SLOT SELECT
    // Dispatched edges lie at least two bits apart, so slot s takes its edge from bit 2s or later.
    // Each prefix count is summed on its own to keep the select out of a carry chain.
    logic [7:0][2:0] lower_count;
    logic [3:0][7:0] slot_pick;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            lower_count[k] = '0;
            for (int i = 0; i < k; i++) begin
                lower_count[k] = lower_count[k] + {2'd0, dispatched[i]};
            end
        end
    end

    always_comb begin
        slot_pick = '0;
        for (int s = 0; s < 4; s++) begin
            for (int k = 2 * s; k < 8; k++) begin
                slot_pick[s][k] = dispatched[k] & (lower_count[k] == 3'(s));
            end
        end
    end

    logic [3:0]       slot_valid;
    logic [3:0][7:0]  slot_addr;
    logic [3:0][9:0]  slot_bits;
    logic [3:0][47:0] slot_samples;

    always_comb begin
        slot_valid = '0;
        slot_addr = '0;
        slot_bits = '0;
        slot_samples = '0;
        for (int s = 0; s < 4; s++) begin
            for (int k = 2 * s; k < 8; k++) begin
                if (slot_pick[s][k]) begin
                    slot_valid[s] = 1'b1;
                    slot_addr[s] = slot_addr[s] | {held_setting, held_class[k]};
                    slot_bits[s] = slot_bits[s] | held_bits[k +: 10];
                    slot_samples[s] = slot_samples[s] | held_samples[k +: 6];
                end
            end
        end
    end

    // OUTPUT REGISTERS
    // An edge slot is read only while its valid bit is high, and any valid slot needs a dispatched
    // edge, so the slot registers are clocked only when an edge was dispatched.
    logic slot_clk;

    wsc_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (|dispatched),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_valid <= '0;
            short_run_edges <= '0;
        end else begin
            edge_valid <= slot_valid;
            short_run_edges <= short_count;
        end
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_addr <= '0;
            edge_bits <= '0;
            edge_samples <= '0;
        end else begin
            edge_addr <= slot_addr;
            edge_bits <= slot_bits;
            edge_samples <= slot_samples;
        end
    end

endmodule
