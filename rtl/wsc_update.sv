// Update pass, laser power and the core side of the table swap.
module wsc_update #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   both_rst_n,
    input  logic                   test_enable,
    input  logic                   start,
    input  logic                   swap_request,
    input  logic [3:0]             gain_shift,
    input  logic [7:0]             step_limit,
    input  logic [9:0]             min_count,
    input  logic [3:0]             power_shift,
    input  logic [8:0]             power_limit,
    input  logic                   level_write,
    input  logic [15:0]            level_wdata,
    output logic [15:0]            power_level,
    output logic                   power_limited,
    output logic                   running,
    output logic                   swap_pending,
    output logic                   active_table,
    output logic                   table_loaded,
    output logic                   shadow_incomplete,
    output logic                   bank_read,
    output logic [7:0]             bank_addr,
    input  logic [LANES-1:0][63:0] bank_rdata,
    input  logic                   bank_rdata_valid,
    output logic [1:0]             table_enable,
    output logic [1:0]             table_write,
    output logic [7:0]             table_addr,
    output logic [31:0]            table_wdata,
    input  logic [1:0][31:0]       table_rdata,
    input  logic                   host_read,
    input  logic                   host_write,
    input  logic                   host_rewrite,
    input  logic                   host_first,
    input  logic                   host_end,
    input  logic [7:0]             host_addr,
    input  logic [31:0]            host_wdata,
    output logic [31:0]            host_rdata,
    output logic                   host_rdata_valid,
    output logic                   swap_req,
    input  logic                   swap_ack_async,
    output logic                   pwr_step_valid,
    output logic [9:0]             pwr_step
);

    localparam int COUNT_WIDTH = 12;          // four lanes of 10-bit counts
    localparam int SUM_WIDTH   = 24;          // four lanes of 22-bit sums
    localparam int MEAN_WIDTH  = SUM_WIDTH + 1;
    localparam int ERROR_WIDTH = 31;          // 64 entries of the 2T mark bin, each below 2^23 in size

    typedef enum logic [3:0] {
        IDLE,
        READ,
        WAIT,
        SUM,
        CHECK,
        DIVIDE,
        STEP,
        WRITE,
        POWER_SUM,
        POWER_SHIFT,
        POWER_APPLY
    } state_t;

    state_t state;
    logic [7:0] entry_addr;

    // CLOCK GATES
    // The pass registers load while a pass runs, in the cycle after it (pwr_step_valid) that clears
    // the error sum, and on a host access or a POWER_LEVEL write. Every gate also opens in reset,
    // because a reset held low from power-on reaches the registers only on a clock edge. The load
    // conditions stay in the registers, so a gate that opens too often costs only power.
    logic pass_clock_enable;
    logic pass_clk;
    logic read_clock_enable;
    logic read_clk;
    logic result_clock_enable;
    logic result_clk;
    logic read_returned;
    logic data_ready;

    assign pass_clock_enable = running | start | pwr_step_valid | level_write | host_read | host_write | ~rst_n;

    wsc_clock_gate u_pass_clock_gate (
        .clk         (clk),
        .enable      (pass_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (pass_clk)
    );

    // The macro outputs change only in the cycle after a read, so the read data registers take them
    // only then, with no enable in their data path.
    assign read_clock_enable = read_returned | ~rst_n;

    wsc_clock_gate u_read_clock_gate (
        .clk         (clk),
        .enable      (read_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    assign result_clock_enable = data_ready | ~rst_n;

    wsc_clock_gate u_result_clock_gate (
        .clk         (clk),
        .enable      (result_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    // SWAP HANDSHAKE
    // These registers see only the reset of both domains together, so a reset of either side alone
    // neither creates nor loses a swap. Their load enable is the packet unit's swap strobe, which that
    // reset alone does not clear either, so a core reset cannot change it between core_clk edges and
    // the two registers always take a swap together.
    logic request;
    logic acknowledge;

    wsc_sync u_ack_sync (
        .clk      (clk),
        .rst_n    (both_rst_n),
        .async_in (swap_ack_async),
        .sync_out (acknowledge)
    );

    always_ff @(posedge clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            request      <= 1'b0;
            table_loaded <= 1'b0;
        end else if (swap_request) begin
            request      <= ~request;
            table_loaded <= 1'b1;
        end
    end

    assign swap_req     = request;
    assign swap_pending = request ^ acknowledge;
    assign active_table = acknowledge;

    // SHADOW COMPLETENESS (review V1)
    // Set when a pass starts or a TABLE_WRITE writes its first entry. Cleared once the last entry of a
    // pass or of a complete TABLE_WRITE is written, and once a TABLE_WRITE that began with the flag
    // clear has taken its last word. Like the swap handshake it sees only the reset of both domains
    // together, so a core reset that cuts a pass or a write short keeps it. Its set and clear conditions
    // come from registers that the core reset clears at once, so a reset that falls just before an edge
    // on which one of them holds can leave it either way, or metastable; every register that reads it is
    // then in the core reset itself until two edges after the reset ends, by when it has settled.
    // The clear waits one edge after the macro has taken the last write (review W2): a core reset
    // that could have cut that write clears the strobes behind it first.
    logic last_write;
    logic last_written;
    logic end_write;
    logic end_written;
    logic write_from_clear;
    logic first_write;

    assign first_write = state == IDLE && host_write && host_first;

    always_ff @(posedge clk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            shadow_incomplete <= 1'b0;
        end else if (state == IDLE && start) begin
            shadow_incomplete <= 1'b1;
        end else if (last_written) begin
            shadow_incomplete <= 1'b0;
        end else if (first_write) begin
            shadow_incomplete <= 1'b1;
        end else if (end_written && write_from_clear) begin
            shadow_incomplete <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_written     <= 1'b0;
            end_write        <= 1'b0;
            end_written      <= 1'b0;
            write_from_clear <= 1'b0;
        end else begin
            last_written <= last_write;
            end_write    <= host_end;
            end_written  <= end_write;
            if (first_write) begin
                write_from_clear <= ~shadow_incomplete;
            end
        end
    end

    // PASS CONTROL
    logic divide_start;
    logic divide_done;
    logic qualified;
    logic last_entry;

    assign last_entry = (entry_addr == 8'hFF);

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            running    <= 1'b0;
            entry_addr <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= READ;
                        running    <= 1'b1;
                        entry_addr <= '0;
                    end
                end
                READ: begin
                    state <= WAIT;
                end
                WAIT: begin
                    if (bank_rdata_valid) begin
                        state <= SUM;
                    end
                end
                SUM: begin
                    state <= CHECK;
                end
                CHECK: begin
                    if (qualified) begin
                        state <= DIVIDE;
                    end else begin
                        state <= WRITE;
                    end
                end
                DIVIDE: begin
                    if (divide_done) begin
                        state <= STEP;
                    end
                end
                STEP: begin
                    state <= WRITE;
                end
                WRITE: begin
                    entry_addr <= entry_addr + 1'b1;
                    if (last_entry) begin
                        state <= POWER_SUM;
                    end else begin
                        state <= READ;
                    end
                end
                POWER_SUM: begin
                    state <= POWER_SHIFT;
                end
                POWER_SHIFT: begin
                    state <= POWER_APPLY;
                end
                default: begin
                    state   <= IDLE;
                    running <= 1'b0;
                end
            endcase
        end
    end

    // STATISTICS READ
    logic [LANES-1:0][9:0]  lane_count;
    logic [LANES-1:0][21:0] lane_sum;

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read  <= 1'b0;
            bank_addr  <= '0;
            lane_count <= '0;
            lane_sum   <= '0;
        end else begin
            bank_read <= (state == READ);
            if (state == READ) begin
                bank_addr <= entry_addr;
            end
            if (state == WAIT && bank_rdata_valid) begin
                for (int k = 0; k < LANES; k++) begin
                    lane_count[k] <= bank_rdata[k][31:22];
                    lane_sum[k]   <= bank_rdata[k][21:0];
                end
            end
        end
    end

    // LANE TOTALS
    logic [COUNT_WIDTH-1:0]        count_sum;
    logic signed [SUM_WIDTH-1:0]   sum_sum;
    logic [COUNT_WIDTH-1:0]        total_count;
    logic signed [SUM_WIDTH-1:0]   total_sum;

    always_comb begin
        count_sum = '0;
        sum_sum   = '0;
        for (int k = 0; k < LANES; k++) begin
            count_sum = count_sum + COUNT_WIDTH'(lane_count[k]);
            sum_sum   = sum_sum + {{(SUM_WIDTH - 22){lane_sum[k][21]}}, lane_sum[k]};
        end
    end

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            total_count <= '0;
            total_sum   <= '0;
        end else if (state == SUM) begin
            total_count <= count_sum;
            total_sum   <= sum_sum;
        end
    end

    // MEAN
    // The magnitude of the sum is divided and the sign put back, which rounds toward zero.
    logic [SUM_WIDTH-1:0]          sum_magnitude;
    logic [SUM_WIDTH-1:0]          quotient;
    logic                          sum_negative;
    logic signed [MEAN_WIDTH-1:0]  mean;

    assign qualified     = (total_count != '0) && (total_count >= COUNT_WIDTH'(min_count));
    assign sum_magnitude = total_sum[SUM_WIDTH-1] ? SUM_WIDTH'(-total_sum) : SUM_WIDTH'(total_sum);
    assign divide_start  = (state == CHECK) && qualified;

    wsc_divider u_divider (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (divide_start),
        .dividend    (sum_magnitude),
        .divisor     (total_count),
        .done        (divide_done),
        .quotient    (quotient)
    );

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_negative <= 1'b0;
            mean         <= '0;
        end else begin
            if (state == CHECK) begin
                sum_negative <= total_sum[SUM_WIDTH-1];
            end
            if (state == DIVIDE && divide_done) begin
                if (sum_negative) begin
                    mean <= -signed'({1'b0, quotient});
                end else begin
                    mean <= signed'({1'b0, quotient});
                end
            end
        end
    end

    // TIMING STEP
    logic signed [MEAN_WIDTH-1:0]  mean_shifted;
    logic signed [MEAN_WIDTH-1:0]  step_high;
    logic signed [9:0]             step;
    logic signed [9:0]             delta;
    logic                          power_add;
    logic signed [ERROR_WIDTH-1:0] power_increment;

    assign mean_shifted = mean >>> gain_shift;
    assign step_high    = MEAN_WIDTH'(step_limit);

    always_comb begin
        if (mean_shifted > step_high) begin
            step = 10'(step_limit);
        end else if (mean_shifted < -step_high) begin
            step = -10'(step_limit);
        end else begin
            step = 10'(mean_shifted);
        end
    end

    // Class bits 3:2 are the mark bin and bit 4 the side, 1 for a trailing edge.
    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            delta           <= '0;
            power_add       <= 1'b0;
            power_increment <= '0;
        end else if (state == CHECK) begin
            delta     <= '0;
            power_add <= 1'b0;
        end else if (state == STEP) begin
            delta     <= step;
            power_add <= (entry_addr[3:2] == 2'b00);
            if (entry_addr[4]) begin
                power_increment <= ERROR_WIDTH'(mean);
            end else begin
                power_increment <= -ERROR_WIDTH'(mean);
            end
        end
    end

    // NEW ENTRY
    logic [31:0]        entry;
    logic signed [16:0] timing_wide;
    logic [15:0]        timing_new;

    assign timing_wide = 17'(signed'(entry[15:0])) - 17'(delta);

    always_comb begin
        if (timing_wide > 17'sd32767) begin
            timing_new = 16'h7FFF;
        end else if (timing_wide < -17'sd32768) begin
            timing_new = 16'h8000;
        end else begin
            timing_new = timing_wide[15:0];
        end
    end

    // POWER ERROR
    // The error is kept in carry-save form, so the accumulator loop is a single full-adder level.
    // The two halves are added once, after the last entry.
    logic [ERROR_WIDTH-1:0]        error_sum;
    logic [ERROR_WIDTH-1:0]        error_carry;
    logic signed [ERROR_WIDTH-1:0] power_error;
    logic signed [ERROR_WIDTH-1:0] error_shifted;
    logic signed [ERROR_WIDTH-1:0] power_high;
    logic                          step_cut;
    logic signed [9:0]             power_step;
    logic signed [9:0]             power_step_q;
    logic signed [16:0]            level_wide;
    logic [15:0]                   level_new;

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_sum   <= '0;
            error_carry <= '0;
            power_error <= '0;
        end else begin
            if (state == IDLE) begin
                error_sum   <= '0;
                error_carry <= '0;
            end else if (state == WRITE && power_add) begin
                error_sum   <= error_sum ^ error_carry ^ power_increment;
                error_carry <= {(error_sum[ERROR_WIDTH-2:0] & error_carry[ERROR_WIDTH-2:0])
                              | (error_sum[ERROR_WIDTH-2:0] & power_increment[ERROR_WIDTH-2:0])
                              | (error_carry[ERROR_WIDTH-2:0] & power_increment[ERROR_WIDTH-2:0]), 1'b0};
            end
            if (state == POWER_SUM) begin
                power_error <= error_sum + error_carry;
            end
        end
    end

    assign error_shifted = power_error >>> power_shift;
    assign power_high    = ERROR_WIDTH'(power_limit);

    always_comb begin
        if (error_shifted > power_high) begin
            power_step = 10'(power_limit);
        end else if (error_shifted < -power_high) begin
            power_step = -10'(power_limit);
        end else begin
            power_step = 10'(error_shifted);
        end
    end

    // The step is limited when either comparison above cuts it. POWER_CFG is refused while a pass runs
    // and power_error is written only in POWER_SUM, so the comparison in POWER_APPLY is the one that
    // made the step taken in POWER_SHIFT.
    assign step_cut = (error_shifted > power_high) || (error_shifted < -power_high);

    assign level_wide = 17'(signed'(power_level)) + 17'(power_step_q);

    always_comb begin
        if (level_wide > 17'sd32767) begin
            level_new = 16'h7FFF;
        end else if (level_wide < -17'sd32768) begin
            level_new = 16'h8000;
        end else begin
            level_new = level_wide[15:0];
        end
    end

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            power_step_q  <= '0;
            power_limited <= 1'b0;
            power_level   <= '0;
        end else begin
            if (state == POWER_SHIFT) begin
                power_step_q <= power_step;
            end
            if (state == POWER_APPLY) begin
                power_limited <= step_cut;
                power_level   <= level_new;
            end else if (level_write) begin
                power_level <= level_wdata;
            end
        end
    end

    // The port registers stay on the free-running clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pwr_step       <= '0;
            pwr_step_valid <= 1'b0;
        end else begin
            pwr_step_valid <= 1'b0;
            if (state == POWER_APPLY) begin
                pwr_step       <= power_step_q;
                pwr_step_valid <= 1'b1;
            end
        end
    end

    // TABLE PORT A
    // The pass reads the active table and writes the shadow one; the host port reaches only the
    // shadow table and is used only while no pass runs. The macro strobes stay on the free-running
    // clock, so that they fall in the cycle after a host access.
    logic shadow_table;
    logic read_issued;
    logic read_table;
    logic read_table_returned;
    logic host_issued;
    logic host_returned;

    assign shadow_table = ~active_table;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_enable <= '0;
            table_write  <= '0;
            last_write   <= 1'b0;
            read_issued  <= 1'b0;
            host_issued  <= 1'b0;
        end else begin
            table_enable <= '0;
            table_write  <= '0;
            last_write   <= 1'b0;
            read_issued  <= 1'b0;
            host_issued  <= 1'b0;
            if (state == READ) begin
                table_enable[active_table] <= 1'b1;
                read_issued                <= 1'b1;
            end else if (state == WRITE) begin
                table_enable[shadow_table] <= 1'b1;
                table_write[shadow_table]  <= 1'b1;
                last_write                 <= last_entry;
            end else if (state == IDLE && host_write) begin
                table_enable[shadow_table] <= 1'b1;
                table_write[shadow_table]  <= 1'b1;
                last_write                 <= host_rewrite;
            end else if (state == IDLE && host_read) begin
                table_enable[shadow_table] <= 1'b1;
                read_issued                <= 1'b1;
                host_issued                <= 1'b1;
            end
        end
    end

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_addr  <= '0;
            table_wdata <= '0;
            read_table  <= 1'b0;
        end else if (state == READ) begin
            table_addr <= entry_addr;
            read_table <= active_table;
        end else if (state == WRITE) begin
            table_addr  <= entry_addr;
            table_wdata <= {entry[31:16], timing_new};
        end else if (state == IDLE && host_write) begin
            table_addr  <= host_addr;
            table_wdata <= host_wdata;
        end else if (state == IDLE && host_read) begin
            table_addr <= host_addr;
            read_table <= shadow_table;
        end
    end

    // READ DATA
    // The macro answers in the cycle after the one in which its enable was high. Both outputs are
    // registered as they come, with no select or enable in front, because the access time leaves
    // little of the cycle; their clock gate opens only in that cycle.
    logic [1:0][31:0] table_data;
    logic             data_table;
    logic             data_host;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_returned       <= 1'b0;
            read_table_returned <= 1'b0;
            host_returned       <= 1'b0;
            data_ready          <= 1'b0;
            data_table          <= 1'b0;
            data_host           <= 1'b0;
        end else begin
            read_returned       <= read_issued;
            read_table_returned <= read_table;
            host_returned       <= host_issued;
            data_ready          <= read_returned;
            data_table          <= read_table_returned;
            data_host           <= host_returned;
        end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_data <= '0;
        end else begin
            table_data <= table_rdata;
        end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry      <= '0;
            host_rdata <= '0;
        end else if (data_ready && data_host) begin
            host_rdata <= table_data[data_table];
        end else if (data_ready) begin
            entry <= table_data[data_table];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rdata_valid <= 1'b0;
        end else begin
            host_rdata_valid <= data_ready && data_host;
        end
    end

endmodule
