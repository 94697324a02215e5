// Command packets, registers, counters and measurement control.
module wsc_packet #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   both_rst_n,
    input  logic                   test_enable,

    // command and response streams
    input  logic                   pkt_in_valid,
    output logic                   pkt_in_ready,
    input  logic [31:0]            pkt_in_data,
    input  logic                   pkt_in_last,
    output logic                   pkt_out_valid,
    input  logic                   pkt_out_ready,
    output logic [31:0]            pkt_out_data,
    output logic                   pkt_out_last,

    // measurement control and configuration
    output logic                   measuring,
    output logic                   draining,
    output logic                   latency_restart,
    output logic [6:0]             latency,
    output logic [7:0]             tap0,
    output logic [7:0]             tap1,
    output logic [7:0]             tap2,
    output logic [9:0]             offset,
    output logic [2:0]             shift,
    output logic [2:0]             setting,

    // update unit
    output logic                   update_start,
    output logic                   swap_request,
    output logic [3:0]             gain_shift,
    output logic [7:0]             step_limit,
    output logic [9:0]             min_count,
    output logic [3:0]             power_shift,
    output logic [8:0]             power_limit,
    output logic                   level_write,
    output logic [15:0]            level_wdata,
    input  logic [15:0]            power_level,
    input  logic                   power_limited,
    input  logic                   update_running,
    input  logic                   swap_pending,
    input  logic                   active_table,
    input  logic                   table_loaded,
    input  logic                   shadow_incomplete,

    // shadow table through the update unit
    output logic                   table_read,
    output logic                   table_write,
    output logic                   table_rewrite,   // marks the write of the 256th entry of a complete TABLE_WRITE
    output logic                   table_write_first,   // marks the write of a TABLE_WRITE's first entry
    output logic                   table_write_end,     // a TABLE_WRITE that wrote entries took its last word
    output logic [7:0]             table_addr,
    output logic [31:0]            table_wdata,
    input  logic [31:0]            table_rdata,
    input  logic                   table_rdata_valid,

    // host ports of the statistics banks, shared with the update unit
    input  logic                   update_bank_read,
    input  logic [7:0]             update_bank_addr,
    output logic                   bank_read,
    output logic [LANES-1:0]       bank_select,     // banks whose macros take the read
    output logic                   bank_clear,
    output logic [7:0]             bank_addr,
    input  logic [LANES-1:0][63:0] bank_rdata,
    input  logic                   bank_rdata_valid,

    // events
    input  logic                   word_taken,
    input  logic                   word_discarded,
    input  logic [3:0]             short_run_edges,
    input  logic [2:0]             queue_skips,
    input  logic [LANES-1:0]       lane_taken,
    input  logic [LANES-1:0]       lane_result_valid,
    input  logic [LANES-1:0]       lane_saturated,
    input  logic [LANES-1:0]       lane_negative
);

    // OPCODES, STATUS CODES AND REGISTERS
    localparam logic [7:0] OP_REG_WRITE   = 8'h01;
    localparam logic [7:0] OP_REG_READ    = 8'h02;
    localparam logic [7:0] OP_START       = 8'h10;
    localparam logic [7:0] OP_STOP        = 8'h11;
    localparam logic [7:0] OP_CLEAR       = 8'h12;
    localparam logic [7:0] OP_UPDATE      = 8'h13;
    localparam logic [7:0] OP_SWAP        = 8'h14;
    localparam logic [7:0] OP_STATS_READ  = 8'h20;
    localparam logic [7:0] OP_TABLE_READ  = 8'h21;
    localparam logic [7:0] OP_TABLE_WRITE = 8'h22;

    localparam logic [3:0] STATUS_OK         = 4'd0;
    localparam logic [3:0] STATUS_BUSY       = 4'd1;
    localparam logic [3:0] STATUS_BAD_OPCODE = 4'd2;
    localparam logic [3:0] STATUS_BAD_LENGTH = 4'd3;
    localparam logic [3:0] STATUS_BAD_ARG    = 4'd4;
    localparam logic [3:0] STATUS_INCOMPLETE = 4'd5;

    localparam logic [7:0] REG_ID          = 8'h00;
    localparam logic [7:0] REG_STATUS      = 8'h01;
    localparam logic [7:0] REG_LATENCY     = 8'h02;
    localparam logic [7:0] REG_TAPS        = 8'h03;
    localparam logic [7:0] REG_OFFSET      = 8'h04;
    localparam logic [7:0] REG_SHIFT       = 8'h05;
    localparam logic [7:0] REG_SETTING     = 8'h06;
    localparam logic [7:0] REG_UPDATE_CFG  = 8'h07;
    localparam logic [7:0] REG_POWER_CFG   = 8'h08;
    localparam logic [7:0] REG_POWER_LEVEL = 8'h09;
    localparam logic [7:0] REG_WORDS       = 8'h10;
    localparam logic [7:0] REG_DISCARDED   = 8'h11;
    localparam logic [7:0] REG_SHORT_RUN   = 8'h12;
    localparam logic [7:0] REG_QUEUE_SKIPS = 8'h13;
    localparam logic [7:0] REG_SPAN_CYCLES = 8'h14;
    localparam logic [7:0] REG_LANE_EDGES  = 8'h18;
    localparam logic [7:0] REG_LANE_SAT    = 8'h1C;
    localparam logic [7:0] REG_LANE_NEG    = 8'h20;

    localparam logic [31:0] ID_VALUE = {24'h575343, 4'd1, 4'(LANES)};

    localparam int DRAIN_CYCLES = 32;

    typedef enum logic [1:0] {
        RECEIVE,
        DECIDE,
        RESPOND
    } state_t;

    state_t state;
    logic   clearing;

    // CLOCK GATES
    // The command registers load only as a command word arrives and at the last word of the
    // response, the response registers only while a command is decided and answered, and the
    // configuration registers only in the DECIDE cycle of a REG_WRITE. Every gate also opens in
    // reset, because a reset held low from power-on reaches the registers only on a clock edge. The
    // load conditions stay in the registers, so a gate that opens too often costs only power.
    logic       word_valid;
    logic [7:0] opcode;
    logic       command_clock_enable;
    logic       command_clk;
    logic       response_clock_enable;
    logic       response_clk;
    logic       config_clock_enable;
    logic       config_clk;

    assign command_clock_enable = word_valid | (pkt_out_valid & pkt_out_last) | ~rst_n;

    wsc_clock_gate u_command_clock_gate (
        .clk         (clk),
        .enable      (command_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (command_clk)
    );

    // Table writes take their address here as well, as each command word arrives.
    assign response_clock_enable = word_valid | (state != RECEIVE) | ~rst_n;

    wsc_clock_gate u_response_clock_gate (
        .clk         (clk),
        .enable      (response_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    assign config_clock_enable = ((state == DECIDE) && (opcode == OP_REG_WRITE)) | ~rst_n;

    wsc_clock_gate u_config_clock_gate (
        .clk         (clk),
        .enable      (config_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    // COMMAND INPUT
    // pkt_in_ready drops on the edge that takes the last word of a command and rises on the edge
    // that sends the last word of its response.
    logic        started;
    logic [31:0] word_data;
    logic        word_last;
    logic        response_end;

    assign response_end = pkt_out_valid && pkt_out_ready && pkt_out_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started      <= 1'b0;
            pkt_in_ready <= 1'b0;
            word_valid   <= 1'b0;
            word_data    <= '0;
            word_last    <= 1'b0;
        end else begin
            started    <= 1'b1;
            word_valid <= pkt_in_valid && pkt_in_ready;
            if (pkt_in_valid && pkt_in_ready) begin
                word_data <= pkt_in_data;
                word_last <= pkt_in_last;
            end
            if (!started) begin
                pkt_in_ready <= 1'b1;
            end else if (pkt_in_valid && pkt_in_ready && pkt_in_last) begin
                pkt_in_ready <= 1'b0;
            end else if (response_end) begin
                pkt_in_ready <= 1'b1;
            end
        end
    end

    // COMMAND FIELDS
    // The word count saturates above the longest legal packet, so an overlong TABLE_WRITE is still
    // seen as one. TABLE_WRITE takes its busy check at the header, because its entries are written
    // as they arrive.
    logic [7:0]  tag;
    logic [9:0]  argument;                   // unused argument bits are dropped
    logic [23:0] payload;
    logic [8:0]  word_count;
    logic        write_allowed;
    logic [7:0]  write_addr;
    logic        table_busy;

    assign table_busy = update_running || swap_pending;

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            opcode        <= '0;
            tag           <= '0;
            argument      <= '0;
            payload       <= '0;
            word_count    <= '0;
            write_allowed <= 1'b0;
            write_addr    <= '0;
        end else if (state == RESPOND && response_end) begin
            word_count <= '0;
        end else if (state == RECEIVE && word_valid) begin
            if (word_count != '1) begin
                word_count <= word_count + 1'b1;
            end
            if (word_count == '0) begin
                opcode        <= word_data[31:24];
                tag           <= word_data[23:16];
                argument      <= word_data[9:0];
                write_allowed <= (word_data[31:24] == OP_TABLE_WRITE) && !table_busy;
                write_addr    <= word_data[7:0];
            end
            if (word_count == 9'd1) begin
                payload <= word_data[23:0];
            end
            if (word_count != '0) begin
                write_addr <= write_addr + 1'b1;
            end
        end
    end

    // CHECKS
    logic [8:0]  entry_count;
    logic [7:0]  register_index;
    logic [1:0]  lane_select;
    logic        entry_count_ok;
    logic        register_readable;
    logic        register_writable;
    logic        measure_config;
    logic        update_config;
    logic        stats_busy;
    logic        known;
    logic        length_ok;
    logic        argument_ok;
    logic        busy;
    logic [3:0]  status;
    logic        accepted;
    logic [11:0] data_words;

    assign entry_count    = payload[8:0];
    assign register_index = argument[7:0];
    assign lane_select    = argument[9:8];
    assign entry_count_ok = (entry_count != '0) && (entry_count <= 9'd256);
    assign stats_busy     = measuring || draining || clearing || update_running;

    assign register_readable = (register_index <= REG_POWER_LEVEL)
                            || (register_index >= REG_WORDS && register_index <= REG_SPAN_CYCLES)
                            || (register_index >= REG_LANE_EDGES && register_index <= REG_LANE_NEG + 8'd3);
    assign register_writable = (register_index >= REG_LATENCY) && (register_index <= REG_POWER_LEVEL);
    assign measure_config    = (register_index >= REG_LATENCY) && (register_index <= REG_SHIFT);
    assign update_config     = (register_index >= REG_UPDATE_CFG) && (register_index <= REG_POWER_LEVEL);

    always_comb begin
        known       = 1'b1;
        length_ok   = (word_count == 9'd1);
        argument_ok = 1'b1;
        busy        = 1'b0;
        case (opcode)
            OP_REG_WRITE: begin
                length_ok   = (word_count == 9'd2);
                argument_ok = register_writable;
                busy        = (measure_config && (measuring || draining)) || (update_config && update_running);
            end
            OP_REG_READ: begin
                argument_ok = register_readable;
            end
            OP_START: begin
                busy = draining || clearing || update_running;
            end
            OP_STOP: begin
                busy = 1'b0;
            end
            OP_CLEAR: begin
                busy = stats_busy;
            end
            OP_UPDATE: begin
                busy = stats_busy || swap_pending;
            end
            OP_SWAP: begin
                busy = table_busy;
            end
            OP_STATS_READ: begin
                length_ok   = (word_count == 9'd2);
                argument_ok = entry_count_ok && ({1'b0, lane_select} < 3'(LANES));
                busy        = stats_busy;
            end
            OP_TABLE_READ: begin
                length_ok   = (word_count == 9'd2);
                argument_ok = entry_count_ok;
                busy        = table_busy;
            end
            OP_TABLE_WRITE: begin
                length_ok = (word_count >= 9'd2) && (word_count <= 9'd257);
                busy      = !write_allowed;
            end
            default: begin
                known = 1'b0;
            end
        endcase

        if (!known) begin
            status = STATUS_BAD_OPCODE;
        end else if (!length_ok) begin
            status = STATUS_BAD_LENGTH;
        end else if (!argument_ok) begin
            status = STATUS_BAD_ARG;
        end else if (busy) begin
            status = STATUS_BUSY;
        end else if (opcode == OP_SWAP && shadow_incomplete) begin
            // Review V1: a core reset cut an update pass short, so the shadow is incomplete.
            status = STATUS_INCOMPLETE;
        end else begin
            status = STATUS_OK;
        end
    end

    assign accepted = (state == DECIDE) && (status == STATUS_OK);

    always_comb begin
        data_words = '0;
        if (status == STATUS_OK) begin
            case (opcode)
                OP_REG_READ:   data_words = 12'd1;
                OP_STATS_READ: data_words = {2'b00, entry_count, 1'b0};
                OP_TABLE_READ: data_words = {3'b000, entry_count};
                default:       data_words = '0;
            endcase
        end
    end

    // CONFIGURATION REGISTERS
    logic [23:0] taps;
    logic [21:0] update_cfg;
    logic [12:0] power_cfg;

    logic register_write;

    assign register_write = accepted && (opcode == OP_REG_WRITE);

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            latency     <= '0;
            taps        <= 24'h3C3C1E;
            offset      <= 10'h388;
            shift       <= '0;
            setting     <= '0;
            update_cfg  <= 22'h010084;
            power_cfg   <= 13'h0104;
            level_wdata <= '0;
        end else if (register_write) begin
            case (register_index)
                REG_LATENCY:    latency    <= payload[6:0];
                REG_TAPS:       taps       <= payload[23:0];
                REG_OFFSET:     offset     <= payload[9:0];
                REG_SHIFT:      shift      <= payload[2:0];
                REG_SETTING:    setting    <= payload[2:0];
                REG_UPDATE_CFG: update_cfg <= payload[21:0];
                REG_POWER_CFG:  power_cfg  <= payload[12:0];
                // POWER_LEVEL, the one writable register left, is held by the update unit.
                default:        level_wdata <= payload[15:0];
            endcase
        end
    end

    // The write strobes fall in the next cycle, so they stay on the free-running clock. Only
    // registers 0x02 to 0x09 are accepted for writing, so POWER_LEVEL is the last case above.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_restart <= 1'b0;
            level_write     <= 1'b0;
        end else begin
            latency_restart <= register_write && (register_index == REG_LATENCY);
            level_write     <= register_write && (register_index == REG_POWER_LEVEL);
        end
    end

    assign tap0        = taps[7:0];
    assign tap1        = taps[15:8];
    assign tap2        = taps[23:16];
    assign gain_shift  = update_cfg[3:0];
    assign step_limit  = update_cfg[11:4];
    assign min_count   = update_cfg[21:12];
    assign power_shift = power_cfg[3:0];
    assign power_limit = power_cfg[12:4];

    // MEASUREMENT CONTROL
    // A STOP drains for a fixed 32 cycles, which covers every edge already released into the
    // dispatcher, the lanes and the banks.
    logic [7:0] clear_addr;
    logic [4:0] drain_left;
    logic       counters_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measuring      <= 1'b0;
            draining       <= 1'b0;
            drain_left     <= '0;
            clearing       <= 1'b0;
            clear_addr     <= '0;
            counters_clear <= 1'b0;
            update_start   <= 1'b0;
        end else begin
            counters_clear <= 1'b0;
            update_start   <= 1'b0;

            if (draining) begin
                if (drain_left == '0) begin
                    draining <= 1'b0;
                end else begin
                    drain_left <= drain_left - 1'b1;
                end
            end

            if (clearing) begin
                clear_addr <= clear_addr + 1'b1;
                if (clear_addr == 8'hFF) begin
                    clearing <= 1'b0;
                end
            end

            if (accepted) begin
                case (opcode)
                    OP_START: begin
                        measuring <= 1'b1;
                    end
                    OP_STOP: begin
                        if (measuring) begin
                            measuring  <= 1'b0;
                            draining   <= 1'b1;
                            drain_left <= 5'(DRAIN_CYCLES - 1);
                        end
                    end
                    OP_CLEAR: begin
                        clearing       <= 1'b1;
                        clear_addr     <= '0;
                        counters_clear <= 1'b1;
                    end
                    OP_UPDATE: begin
                        update_start <= 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // SWAP STROBE
    // The update unit's swap request and table-loaded flag are kept through a core reset alone and load
    // on this strobe, so it is kept through that reset too and changes only on core_clk edges. It is
    // the one register that samples the command logic, which the core reset clears at once: a reset
    // that falls in the cycle before the strobe's edge can leave it either way, or metastable for up to
    // a cycle, and both registers then take the one value that it settled to.
    always_ff @(posedge clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            swap_request <= 1'b0;
        end else begin
            swap_request <= accepted && (opcode == OP_SWAP);
        end
    end

    // EVENT REGISTERS
    logic             word_taken_q;
    logic             word_discarded_q;
    logic [3:0]       short_run_q;
    logic [2:0]       queue_skips_q;
    logic [LANES-1:0] lane_taken_q;
    logic [LANES-1:0] lane_saturated_q;
    logic [LANES-1:0] lane_negative_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_taken_q     <= 1'b0;
            word_discarded_q <= 1'b0;
            short_run_q      <= '0;
            queue_skips_q    <= '0;
            lane_taken_q     <= '0;
            lane_saturated_q <= '0;
            lane_negative_q  <= '0;
        end else begin
            word_taken_q     <= word_taken;
            word_discarded_q <= word_discarded;
            short_run_q      <= short_run_edges;
            queue_skips_q    <= queue_skips;
            lane_taken_q     <= lane_taken;
            lane_saturated_q <= lane_result_valid & lane_saturated;
            lane_negative_q  <= lane_result_valid & lane_negative;
        end
    end

    // COUNTERS
    logic [31:0]      words_count;
    logic [31:0]      discarded_count;
    logic [31:0]      short_run_count;
    logic [31:0]      queue_skips_count;
    logic [3:0][31:0] lane_edges_count;
    logic [3:0][31:0] lane_saturated_count;
    logic [3:0][31:0] lane_negative_count;

    /* verilator lint_off PINCONNECTEMPTY */
    wsc_event_counter #(.STEP_WIDTH(1)) u_words_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (counters_clear),
        .increment   (word_taken_q),
        .count       (words_count),
        .count_next  ()
    );

    wsc_event_counter #(.STEP_WIDTH(1)) u_discarded_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (counters_clear),
        .increment   (word_discarded_q),
        .count       (discarded_count),
        .count_next  ()
    );

    wsc_event_counter #(.STEP_WIDTH(4)) u_short_run_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (counters_clear),
        .increment   (short_run_q),
        .count       (short_run_count),
        .count_next  ()
    );

    wsc_event_counter #(.STEP_WIDTH(3)) u_queue_skips_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (counters_clear),
        .increment   (queue_skips_q),
        .count       (queue_skips_count),
        .count_next  ()
    );

    for (genvar k = 0; k < 4; k++) begin : g_lane_counters
        if (k < LANES) begin : g_present
            wsc_event_counter #(.STEP_WIDTH(1)) u_edges_counter (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .clear       (counters_clear),
                .increment   (lane_taken_q[k]),
                .count       (lane_edges_count[k]),
                .count_next  ()
            );

            wsc_event_counter #(.STEP_WIDTH(1)) u_saturated_counter (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .clear       (counters_clear),
                .increment   (lane_saturated_q[k]),
                .count       (lane_saturated_count[k]),
                .count_next  ()
            );

            wsc_event_counter #(.STEP_WIDTH(1)) u_negative_counter (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .clear       (counters_clear),
                .increment   (lane_negative_q[k]),
                .count       (lane_negative_count[k]),
                .count_next  ()
            );
        end else begin : g_absent
            assign lane_edges_count[k]     = '0;
            assign lane_saturated_count[k] = '0;
            assign lane_negative_count[k]  = '0;
        end
    end
    /* verilator lint_on PINCONNECTEMPTY */

    // SPAN OF EDGES TAKEN
    // The elapsed count runs from the first edge taken, that cycle included, and each edge copies the
    // count that it brings.
    logic        span_started;
    logic        any_edge;
    logic [31:0] span_elapsed_next;
    logic [31:0] span_cycles;

    assign any_edge = |lane_taken_q;

    logic span_clock_enable;
    logic span_clk;

    assign span_clock_enable = counters_clear | any_edge | ~rst_n;

    wsc_clock_gate u_span_clock_gate (
        .clk         (clk),
        .enable      (span_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (span_clk)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    wsc_event_counter #(.STEP_WIDTH(1)) u_span_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .clear       (counters_clear),
        .increment   (span_started || any_edge),
        .count       (),
        .count_next  (span_elapsed_next)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge span_clk or negedge rst_n) begin
        if (!rst_n) begin
            span_started <= 1'b0;
            span_cycles  <= '0;
        end else if (counters_clear) begin
            span_started <= 1'b0;
            span_cycles  <= '0;
        end else if (any_edge) begin
            span_started <= 1'b1;
            span_cycles  <= span_elapsed_next;
        end
    end

    // REGISTER READ
    logic [31:0] status_word;
    logic [31:0] read_value;

    // Bit 8 shows the shadow-incomplete flag while no pass runs: during a pass bit 3 already says so.
    assign status_word = {23'b0, shadow_incomplete & ~update_running, power_limited, table_loaded, active_table, swap_pending, update_running, clearing, draining, measuring};

    always_comb begin
        case (register_index)
            REG_ID:                read_value = ID_VALUE;
            REG_STATUS:            read_value = status_word;
            REG_LATENCY:           read_value = {25'b0, latency};
            REG_TAPS:              read_value = {8'b0, taps};
            REG_OFFSET:            read_value = {22'b0, offset};
            REG_SHIFT:             read_value = {29'b0, shift};
            REG_SETTING:           read_value = {29'b0, setting};
            REG_UPDATE_CFG:        read_value = {10'b0, update_cfg};
            REG_POWER_CFG:         read_value = {19'b0, power_cfg};
            REG_POWER_LEVEL:       read_value = {16'b0, power_level};
            REG_WORDS:             read_value = words_count;
            REG_DISCARDED:         read_value = discarded_count;
            REG_SHORT_RUN:         read_value = short_run_count;
            REG_QUEUE_SKIPS:       read_value = queue_skips_count;
            REG_SPAN_CYCLES:       read_value = span_cycles;
            REG_LANE_EDGES:        read_value = lane_edges_count[0];
            REG_LANE_EDGES + 8'd1: read_value = lane_edges_count[1];
            REG_LANE_EDGES + 8'd2: read_value = lane_edges_count[2];
            REG_LANE_EDGES + 8'd3: read_value = lane_edges_count[3];
            REG_LANE_SAT:          read_value = lane_saturated_count[0];
            REG_LANE_SAT + 8'd1:   read_value = lane_saturated_count[1];
            REG_LANE_SAT + 8'd2:   read_value = lane_saturated_count[2];
            REG_LANE_SAT + 8'd3:   read_value = lane_saturated_count[3];
            REG_LANE_NEG:          read_value = lane_negative_count[0];
            REG_LANE_NEG + 8'd1:   read_value = lane_negative_count[1];
            REG_LANE_NEG + 8'd2:   read_value = lane_negative_count[2];
            REG_LANE_NEG + 8'd3:   read_value = lane_negative_count[3];
            default:               read_value = '0;
        endcase
    end

    // RESPONSE
    // A response is the header followed by data words from a two-word buffer, which a read of one
    // statistics entry or one table entry fills whenever it is empty.
    logic        out_free;
    logic [11:0] words_left;
    logic [63:0] buffer;
    logic [1:0]  buffer_words;
    logic [8:0]  fetch_left;
    logic        fetch_busy;
    logic        fetch_stats;
    logic [7:0]  fetch_addr;
    logic [1:0]  fetch_lane;
    logic        fetch_issue;

    assign out_free    = !pkt_out_valid || pkt_out_ready;
    assign fetch_issue = (state == RESPOND) && (fetch_left != '0) && !fetch_busy && (buffer_words == '0);

    // The state and the port registers stay on the free-running clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= RECEIVE;
            pkt_out_valid <= 1'b0;
            pkt_out_data  <= '0;
            pkt_out_last  <= 1'b0;
        end else begin
            case (state)
                RECEIVE: begin
                    if (word_valid && word_last) begin
                        state <= DECIDE;
                    end
                end
                DECIDE: begin
                    state         <= RESPOND;
                    pkt_out_valid <= 1'b1;
                    pkt_out_data  <= {opcode, tag, status, data_words};
                    pkt_out_last  <= (data_words == '0);
                end
                default: begin
                    if (out_free) begin
                        if (buffer_words != '0 && words_left != '0) begin
                            pkt_out_valid <= 1'b1;
                            pkt_out_data  <= buffer[31:0];
                            pkt_out_last  <= (words_left == 12'd1);
                        end else begin
                            pkt_out_valid <= 1'b0;
                            pkt_out_data  <= '0;
                            pkt_out_last  <= 1'b0;
                        end
                    end

                    if (response_end) begin
                        state <= RECEIVE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            words_left   <= '0;
            buffer       <= '0;
            buffer_words <= '0;
            fetch_left   <= '0;
            fetch_busy   <= 1'b0;
            fetch_stats  <= 1'b0;
            fetch_addr   <= '0;
            fetch_lane   <= '0;
        end else if (state == DECIDE) begin
            words_left   <= data_words;
            buffer       <= {32'b0, read_value};
            buffer_words <= (accepted && opcode == OP_REG_READ) ? 2'd1 : 2'd0;
            fetch_left   <= '0;
            fetch_stats  <= (opcode == OP_STATS_READ);
            fetch_addr   <= argument[7:0];
            fetch_lane   <= lane_select;
            if (accepted && (opcode == OP_STATS_READ || opcode == OP_TABLE_READ)) begin
                fetch_left <= entry_count;
            end
        end else if (state != RECEIVE) begin
            if (out_free) begin
                if (buffer_words != '0 && words_left != '0) begin
                    words_left   <= words_left - 1'b1;
                    buffer       <= {32'b0, buffer[63:32]};
                    buffer_words <= buffer_words - 1'b1;
                end
            end

            if (fetch_issue) begin
                fetch_busy <= 1'b1;
                fetch_left <= fetch_left - 1'b1;
                fetch_addr <= fetch_addr + 1'b1;
            end else if (fetch_busy && fetch_stats && bank_rdata_valid) begin
                fetch_busy   <= 1'b0;
                buffer       <= bank_rdata[fetch_lane];
                buffer_words <= 2'd2;
            end else if (fetch_busy && !fetch_stats && table_rdata_valid) begin
                fetch_busy   <= 1'b0;
                buffer       <= {32'b0, table_rdata};
                buffer_words <= 2'd1;
            end
        end
    end

    // TABLE ACCESS
    logic table_word;

    assign table_word = state == RECEIVE && word_valid && write_allowed && word_count != '0 && word_count <= 9'd256;

    // The shadow-incomplete flag follows a TABLE_WRITE from its first entry to its last word. A
    // TABLE_WRITE whose 256th entry comes with the packet's last word has rewritten every shadow
    // entry and is answered OK, so that entry's write is marked too.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_read        <= 1'b0;
            table_write       <= 1'b0;
            table_rewrite     <= 1'b0;
            table_write_first <= 1'b0;
            table_write_end   <= 1'b0;
        end else begin
            table_read        <= 1'b0;
            table_write       <= 1'b0;
            table_rewrite     <= 1'b0;
            table_write_first <= 1'b0;
            table_write_end   <= state == RECEIVE && word_valid && word_last && write_allowed && word_count != '0;
            if (table_word) begin
                table_write       <= 1'b1;
                table_rewrite     <= (word_count == 9'd256) && word_last;
                table_write_first <= word_count == 9'd1;
            end else if (fetch_issue && !fetch_stats) begin
                table_read <= 1'b1;
            end
        end
    end

    always_ff @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_addr <= '0;
        end else if (table_word) begin
            table_addr <= write_addr;
        end else if (fetch_issue && !fetch_stats) begin
            table_addr <= fetch_addr;
        end
    end

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_wdata <= '0;
        end else if (table_word) begin
            table_wdata <= word_data;
        end
    end

    // BANK HOST PORTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read   <= 1'b0;
            bank_select <= '0;
            bank_clear  <= 1'b0;
            bank_addr   <= '0;
        end else begin
            bank_read   <= update_bank_read || (fetch_issue && fetch_stats);
            bank_select <= update_bank_read ? '1 : LANES'(1) << fetch_lane;
            bank_clear  <= clearing;
            if (update_bank_read) begin
                bank_addr <= update_bank_addr;
            end else if (clearing) begin
                bank_addr <= clear_addr;
            end else begin
                bank_addr <= fetch_addr;
            end
        end
    end

endmodule
