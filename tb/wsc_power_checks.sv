`timescale 1ns/1ps

module wsc_power_checks (
    input logic        core_clk,
    input logic        core_rst_n,
    input logic        pkt_in_valid,
    input logic        pkt_in_ready,
    input logic [31:0] pkt_in_data,
    input logic        pkt_in_last,
    input logic        pkt_out_valid,
    input logic        pkt_out_ready,
    input logic [31:0] pkt_out_data,
    input logic        pkt_out_last,
    input logic        pwr_step_valid,
    input logic [9:0]  pwr_step
);

    localparam logic [7:0] OP_REG_WRITE = 8'h01;
    localparam logic [7:0] OP_REG_READ  = 8'h02;
    localparam logic [7:0] OP_START     = 8'h10;
    localparam logic [7:0] OP_CLEAR     = 8'h12;
    localparam logic [7:0] OP_UPDATE    = 8'h13;
    localparam logic [7:0] REG_STATUS     = 8'h01;
    localparam logic [7:0] REG_UPDATE_CFG = 8'h07;
    localparam logic [7:0] REG_POWER_CFG  = 8'h08;
    localparam logic [31:0] UPDATE_CFG_RESET = 32'h00010084;
    localparam logic [31:0] POWER_CFG_RESET  = 32'h00000104;
    localparam int HISTORY = 64;                   // passes whose bit can still be judged
    localparam int UNKNOWN = -1;
    localparam int AFTER_RESET = -1;               // pass index of the state after a core reset
    localparam longint UNBOUNDED = 64'sd1 << 40;

    task automatic fail(input string text);
        $display("ERROR power check: %s (at %0t)", text, $realtime);
        $display("BENCH FAIL: power check, %s", text);
        $error("power check failed");
        $finish;
    endtask

    // RESET
    logic armed = 1'b0;
    logic core_reset_fell = 1'b0;

    always @(negedge core_rst_n) begin
        armed = 1'b1;
        core_reset_fell = 1'b1;
    end

    // REGISTERS SEEN ON THE COMMAND STREAM
    // A write counts once its response says OK. POWER_CFG is refused while a pass runs, so the value
    // at a strobe is the one that the pass used.
    logic [31:0] power_cfg = POWER_CFG_RESET;
    logic [31:0] update_cfg = UPDATE_CFG_RESET;
    int statistics_epoch = 0;                      // counts START and CLEAR taken

    // PASSES
    // Passes over the same statistics, minimum count and power shift make the same unlimited step, so
    // each strobe narrows the range of that step for its group. A step under the limit gives it exactly,
    // a step at the limit gives a bound. Whether an earlier pass of the group was cut is decided again as
    // the range narrows, against the bit that STATUS reads showed for it.
    int passes = 0;
    int current_pass = AFTER_RESET;
    int group_first = 0;
    int group_epoch = 0;
    logic [31:0] group_update_cfg = '0;
    logic [3:0] group_shift = '0;
    longint step_low = -UNBOUNDED;
    longint step_high = UNBOUNDED;
    int pass_limit [HISTORY] = '{default: 0};
    int pass_step [HISTORY] = '{default: 0};
    int pass_expected [HISTORY] = '{default: UNKNOWN};
    int pass_read [HISTORY] = '{default: UNKNOWN};
    logic update_running = 1'b0;

    function automatic int decide(input longint low, input longint high, input int limit);
        if (low > limit || high < -limit)
            return 1;
        if (low >= -limit && high <= limit)
            return 0;
        return UNKNOWN;
    endfunction

    function automatic int expected_bit(input int pass);
        if (pass == AFTER_RESET)
            return 0;
        if (pass < passes - HISTORY)
            return UNKNOWN;
        return pass_expected[pass % HISTORY];
    endfunction

    function automatic int read_bit(input int pass);
        if (pass == AFTER_RESET || pass < passes - HISTORY)
            return UNKNOWN;
        return pass_read[pass % HISTORY];
    endfunction

    task automatic take_strobe();
        int limit;
        int step;
        int slot;
        int first;
        limit = int'(power_cfg[12:4]);
        step = int'(signed'(pwr_step));
        if (statistics_epoch != group_epoch || update_cfg != group_update_cfg || power_cfg[3:0] != group_shift) begin
            group_first = passes;
            group_epoch = statistics_epoch;
            group_update_cfg = update_cfg;
            group_shift = power_cfg[3:0];
            step_low = -UNBOUNDED;
            step_high = UNBOUNDED;
        end

        if (step > limit || step < -limit)
            fail($sformatf("pwr_step %0d is outside the power limit of %0d", step, limit));
        if (step != limit && step != -limit) begin
            step_low = (step > step_low) ? step : step_low;
            step_high = (step < step_high) ? step : step_high;
        end else if (limit > 0 && step == limit) begin
            step_low = (step > step_low) ? step : step_low;
        end else if (limit > 0) begin
            step_high = (step < step_high) ? step : step_high;
        end
        if (step_low > step_high)
            fail($sformatf("pwr_step %0d at limit %0d contradicts the earlier steps of pass %0d on the same statistics",
                           step, limit, group_first));

        slot = passes % HISTORY;
        pass_limit[slot] = limit;
        pass_step[slot] = step;
        pass_read[slot] = UNKNOWN;
        current_pass = passes;
        passes = passes + 1;

        first = (group_first > passes - HISTORY) ? group_first : passes - HISTORY;
        for (int pass = first; pass < passes; pass++) begin
            slot = pass % HISTORY;
            pass_expected[slot] = decide(step_low, step_high, pass_limit[slot]);
            if (pass_expected[slot] != UNKNOWN && pass_read[slot] != UNKNOWN && pass_read[slot] != pass_expected[slot])
                fail($sformatf("STATUS bit 7 read %0d after pass %0d (step %0d, limit %0d), which later steps show %s",
                               pass_read[slot], pass, pass_step[slot], pass_limit[slot],
                               pass_expected[slot] == 1 ? "was cut" : "not cut"));
        end
    endtask

    // STATUS READS
    // The interface does not say on which edge REG_READ samples its register. Every data port is
    // registered, so the data word transferred on edge D shows STATUS as it stood before edge D - 1 at
    // the latest, and as it stood before edge T at the earliest, T being the edge that took the
    // command's last word. A pass ends at most once in that window, since no UPDATE can be taken during
    // it, so the word must match the state before the strobe or the one after it, bits 3 and 7 together.
    logic [31:0] command_header = '0;
    logic [31:0] command_payload = '0;
    int command_words = 0;
    logic command_done = 1'b0;
    logic strobe_since_update = 1'b0;
    int response_index = 0;
    int response_length = 0;
    logic status_read = 1'b0;
    int window_pass [2] = '{default: AFTER_RESET};
    logic window_running [2] = '{default: 1'b0};
    logic window_strobe = 1'b0;

    function automatic bit fits_state(input int index, input logic [31:0] word);
        int expected;
        int seen;
        expected = expected_bit(window_pass[index]);
        seen = read_bit(window_pass[index]);
        return word[3] == window_running[index] && (expected == UNKNOWN || expected == int'(word[7]))
               && (seen == UNKNOWN || seen == int'(word[7]));
    endfunction

    function automatic string describe(input int index);
        int expected;
        int seen;
        expected = expected_bit(window_pass[index]);
        seen = read_bit(window_pass[index]);
        if (expected == UNKNOWN)
            expected = seen;
        return $sformatf("bit 3 %0d and bit 7 %s (%s)", window_running[index],
                         expected == UNKNOWN ? "either" : $sformatf("%0d", expected),
                         window_pass[index] == AFTER_RESET ? "after a core reset"
                                                          : $sformatf("pass %0d", window_pass[index]));
    endfunction

    task automatic judge_status(input logic [31:0] word);
        bit old_state;
        bit new_state;
        int pass;
        old_state = fits_state(0, word);
        new_state = window_strobe && fits_state(1, word);
        if (!old_state && !new_state && window_strobe)
            fail($sformatf("STATUS read %08h; expected %s, or after the strobe in the read's window %s", word,
                           describe(0), describe(1)));
        if (!old_state && !new_state)
            fail($sformatf("STATUS read %08h; expected %s", word, describe(0)));
        pass = old_state ? window_pass[0] : window_pass[1];
        if (old_state != new_state && pass != AFTER_RESET && pass >= passes - HISTORY && pass_read[pass % HISTORY] == UNKNOWN)
            pass_read[pass % HISTORY] = int'(word[7]);
    endtask

    always @(posedge core_clk) begin
        logic in_reset;
        logic [7:0] opcode;
        logic ok;
        in_reset = core_reset_fell || (core_rst_n !== 1'b1);
        core_reset_fell = 1'b0;

        if (in_reset) begin
            power_cfg = POWER_CFG_RESET;
            update_cfg = UPDATE_CFG_RESET;
            current_pass = AFTER_RESET;
            update_running = 1'b0;
            command_words = 0;
            command_done = 1'b0;
            response_index = 0;
            status_read = 1'b0;
        end else if (armed) begin
            // Response words, formed in earlier cycles
            if (command_done && pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
                opcode = command_header[31:24];
                if (response_index == 0) begin
                    ok = (pkt_out_data[15:12] == 4'h0);
                    response_length = int'(pkt_out_data[11:0]);
                    status_read = ok && opcode == OP_REG_READ && command_header[7:0] == REG_STATUS && response_length == 1;
                    if (ok && opcode == OP_REG_WRITE && command_header[7:0] == REG_POWER_CFG)
                        power_cfg = command_payload;
                    if (ok && opcode == OP_REG_WRITE && command_header[7:0] == REG_UPDATE_CFG)
                        update_cfg = command_payload;
                    if (ok && (opcode == OP_START || opcode == OP_CLEAR))
                        statistics_epoch = statistics_epoch + 1;
                    if (ok && opcode == OP_UPDATE)
                        update_running = !strobe_since_update;
                end else if (response_index == 1 && status_read) begin
                    judge_status(pkt_out_data);
                end
                response_index = response_index + 1;
                if (pkt_out_last === 1'b1) begin
                    command_done = 1'b0;
                    response_index = 0;
                    status_read = 1'b0;
                end
            end

            // Strobe, seen in the cycle after the edge that loaded bit 7
            if (pwr_step_valid === 1'b1) begin
                take_strobe();
                update_running = 1'b0;
                strobe_since_update = 1'b1;
                if (command_done) begin
                    window_pass[1] = current_pass;
                    window_running[1] = 1'b0;
                    window_strobe = 1'b1;
                end
            end

            // Command words
            if (pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1) begin
                if (command_words == 0)
                    command_header = pkt_in_data;
                if (command_words == 1)
                    command_payload = pkt_in_data;
                command_words = command_words + 1;
                if (pkt_in_last === 1'b1) begin
                    command_words = 0;
                    command_done = 1'b1;
                    response_index = 0;
                    window_pass[0] = current_pass;
                    window_running[0] = update_running;
                    window_strobe = 1'b0;
                    if (command_header[31:24] == OP_UPDATE)
                        strobe_since_update = 1'b0;
                end
            end
        end
    end

endmodule
