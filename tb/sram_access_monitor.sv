`timescale 1ns/1ps

package sram_access_pkg;

    bit update_read;                           // this cycle's bank read comes from the update unit

endpackage

// Marks the bank reads that the update unit issues, one cycle after its request, as the packet unit
// registers bank_read.
module sram_update_marker (
    input logic clk,
    input logic rst_n,
    input logic update_bank_read
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sram_access_pkg::update_read <= 1'b0;
        else
            sram_access_pkg::update_read <= update_bank_read;
    end

endmodule

// Counts the accesses of the two macros of one statistics bank by cause.
module sram_access_monitor (
    input logic       clk,
    input logic       rst_n,
    input logic       edge_valid,
    input logic [7:0] edge_addr,
    input logic       edge_hit_fetch,
    input logic       edge_hit_update,
    input logic       update_valid,
    input logic       write_deferred,
    input logic       host_read,
    input logic       host_select,
    input logic       host_clear,
    input logic [1:0] a_clk,                   // index 0 is u_lo, 1 is u_hi
    input logic [1:0] a_men,
    input logic [1:0] a_wen,
    input logic [1:0] a_ren,
    input logic [1:0] b_clk,
    input logic [1:0] b_men,
    input logic [1:0] b_wen,
    input logic [1:0] b_ren
);

    localparam string MACROS [2] = '{"u_lo", "u_hi"};

    // ENABLE LEVEL
    // The kit's enables are active high. +sram_enable_level=0 inverts the monitor's view of every
    // enable, so that the counter's own checks can be seen to reject a wrong reading of the pins.
    logic enable_level = 1'b1;
    int level;
    string bank_name;

    initial begin
        if ($value$plusargs("sram_enable_level=%d", level))
            enable_level = level[0];
        bank_name = $sformatf("%m");
    end

    function automatic logic active(input logic pin);
        return pin === enable_level;
    endfunction

    // BANK EVENTS
    longint cycles = 0;
    longint edges = 0;
    longint read_skips = 0;
    longint update_edges = 0;
    longint write_skips = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (rst_n === 1'b1 && edge_valid === 1'b1) begin
            edges <= edges + 1;
            $display("SRAM_EDGE %s %0d %0d", bank_name, cycles, edge_addr);
            if (edge_hit_fetch === 1'b1 || edge_hit_update === 1'b1)
                read_skips <= read_skips + 1;
        end
        if (rst_n === 1'b1 && update_valid === 1'b1) begin
            update_edges <= update_edges + 1;
            if (write_deferred === 1'b1)
                write_skips <= write_skips + 1;
        end
    end

    // MACRO ACCESSES
    // An access is a rising edge of the port's clock pin at which the kit's operation table gives a read
    // or a write. Its cause is taken from the bank's signals at the same edge, and its cycle is numbered
    // as the edges' are, from the first rising edge of the run.
    for (genvar m = 0; m < 2; m++) begin : g_macro

        longint a_edges = 0;
        longint b_edges = 0;
        longint edge_reads = 0;
        longint readout_reads = 0;
        longint update_reads = 0;
        longint other_reads = 0;
        longint port_b_writes = 0;
        longint b_idle = 0;                    // memory enable without read or write
        longint clear_writes = 0;
        longint edge_writes = 0;
        longint other_writes = 0;
        longint port_a_reads = 0;
        longint a_idle = 0;

        always @(posedge b_clk[m]) begin
            logic host;
            logic edge_read;
            string cause;
            b_edges <= b_edges + 1;
            host = host_read === 1'b1 && host_select === 1'b1;
            edge_read = edge_valid === 1'b1 && edge_hit_fetch === 1'b0 && edge_hit_update === 1'b0;
            if (active(b_men[m]) && active(b_wen[m])) begin
                port_b_writes <= port_b_writes + 1;
                cause = "port_b_write";
            end else if (active(b_men[m]) && active(b_ren[m])) begin
                if (host && !edge_read && sram_access_pkg::update_read) begin
                    update_reads <= update_reads + 1;
                    cause = "update_read";
                end else if (host && !edge_read) begin
                    readout_reads <= readout_reads + 1;
                    cause = "readout_read";
                end else if (edge_read && !host) begin
                    edge_reads <= edge_reads + 1;
                    cause = "edge_read";
                end else begin
                    other_reads <= other_reads + 1;
                    cause = "other_read";
                end
            end else if (active(b_men[m])) begin
                b_idle <= b_idle + 1;
                cause = "b_idle";
            end else begin
                cause = "";
            end
            if (cause != "")
                $display("SRAM_ACCESS %s %s %s %0d", bank_name, MACROS[m], cause, cycles);
        end

        always @(posedge a_clk[m]) begin
            logic edge_write;
            string cause;
            a_edges <= a_edges + 1;
            edge_write = update_valid === 1'b1 && write_deferred === 1'b0;
            if (active(a_men[m]) && active(a_wen[m])) begin
                if (host_clear === 1'b1 && !edge_write) begin
                    clear_writes <= clear_writes + 1;
                    cause = "clear_write";
                end else if (edge_write && host_clear === 1'b0) begin
                    edge_writes <= edge_writes + 1;
                    cause = "edge_write";
                end else begin
                    other_writes <= other_writes + 1;
                    cause = "other_write";
                end
            end else if (active(a_men[m]) && active(a_ren[m])) begin
                port_a_reads <= port_a_reads + 1;
                cause = "port_a_read";
            end else if (active(a_men[m])) begin
                a_idle <= a_idle + 1;
                cause = "a_idle";
            end else begin
                cause = "";
            end
            if (cause != "")
                $display("SRAM_ACCESS %s %s %s %0d", bank_name, MACROS[m], cause, cycles);
        end

        final begin
            $write("SRAM_MACRO %s %s b_edges %0d edge_reads %0d readout_reads %0d update_reads %0d",
                   bank_name, MACROS[m], b_edges, edge_reads, readout_reads, update_reads);
            $write(" other_reads %0d port_b_writes %0d b_idle %0d", other_reads, port_b_writes, b_idle);
            $write(" a_edges %0d clear_writes %0d edge_writes %0d other_writes %0d", a_edges, clear_writes,
                   edge_writes, other_writes);
            $display(" port_a_reads %0d a_idle %0d", port_a_reads, a_idle);
        end

    end

    // SUMMARY
    final
        $display("SRAM_BANK %s cycles %0d edges %0d read_skips %0d update_edges %0d write_skips %0d level %0d",
                 bank_name, cycles, edges, read_skips, update_edges, write_skips, enable_level);

endmodule

bind wsc_packet sram_update_marker u_sram_update_marker (
    .clk              (clk),
    .rst_n            (rst_n),
    .update_bank_read (update_bank_read)
);

bind wsc_stats_bank sram_access_monitor u_sram_access_monitor (
    .clk             (clk),
    .rst_n           (rst_n),
    .edge_valid      (edge_valid),
    .edge_addr       (edge_addr),
    .edge_hit_fetch  (edge_hit_fetch),
    .edge_hit_update (edge_hit_update),
    .update_valid    (update_valid),
    .write_deferred  (write_deferred),
    .host_read       (host_read),
    .host_select     (host_select),
    .host_clear      (host_clear),
    .a_clk           ({u_hi.u_macro.A_CLK, u_lo.u_macro.A_CLK}),
    .a_men           ({u_hi.u_macro.A_MEN, u_lo.u_macro.A_MEN}),
    .a_wen           ({u_hi.u_macro.A_WEN, u_lo.u_macro.A_WEN}),
    .a_ren           ({u_hi.u_macro.A_REN, u_lo.u_macro.A_REN}),
    .b_clk           ({u_hi.u_macro.B_CLK, u_lo.u_macro.B_CLK}),
    .b_men           ({u_hi.u_macro.B_MEN, u_lo.u_macro.B_MEN}),
    .b_wen           ({u_hi.u_macro.B_WEN, u_lo.u_macro.B_WEN}),
    .b_ren           ({u_hi.u_macro.B_REN, u_lo.u_macro.B_REN})
);
