// Table read port for the write pulse generator and the write-clock side of the table swap.
module wsc_table_port (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            both_rst_n,
    input  logic            test_enable,
    input  logic            swap_req_async,
    output logic            swap_ack,
    input  logic            wpg_addr_valid,
    input  logic [7:0]      wpg_addr,
    output logic            wpg_entry_valid,
    output logic [31:0]     wpg_entry,
    output logic [1:0]      table_enable,
    output logic [7:0]      table_addr,
    input  logic [1:0][31:0] table_rdata
);

    // ADDRESS REGISTERS
    logic       addr_valid;
    logic [7:0] addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_valid <= 1'b0;
            addr       <= '0;
        end else begin
            addr_valid <= wpg_addr_valid;
            addr       <= wpg_addr;
        end
    end

    // WRITE GAP
    // Only samples taken out of reset count, so the first swap after a reset of this side waits for
    // four low samples of its own.
    logic       sampled;
    logic [1:0] quiet_count;                  // low samples before the one in addr_valid, up to 3
    logic       in_gap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sampled     <= 1'b0;
            quiet_count <= '0;
        end else begin
            sampled <= 1'b1;
            if (sampled) begin
                if (addr_valid) begin
                    quiet_count <= '0;
                end else if (quiet_count != 2'd3) begin
                    quiet_count <= quiet_count + 1'b1;
                end
            end
        end
    end

    assign in_gap = sampled && !addr_valid && (quiet_count == 2'd3);

    // GAP DECISION
    // The table select and the record of a taken swap are kept through a reset of this side, so they
    // must not load on in_gap, which that reset changes at once. They load on swap_gap instead, which
    // equals in_gap on every edge but changes only on wr_clk edges: gap_ready is the gap less its
    // latest sample, taken one edge ahead from the counter, and last_valid is that latest sample,
    // taken from the port. Neither is cleared by this side's reset. gap_ready is the one register that
    // samples the counter, which the reset clears at once: a reset that falls in the cycle before an
    // edge can leave it either way, or metastable for up to a cycle, and both registers then take the
    // one value that it settled to. While the reset is held the counter reads no gap, so gap_ready
    // falls on the first edge, and a swap can be taken on that edge only if the gap had been reached
    // and the request arrived on the last edge before the reset fell.
    logic gap_ready;
    logic last_valid;
    logic swap_gap;

    always_ff @(posedge clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            gap_ready  <= 1'b0;
            last_valid <= 1'b0;
        end else begin
            gap_ready  <= sampled && !addr_valid && quiet_count[1];
            last_valid <= wpg_addr_valid;
        end
    end

    assign swap_gap = gap_ready && !last_valid;

    // SWAP HANDSHAKE
    // The acknowledgement is the table select. It and the record of a taken swap see only the reset
    // of both domains together, so an active table stays in service through a reset of this side.
    logic request;
    logic table_select;
    logic swap_taken;
    logic swap_take;

    wsc_sync u_req_sync (
        .clk      (clk),
        .rst_n    (both_rst_n),
        .async_in (swap_req_async),
        .sync_out (request)
    );

    assign swap_take = swap_gap && (request != table_select);

    always_ff @(posedge clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            table_select <= 1'b0;
            swap_taken   <= 1'b0;
        end else if (swap_take) begin
            table_select <= request;
            swap_taken   <= 1'b1;
        end
    end

    assign swap_ack = table_select;

    // TABLE READ
    logic read_valid;
    logic read_table;

    always_comb begin
        table_enable               = '0;
        table_enable[table_select] = addr_valid & swap_taken;
    end

    assign table_addr = addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_table <= 1'b0;
        end else begin
            read_valid <= addr_valid & swap_taken;
            read_table <= table_select;
        end
    end

    // ENTRY REGISTERS
    // The entry loads an answer or returns to 0 in the cycle after one, so its clock runs only while
    // an answer is read or shown, and in reset. Its data path is unchanged.
    logic entry_clock_enable;
    logic entry_clk;

    assign entry_clock_enable = read_valid | wpg_entry_valid | ~rst_n;

    wsc_clock_gate u_entry_clock_gate (
        .clk         (clk),
        .enable      (entry_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wpg_entry_valid <= 1'b0;
        end else begin
            wpg_entry_valid <= read_valid;
        end
    end

    always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            wpg_entry <= '0;
        end else if (read_valid) begin
            wpg_entry <= table_rdata[read_table];
        end else begin
            wpg_entry <= '0;
        end
    end

endmodule
