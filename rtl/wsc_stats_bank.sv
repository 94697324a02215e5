// Statistics bank of one lane, updated by a read-modify-write of two SRAMs.
module wsc_stats_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        edge_valid,
    input  logic [7:0]  edge_addr,
    input  logic [11:0] edge_x,
    input  logic [21:0] edge_x2,
    input  logic        host_read,
    input  logic        host_select,        // this bank's macros take the host read
    input  logic        host_clear,
    input  logic [7:0]  host_addr,
    output logic [63:0] host_rdata,
    output logic        host_rdata_valid
);

    // READ PORT
    logic        read_enable;
    logic [7:0]  read_addr;
    logic [31:0] lo_rdata;
    logic [31:0] hi_rdata;

    assign read_addr = host_read ? host_addr : edge_addr;

    // FETCH STAGE
    // The macro reads the entry while the edge waits here.
    logic        fetch_valid;
    logic [7:0]  fetch_addr;
    logic [11:0] fetch_x;
    logic [21:0] fetch_x2;
    logic        fetch_hit_previous;    // previous edge had the same entry
    logic        fetch_hit_older;       // edge before it had the same entry
    logic        host_fetch;
    logic        edge_hit_fetch;
    logic        edge_hit_update;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_addr <= '0;
            fetch_x <= '0;
            fetch_x2 <= '0;
            fetch_hit_previous <= 1'b0;
            fetch_hit_older <= 1'b0;
            host_fetch <= 1'b0;
        end else begin
            fetch_valid <= edge_valid;
            fetch_addr <= edge_addr;
            fetch_x <= edge_x;
            fetch_x2 <= edge_x2;
            fetch_hit_previous <= edge_hit_fetch;
            fetch_hit_older <= edge_hit_update;
            host_fetch <= host_read;
        end
    end

    // READ DATA
    // Captured on every cycle without an enable, so that nothing but the flop sits behind the macro output.
    logic [31:0] stored_lo;
    logic [31:0] stored_hi;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_lo <= '0;
            stored_hi <= '0;
        end else begin
            stored_lo <= lo_rdata;
            stored_hi <= hi_rdata;
        end
    end

    assign host_rdata = {stored_hi, stored_lo};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rdata_valid <= 1'b0;
        end else begin
            host_rdata_valid <= host_fetch;
        end
    end

    // UPDATE STAGE
    logic        update_valid;
    logic [7:0]  update_addr;
    logic [11:0] update_x;
    logic [21:0] update_x2;
    logic        update_hit_previous;   // previous edge had the same entry
    logic        update_hit_older;      // edge before it had the same entry

    // Results of the two edges before the one in the update stage
    logic [31:0] previous_lo;
    logic [31:0] previous_hi;
    logic        previous_full;
    logic [31:0] older_lo;
    logic [31:0] older_hi;
    logic        older_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_addr <= '0;
            update_x <= '0;
            update_x2 <= '0;
            update_hit_previous <= 1'b0;
            update_hit_older <= 1'b0;
        end else begin
            update_valid <= fetch_valid;
            update_addr <= fetch_addr;
            update_x <= fetch_x;
            update_x2 <= fetch_x2;
            update_hit_previous <= fetch_hit_previous;
            update_hit_older <= fetch_hit_older;
        end
    end

    // ENTRY COMPARES
    // The incoming edge is compared with the two edges ahead of it, so that the update loop only sees
    // registered results. An edge whose entry is in the fetch or update stage is not read, because the
    // forwarding mux will replace its read data.
    assign edge_hit_fetch = fetch_valid & (fetch_addr == edge_addr);
    assign edge_hit_update = update_valid & (update_addr == edge_addr);
    assign read_enable = (edge_valid & ~edge_hit_fetch & ~edge_hit_update) | (host_read & host_select);

    // OLD VALUE
    // Forwarding covers the write of the previous edge, which lands after the read, and that of the edge
    // before it, which lands on the same clock edge as the read and is not seen by the macro.
    logic [31:0] old_lo;
    logic [31:0] old_hi;
    logic        old_full;

    always_comb begin
        if (update_hit_previous) begin
            old_lo = previous_lo;
            old_hi = previous_hi;
            old_full = previous_full;
        end else if (update_hit_older) begin
            old_lo = older_lo;
            old_hi = older_hi;
            old_full = older_full;
        end else begin
            old_lo = stored_lo;
            old_hi = stored_hi;
            old_full = &stored_lo[31:22];
        end
    end

    // HALVING AT A FULL COUNT
    logic [9:0]  base_count;
    logic [21:0] base_sum;
    logic [31:0] base_squares;

    assign base_count = old_full ? {1'b0, old_lo[31:23]} : old_lo[31:22];
    assign base_sum = old_full ? {old_lo[21], old_lo[21:1]} : old_lo[21:0];
    assign base_squares = old_full ? {1'b0, old_hi[31:1]} : old_hi;

    // NEW VALUE
    logic [9:0]  new_count;
    logic [21:0] new_sum;
    logic [31:0] new_squares;
    logic        new_full;

    assign new_count = base_count + 10'd1;
    assign new_sum = base_sum + {{10{update_x[11]}}, update_x};
    assign new_squares = base_squares + {10'd0, update_x2};
    assign new_full = &new_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_lo <= '0;
            previous_hi <= '0;
            previous_full <= 1'b0;
            older_lo <= '0;
            older_hi <= '0;
            older_full <= 1'b0;
        end else begin
            previous_lo <= {new_count, new_sum};
            previous_hi <= new_squares;
            previous_full <= new_full;
            older_lo <= previous_lo;
            older_hi <= previous_hi;
            older_full <= previous_full;
        end
    end

    // WRITE PORT
    // An edge does not write when the edge one stage behind it has the same entry, because that edge
    // writes the entry on the next cycle from the forwarded result. The last edge of a run always writes.
    logic        write_deferred;
    logic        write_enable;
    logic [7:0]  write_addr;
    logic [31:0] lo_wdata;
    logic [31:0] hi_wdata;

    assign write_deferred = fetch_valid & fetch_hit_previous;
    assign write_enable = (update_valid & ~write_deferred) | host_clear;
    assign write_addr = host_clear ? host_addr : update_addr;
    assign lo_wdata = host_clear ? '0 : {new_count, new_sum};
    assign hi_wdata = host_clear ? '0 : new_squares;

    // MACROS
    wsc_sram_2p u_lo (
        .a_clk    (clk),
        .a_enable (write_enable),
        .a_write  (1'b1),
        .a_addr   (write_addr),
        .a_wdata  (lo_wdata),
        .a_rdata  (),
        .b_clk    (clk),
        .b_enable (read_enable),
        .b_addr   (read_addr),
        .b_rdata  (lo_rdata)
    );

    wsc_sram_2p u_hi (
        .a_clk    (clk),
        .a_enable (write_enable),
        .a_write  (1'b1),
        .a_addr   (write_addr),
        .a_wdata  (hi_wdata),
        .a_rdata  (),
        .b_clk    (clk),
        .b_enable (read_enable),
        .b_addr   (read_addr),
        .b_rdata  (hi_rdata)
    );

endmodule
