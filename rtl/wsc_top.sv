// Winnipeg-WSC write-strategy calibration block.
`ifndef WSC_LANES
`define WSC_LANES 4
`endif

module wsc_top #(
    parameter int LANES = `WSC_LANES
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rc_valid,
    input  logic [63:0] rc_sample,
    input  logic [7:0]  rc_bit,
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wpg_addr_valid,
    input  logic [7:0]  wpg_addr,
    output logic        wpg_entry_valid,
    output logic [31:0] wpg_entry,
    input  logic        pkt_in_valid,
    output logic        pkt_in_ready,
    input  logic [31:0] pkt_in_data,
    input  logic        pkt_in_last,
    output logic        pkt_out_valid,
    input  logic        pkt_out_ready,
    output logic [31:0] pkt_out_data,
    output logic        pkt_out_last,
    output logic        pwr_step_valid,
    output logic [9:0]  pwr_step,
    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,              // unused until the chains are stitched
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

    // CLOCK ROOTS
    logic clk_core;
    logic clk_rd;
    logic clk_wr;

    wsc_clock_mux u_core_clock_mux (
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk       (clk_core)
    );

    wsc_clock_mux u_rd_clock_mux (
        .func_clk  (rd_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk       (clk_rd)
    );

    wsc_clock_mux u_wr_clock_mux (
        .func_clk  (wr_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk       (clk_wr)
    );

    // RESETS
    // The front end restarts on either the core or the read-channel reset. The table handshake
    // restarts only while the core and write-clock resets are both asserted. The core side of the
    // front end takes the read-channel reset as data on core_clk (review V7) and applies it as a
    // synchronous restart, so that the dispatch and the counters, on the core reset alone, see it
    // only through timed paths (review W1). Only the core reset clears it asynchronously.
    logic front_arst_n;
    logic both_arst_n;
    logic core_rst_sync_n;
    logic front_rd_rst_n;
    logic front_rd_core_rst_n;
    logic front_core_rst_n;
    logic wr_rst_sync_n;
    logic both_core_rst_n;
    logic both_wr_rst_n;

    assign front_arst_n = core_rst_n & rd_rst_n;
    assign both_arst_n  = core_rst_n | wr_rst_n;

    wsc_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_sync_n)
    );

    wsc_reset_sync u_front_rd_reset_sync (
        .clk       (clk_rd),
        .arst_n    (front_arst_n),
        .test_mode (test_mode),
        .rst_n     (front_rd_rst_n)
    );

    wsc_reset_sync u_front_rd_core_reset_sync (
        .clk       (clk_rd),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (front_rd_core_rst_n)
    );

    wsc_reset_data_sync u_front_core_reset_sync (
        .clk       (clk_core),
        .arst_n    (core_rst_n),
        .data_n    (rd_rst_n),
        .test_mode (test_mode),
        .rst_n     (front_core_rst_n)
    );

    wsc_reset_sync u_wr_reset_sync (
        .clk       (clk_wr),
        .arst_n    (wr_rst_n),
        .test_mode (test_mode),
        .rst_n     (wr_rst_sync_n)
    );

    wsc_reset_sync u_both_core_reset_sync (
        .clk       (clk_core),
        .arst_n    (both_arst_n),
        .test_mode (test_mode),
        .rst_n     (both_core_rst_n)
    );

    wsc_reset_sync u_both_wr_reset_sync (
        .clk       (clk_wr),
        .arst_n    (both_arst_n),
        .test_mode (test_mode),
        .rst_n     (both_wr_rst_n)
    );

    // CONTROL AND CONFIGURATION
    logic        measuring;
    // The lanes gate their own clocks from the edges they carry, so the drain window is not needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic        draining;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        latency_restart;
    logic        front_restart;
    logic [6:0]  latency;
    logic [7:0]  tap0;
    logic [7:0]  tap1;
    logic [7:0]  tap2;
    logic [9:0]  offset;
    logic [2:0]  shift;
    logic [2:0]  setting;

    // FRONT END
    logic        fifo_valid;
    logic [71:0] fifo_word;
    logic        aligned_valid;
    logic [71:0] aligned_word;
    logic        word_taken;
    logic        word_discarded;

    // The read-channel reset holds the delay line and the classifier in their restart, the state that a
    // LATENCY write also gives them for one cycle.
    assign front_restart = latency_restart | ~front_core_rst_n;

    wsc_sample_fifo u_fifo (
        .wr_clk        (clk_rd),
        .wr_core_rst_n (front_rd_core_rst_n),
        .wr_rst_n      (front_rd_rst_n),
        .wr_valid      (rc_valid),
        .wr_word       ({rc_bit, rc_sample}),
        .rd_clk        (clk_core),
        .rd_core_rst_n (core_rst_sync_n),
        .rd_rst_n      (front_core_rst_n),
        .test_enable   (scan_en),
        .rd_valid      (fifo_valid),
        .rd_word       (fifo_word)
    );

    wsc_delay_line u_delay (
        .clk            (clk_core),
        .rst_n          (core_rst_sync_n),
        .test_enable    (scan_en),
        .restart        (front_restart),
        .latency        (latency),
        .in_valid       (fifo_valid),
        .in_word        (fifo_word),
        .out_valid      (aligned_valid),
        .out_word       (aligned_word),
        .word_taken     (word_taken),
        .word_discarded (word_discarded)
    );

    logic [3:0]       edge_valid;
    logic [3:0][7:0]  edge_addr;
    logic [3:0][9:0]  edge_bits;
    logic [3:0][47:0] edge_samples;
    logic [3:0]       short_run_edges;

    wsc_classifier u_classifier (
        .clk             (clk_core),
        .rst_n           (core_rst_sync_n),
        .test_enable     (scan_en),
        .restart         (front_restart),
        .measuring       (measuring),
        .setting         (setting),
        .in_valid        (aligned_valid),
        .in_word         (aligned_word),
        .edge_valid      (edge_valid),
        .edge_addr       (edge_addr),
        .edge_bits       (edge_bits),
        .edge_samples    (edge_samples),
        .short_run_edges (short_run_edges)
    );

    logic [LANES-1:0]        lane_valid;
    logic [LANES-1:0][7:0]   lane_addr;
    logic [LANES-1:0][9:0]   lane_bits;
    logic [LANES-1:0][47:0]  lane_samples;
    logic [2:0]              queue_skips;
    // Draining runs for a fixed time that covers a full queue, so the empty flag is not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    logic                    queue_empty;
    /* verilator lint_on UNUSEDSIGNAL */

    wsc_dispatch #(
        .LANES (LANES)
    ) u_dispatch (
        .clk          (clk_core),
        .rst_n        (core_rst_sync_n),
        .test_enable  (scan_en),
        .edge_valid   (edge_valid),
        .edge_addr    (edge_addr),
        .edge_bits    (edge_bits),
        .edge_samples (edge_samples),
        .lane_valid   (lane_valid),
        .lane_addr    (lane_addr),
        .lane_bits    (lane_bits),
        .lane_samples (lane_samples),
        .queue_skips  (queue_skips),
        .queue_empty  (queue_empty)
    );

    // EDGE LANES AND STATISTICS BANKS
    logic                   bank_read;
    logic                   bank_clear;
    logic [7:0]             bank_addr;
    logic [LANES-1:0][63:0] bank_rdata;
    // The banks answer host reads together, so the valid of bank 0 stands for all.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0]       bank_rdata_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [LANES-1:0]       result_valid;
    logic [LANES-1:0]       result_saturated;
    logic [LANES-1:0]       result_negative;
    logic [LANES-1:0]       bank_select;        // banks whose macros take the host read

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        logic [7:0]  result_addr;
        logic [11:0] result_x;
        logic [21:0] result_x2;

        wsc_lane u_lane (
            .clk           (clk_core),
            .rst_n         (core_rst_sync_n),
            .test_enable   (scan_en),
            .in_valid      (lane_valid[k]),
            .in_addr       (lane_addr[k]),
            .in_bits       (lane_bits[k]),
            .in_samples    (lane_samples[k]),
            .tap0          (tap0),
            .tap1          (tap1),
            .tap2          (tap2),
            .offset        (offset),
            .shift         (shift),
            .out_valid     (result_valid[k]),
            .out_addr      (result_addr),
            .out_x         (result_x),
            .out_x2        (result_x2),
            .out_saturated (result_saturated[k]),
            .out_negative  (result_negative[k])
        );

        wsc_stats_bank u_bank (
            .clk              (clk_core),
            .rst_n            (core_rst_sync_n),
            .edge_valid       (result_valid[k]),
            .edge_addr        (result_addr),
            .edge_x           (result_x),
            .edge_x2          (result_x2),
            .host_read        (bank_read),
            .host_select      (bank_select[k]),
            .host_clear       (bank_clear),
            .host_addr        (bank_addr),
            .host_rdata       (bank_rdata[k]),
            .host_rdata_valid (bank_rdata_valid[k])
        );
    end

    // EDGE TIMING TABLES
    logic [1:0]       update_table_enable;
    logic [1:0]       update_table_write;
    logic [7:0]       update_table_addr;
    logic [31:0]      update_table_wdata;
    logic [1:0][31:0] update_table_rdata;
    logic [1:0]       port_table_enable;
    logic [7:0]       port_table_addr;
    logic [1:0][31:0] port_table_rdata;

    for (genvar t = 0; t < 2; t++) begin : g_table
        wsc_sram_2p u_table (
            .a_clk    (clk_core),
            .a_enable (update_table_enable[t]),
            .a_write  (update_table_write[t]),
            .a_addr   (update_table_addr),
            .a_wdata  (update_table_wdata),
            .a_rdata  (update_table_rdata[t]),
            .b_clk    (clk_wr),
            .b_enable (port_table_enable[t]),
            .b_addr   (port_table_addr),
            .b_rdata  (port_table_rdata[t])
        );
    end

    // UPDATE UNIT
    logic        update_start;
    logic        swap_request;
    logic [3:0]  gain_shift;
    logic [7:0]  step_limit;
    logic [9:0]  min_count;
    logic [3:0]  power_shift;
    logic [8:0]  power_limit;
    logic        level_write;
    logic [15:0] level_wdata;
    logic [15:0] power_level;
    logic        update_running;
    logic        power_limited;
    logic        swap_pending;
    logic        active_table;
    logic        table_loaded;
    logic        shadow_incomplete;
    logic        update_bank_read;
    logic [7:0]  update_bank_addr;
    logic        host_table_read;
    logic        host_table_write;
    logic        host_table_rewrite;
    logic        host_table_first;
    logic        host_table_end;
    logic [7:0]  host_table_addr;
    logic [31:0] host_table_wdata;
    logic [31:0] host_table_rdata;
    logic        host_table_rdata_valid;
    logic        swap_req;
    logic        swap_ack;

    wsc_update #(
        .LANES (LANES)
    ) u_update (
        .clk              (clk_core),
        .rst_n            (core_rst_sync_n),
        .both_rst_n       (both_core_rst_n),
        .test_enable      (scan_en),
        .start            (update_start),
        .swap_request     (swap_request),
        .gain_shift       (gain_shift),
        .step_limit       (step_limit),
        .min_count        (min_count),
        .power_shift      (power_shift),
        .power_limit      (power_limit),
        .level_write      (level_write),
        .level_wdata      (level_wdata),
        .power_level      (power_level),
        .power_limited    (power_limited),
        .running          (update_running),
        .swap_pending     (swap_pending),
        .active_table     (active_table),
        .table_loaded     (table_loaded),
        .shadow_incomplete (shadow_incomplete),
        .bank_read        (update_bank_read),
        .bank_addr        (update_bank_addr),
        .bank_rdata       (bank_rdata),
        .bank_rdata_valid (bank_rdata_valid[0]),
        .table_enable     (update_table_enable),
        .table_write      (update_table_write),
        .table_addr       (update_table_addr),
        .table_wdata      (update_table_wdata),
        .table_rdata      (update_table_rdata),
        .host_read        (host_table_read),
        .host_write       (host_table_write),
        .host_rewrite     (host_table_rewrite),
        .host_first       (host_table_first),
        .host_end         (host_table_end),
        .host_addr        (host_table_addr),
        .host_wdata       (host_table_wdata),
        .host_rdata       (host_table_rdata),
        .host_rdata_valid (host_table_rdata_valid),
        .swap_req         (swap_req),
        .swap_ack_async   (swap_ack),
        .pwr_step_valid   (pwr_step_valid),
        .pwr_step         (pwr_step)
    );

    // TABLE PORT
    wsc_table_port u_table_port (
        .clk             (clk_wr),
        .rst_n           (wr_rst_sync_n),
        .both_rst_n      (both_wr_rst_n),
        .test_enable     (scan_en),
        .swap_req_async  (swap_req),
        .swap_ack        (swap_ack),
        .wpg_addr_valid  (wpg_addr_valid),
        .wpg_addr        (wpg_addr),
        .wpg_entry_valid (wpg_entry_valid),
        .wpg_entry       (wpg_entry),
        .table_enable    (port_table_enable),
        .table_addr      (port_table_addr),
        .table_rdata     (port_table_rdata)
    );

    // PACKET INTERFACE
    wsc_packet #(
        .LANES (LANES)
    ) u_packet (
        .clk               (clk_core),
        .rst_n             (core_rst_sync_n),
        .both_rst_n        (both_core_rst_n),
        .test_enable       (scan_en),
        .pkt_in_valid      (pkt_in_valid),
        .pkt_in_ready      (pkt_in_ready),
        .pkt_in_data       (pkt_in_data),
        .pkt_in_last       (pkt_in_last),
        .pkt_out_valid     (pkt_out_valid),
        .pkt_out_ready     (pkt_out_ready),
        .pkt_out_data      (pkt_out_data),
        .pkt_out_last      (pkt_out_last),
        .measuring         (measuring),
        .draining          (draining),
        .latency_restart   (latency_restart),
        .latency           (latency),
        .tap0              (tap0),
        .tap1              (tap1),
        .tap2              (tap2),
        .offset            (offset),
        .shift             (shift),
        .setting           (setting),
        .update_start      (update_start),
        .swap_request      (swap_request),
        .gain_shift        (gain_shift),
        .step_limit        (step_limit),
        .min_count         (min_count),
        .power_shift       (power_shift),
        .power_limit       (power_limit),
        .level_write       (level_write),
        .level_wdata       (level_wdata),
        .power_level       (power_level),
        .power_limited     (power_limited),
        .update_running    (update_running),
        .swap_pending      (swap_pending),
        .active_table      (active_table),
        .table_loaded      (table_loaded),
        .shadow_incomplete (shadow_incomplete),
        .table_read        (host_table_read),
        .table_write       (host_table_write),
        .table_rewrite     (host_table_rewrite),
        .table_write_first (host_table_first),
        .table_write_end   (host_table_end),
        .table_addr        (host_table_addr),
        .table_wdata       (host_table_wdata),
        .table_rdata       (host_table_rdata),
        .table_rdata_valid (host_table_rdata_valid),
        .update_bank_read  (update_bank_read),
        .update_bank_addr  (update_bank_addr),
        .bank_read         (bank_read),
        .bank_select       (bank_select),
        .bank_clear        (bank_clear),
        .bank_addr         (bank_addr),
        .bank_rdata        (bank_rdata),
        .bank_rdata_valid  (bank_rdata_valid[0]),
        .word_taken        (word_taken),
        .word_discarded    (word_discarded),
        .short_run_edges   (short_run_edges),
        .queue_skips       (queue_skips),
        .lane_taken        (lane_valid),
        .lane_result_valid (result_valid),
        .lane_saturated    (result_saturated),
        .lane_negative     (result_negative)
    );

    // SCAN
    assign scan_out = '0;

endmodule
