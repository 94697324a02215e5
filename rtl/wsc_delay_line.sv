// Delays the samples by the detector latency so that they line up with the decisions.
module wsc_delay_line (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic [6:0]  latency,
    input  logic        in_valid,
    input  logic [71:0] in_word,
    output logic        out_valid,
    output logic [71:0] out_word,
    output logic        word_taken,
    output logic        word_discarded
);

    // LATENCY COPY
    // The register that drives the latency sits far from here, so it is copied first. The latency
    // must hold its new value in the cycle of the restart, so the copy is current from the next
    // cycle, before the first word that the fill uses can arrive.
    logic [3:0] word_delay;
    logic [2:0] sample_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_delay <= '0;
            sample_delay <= '0;
        end else begin
            word_delay <= latency[6:3];
            sample_delay <= latency[2:0];
        end
    end

    // FILL AFTER A RESTART
    // The fill count is the index of the next word since the restart, held at 16. A word taken in
    // the cycle of the restart is word 0 of the new fill, so it never needs the new latency.
    logic [4:0] fill_count;
    logic       filled;
    logic       aligned_pending;

    assign filled = fill_count > {1'b0, word_delay};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= '0;
        end else if (restart) begin
            fill_count <= {4'd0, in_valid};
        end else if (in_valid && !fill_count[4]) begin
            fill_count <= fill_count + 5'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_pending <= 1'b0;
            word_taken <= 1'b0;
            word_discarded <= 1'b0;
        end else begin
            aligned_pending <= in_valid & ~restart & filled;
            word_taken <= in_valid;
            word_discarded <= in_valid & (restart | ~filled);
        end
    end

    // SAMPLE SHIFT
    // Each word is joined with the tail of the word before it as it enters, so the history holds
    // sample-aligned words and only the word delay remains. Sample k of the joined word i is sample
    // k - S of word i when k >= S, else sample 8 + k - S of word i - 1.
    logic [7:0][7:0]  previous_samples;     // plain storage, like the history
    logic [15:0][7:0] input_pair;
    logic [7:0][7:0]  joined_samples;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            previous_samples <= in_word[63:0];
        end
    end

    always_comb begin
        input_pair = {in_word[63:0], previous_samples};
        for (int k = 0; k < 8; k++) begin
            joined_samples[k] = input_pair[5'(k) + 5'd8 - {2'd0, sample_delay}];
        end
    end

    // SAMPLE HISTORY
    // Entry 0 is the newest word. The history is plain storage: the fill count keeps any entry that
    // was not written since the restart from reaching the output.
    logic [15:0][63:0] history;
    logic [7:0]        newest_bits;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            history <= {history[14:0], joined_samples};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_bits <= '0;
        end else if (in_valid) begin
            newest_bits <= in_word[71:64];
        end
    end

    // WORD SELECT
    // A word taken just before a restart is dropped here, so that the classifier, which restarts in
    // the same cycle, never takes it for a word of the new fill.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_word <= '0;
        end else begin
            out_valid <= aligned_pending & ~restart;
            out_word <= {newest_bits, history[word_delay]};
        end
    end

endmodule
