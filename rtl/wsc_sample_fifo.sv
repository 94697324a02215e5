// Eight-word asynchronous FIFO that carries the read-channel words into the core clock domain.
//
// Resets (review V7). Each side has two: the core reset of its own clock (wr_core_rst_n,
// rd_core_rst_n), which clears both pointers at once, and the read-channel reset (wr_rst_n,
// rd_rst_n), which both sides take as data. The read-channel reset never moves a pointer: the
// write side takes no word while it is low, and the read side, which sees it on core clock edges
// two or three edges later, hands no word on and takes the synchronized write pointer as its own,
// so that the FIFO is empty when it leaves the reset and no word that was never written, or was
// already read, is handed on.
module wsc_sample_fifo (
    input  logic        wr_clk,
    input  logic        wr_core_rst_n,
    input  logic        wr_rst_n,
    input  logic        wr_valid,
    input  logic [71:0] wr_word,
    input  logic        rd_clk,
    input  logic        rd_core_rst_n,
    input  logic        rd_rst_n,
    input  logic        test_enable,
    output logic        rd_valid,
    output logic [71:0] rd_word
);

    /* verilator lint_off MULTIDRIVEN */
    logic [7:0][71:0] mem;                  // each word is written on its own gated clock
    /* verilator lint_on MULTIDRIVEN */
    logic [3:0]       wr_gray;
    logic [3:0]       rd_gray;
    logic [3:0]       wr_gray_sync;
    logic [3:0]       rd_gray_sync;

    // WRITE SIDE
    logic        input_valid;
    logic [71:0] input_word;
    logic [3:0]  wr_binary;
    logic [3:0]  wr_binary_next;
    logic        full;
    logic        write;

    // The port is sampled into a register first, so the write decode does not start from the pins.
    // The read-channel reset enters as data: a word is taken only while it is inactive, and the
    // pointer and the word's clock gate both follow this one register, so a reset that falls near
    // a clock edge never advances the pointer without writing the word.
    always_ff @(posedge wr_clk or negedge wr_core_rst_n) begin
        if (!wr_core_rst_n) begin
            input_valid <= 1'b0;
            input_word <= '0;
        end else begin
            input_valid <= wr_valid & wr_rst_n;
            input_word <= wr_word;
        end
    end

    assign full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
    assign write = input_valid & ~full;
    assign wr_binary_next = wr_binary + 4'd1;

    always_ff @(posedge wr_clk or negedge wr_core_rst_n) begin
        if (!wr_core_rst_n) begin
            wr_binary <= '0;
            wr_gray <= '0;
        end else if (write) begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // Plain storage: a word is read only after the write pointer that covers it has crossed. Each
    // word is clocked only in the cycle in which it is written.
    logic [7:0] word_clk;

    for (genvar i = 0; i < 8; i++) begin : g_word
        wsc_clock_gate u_word_gate (
            .clk         (wr_clk),
            .enable      (write & (wr_binary[2:0] == 3'(i))),
            .test_enable (test_enable),
            .gated_clk   (word_clk[i])
        );

        always_ff @(posedge word_clk[i]) begin
            mem[i] <= input_word;
        end
    end

    wsc_sync #(
        .WIDTH (4)
    ) u_rd_gray_sync (
        .clk      (wr_clk),
        .rst_n    (wr_core_rst_n),
        .async_in (rd_gray),
        .sync_out (rd_gray_sync)
    );

    // READ SIDE
    logic [3:0] rd_binary;
    logic [3:0] rd_binary_next;
    logic       empty;

    wsc_sync #(
        .WIDTH (4)
    ) u_wr_gray_sync (
        .clk      (rd_clk),
        .rst_n    (rd_core_rst_n),
        .async_in (wr_gray),
        .sync_out (wr_gray_sync)
    );

    logic [3:0] wr_binary_sync;

    assign empty = rd_gray == wr_gray_sync;
    assign rd_binary_next = rd_binary + 4'd1;

    always_comb begin
        wr_binary_sync[3] = wr_gray_sync[3];
        for (int i = 2; i >= 0; i--) begin
            wr_binary_sync[i] = wr_binary_sync[i + 1] ^ wr_gray_sync[i];
        end
    end

    // In the read-channel reset the read side takes every word written so far as read.
    always_ff @(posedge rd_clk or negedge rd_core_rst_n) begin
        if (!rd_core_rst_n) begin
            rd_binary <= '0;
            rd_gray <= '0;
        end else if (!rd_rst_n) begin
            rd_binary <= wr_binary_sync;
            rd_gray <= wr_gray_sync;
        end else if (!empty) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // A word read in the cycle before the read-channel reset arrives is dropped with the others.
    logic read_valid;

    always_ff @(posedge rd_clk or negedge rd_core_rst_n) begin
        if (!rd_core_rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= ~empty & rd_rst_n;
        end
    end

    assign rd_valid = read_valid & rd_rst_n;

    // The word register is clocked only when a word is read. Its gate enable comes from the
    // synchronized write pointer, which qualifies the crossing.
    logic read_clk;

    wsc_clock_gate u_read_gate (
        .clk         (rd_clk),
        .enable      (~empty),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rd_core_rst_n) begin
        if (!rd_core_rst_n) begin
            rd_word <= '0;
        end else begin
            rd_word <= mem[rd_binary[2:0]];
        end
    end

endmodule
