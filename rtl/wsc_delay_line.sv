// Delays the samples by the detector latency so that they line up with the decisions.
module wsc_delay_line (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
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
    logic             input_clk;
    logic [7:0][7:0]  previous_samples;     // plain storage, like the history
    logic [15:0][7:0] input_pair;
    logic [7:0][7:0]  joined_samples;

    wsc_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        previous_samples <= in_word[63:0];
    end

    always_comb begin
        input_pair = {in_word[63:0], previous_samples};
        for (int k = 0; k < 8; k++) begin
            joined_samples[k] = input_pair[5'(k) + 5'd8 - {2'd0, sample_delay}];
        end
    end

    // SAMPLE HISTORY
    // A ring of 16 words, in which each entry has its own clock gate and is clocked only when it takes
    // a word. The history is plain storage: the fill count keeps any entry that was not written since
    // the restart from reaching the output.
    /* verilator lint_off MULTIDRIVEN */
    logic [15:0][63:0] history;             // each entry is written on its own gated clock
    /* verilator lint_on MULTIDRIVEN */
    logic [15:0]       history_clk;
    logic [3:0]        write_index;         // entry that the next word takes
    logic [7:0]        newest_bits;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
        end else if (in_valid) begin
            write_index <= write_index + 4'd1;
        end
    end

    for (genvar i = 0; i < 16; i++) begin : g_history
        wsc_clock_gate u_word_gate (
            .clk         (clk),
            .enable      (in_valid & (write_index == 4'(i))),
            .test_enable (test_enable),
            .gated_clk   (history_clk[i])
        );

        always_ff @(posedge history_clk[i]) begin
            history[i] <= joined_samples;
        end
    end

    always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_bits <= '0;
        end else begin
            newest_bits <= in_word[71:64];
        end
    end

    // WORD SELECT
    // The newest word sits at write_index - 1, so the word of delay W sits at write_index - 1 - W,
    // which is write_index + ~W in four bits.
    logic [3:0] read_index;

    assign read_index = write_index + ~word_delay;

    // A word taken just before a restart is dropped here, so that the classifier, which restarts in
    // the same cycle, never takes it for a word of the new fill.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= aligned_pending & ~restart;
        end
    end

    // The output word is read only while out_valid is high, so it is clocked only in the cycles that
    // can raise out_valid.
    logic output_clk;

    wsc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (aligned_pending),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_word <= '0;
        end else begin
            out_word <= {newest_bits, history[read_index]};
        end
    end

endmodule
