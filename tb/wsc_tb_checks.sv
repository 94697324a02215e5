`timescale 1ns/1ps

module wsc_tb_checks (
    input  logic        enable,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wpg_addr_valid,
    input  logic [7:0]  wpg_addr,
    input  logic        wpg_entry_valid,
    input  logic [31:0] wpg_entry,
    input  logic        pkt_in_valid,
    input  logic        pkt_in_ready,
    input  logic [31:0] pkt_in_data,
    input  logic        pkt_in_last,
    input  logic        pkt_out_valid,
    input  logic        pkt_out_ready,
    input  logic [31:0] pkt_out_data,
    input  logic        pkt_out_last,
    input  logic        pwr_step_valid,
    input  logic [9:0]  pwr_step,
    output int          errors
);

    localparam int NO = 0;
    localparam int MAYBE = 1;
    localparam int YES = 2;
    localparam int MESSAGES = 10;

    initial errors = 0;

    function automatic void report(input string text);
        errors = errors + 1;
        if (errors <= MESSAGES)
            $display("ERROR port check: %s (at %0t)", text, $realtime);
    endfunction

    // RESET HISTORY
    // Bit 0 is set when the reset was asserted at any time since the previous edge of its clock, bit 1
    // for the cycle before.
    logic core_reset_fell = 1'b0;
    logic core_reset_was_low = 1'b1;
    logic [1:0] core_reset_recent = 2'b11;
    logic wr_reset_fell = 1'b0;
    logic wr_reset_was_low = 1'b1;
    logic [5:0] wr_reset_recent = 6'h3F;

    always @(negedge core_rst_n)
        core_reset_fell = 1'b1;

    always @(negedge wr_rst_n)
        wr_reset_fell = 1'b1;

    // TABLE HANDSHAKE
    // Whether an address finds a table in service: NO after core_clk and wr_clk were reset together,
    // MAYBE while a SWAP taken since then may not have reached the table port, YES once an answer was
    // seen or the swap must have been taken. The interface bounds only the gap before a swap, not the
    // synchronizer, so the bench allows three core cycles and six wr_clk cycles after the SWAP response
    // and then waits for an edge with four idle samples before it.
    int served = NO;
    int core_cycles_since_swap = 0;
    int wr_cycles_settled = 0;
    bit swap_waiting = 1'b0;

    always @(core_rst_n or wr_rst_n)
        if (core_rst_n === 1'b0 && wr_rst_n === 1'b0) begin
            served = NO;
            swap_waiting = 1'b0;
        end

    // CORE STREAMS
    logic [31:0] command_header = '0;
    bit command_open = 1'b0;
    bit response_owed = 1'b0;
    bit ready_due = 1'b0;
    int response_index = 0;
    int response_length = 0;
    logic previous_strobe = 1'b0;
    logic [9:0] previous_step = '0;

    always @(posedge core_clk) begin
        logic in_reset;
        logic just_released;
        in_reset = core_reset_fell || core_reset_was_low || (core_rst_n !== 1'b1);
        core_reset_recent = {core_reset_recent[0], in_reset};
        core_reset_fell = 1'b0;
        core_reset_was_low = (core_rst_n !== 1'b1);
        just_released = core_reset_recent[1];
        if (swap_waiting)
            core_cycles_since_swap = core_cycles_since_swap + 1;

        if (enable) begin
            // Control outputs are never unknown.
            if ($isunknown(pkt_in_ready) || $isunknown(pkt_out_valid) || $isunknown(pkt_out_last) || $isunknown(pwr_step_valid))
                report($sformatf("unknown control output: pkt_in_ready %b, pkt_out_valid %b, pkt_out_last %b, pwr_step_valid %b",
                                 pkt_in_ready, pkt_out_valid, pkt_out_last, pwr_step_valid));

            // No command is accepted in reset or on the two edges after it.
            if ((in_reset || just_released) && pkt_in_ready !== 1'b0)
                report($sformatf("pkt_in_ready is %b within two edges of a core reset", pkt_in_ready));

            if (pkt_out_valid !== 1'b1 && pkt_out_data !== 32'h0)
                report($sformatf("pkt_out_data is %08h while pkt_out_valid is low", pkt_out_data));
            if (pkt_out_valid === 1'b1 && $isunknown(pkt_out_data))
                report("pkt_out_data is unknown while pkt_out_valid is high");

            // Power step
            if (pwr_step_valid === 1'b1 && previous_strobe === 1'b1)
                report("pwr_step_valid is high for two cycles");
            if (in_reset && (pwr_step !== 10'h0 || pwr_step_valid !== 1'b0))
                report($sformatf("pwr_step %03h, pwr_step_valid %b in core reset", pwr_step, pwr_step_valid));
            if (!in_reset && pwr_step !== previous_step && pwr_step_valid !== 1'b1)
                report($sformatf("pwr_step changed from %03h to %03h without pwr_step_valid", previous_step, pwr_step));

            // One command at a time
            if (response_owed && pkt_in_ready !== 1'b0)
                report("pkt_in_ready is high while a response is owed");
            if (ready_due && !in_reset && pkt_in_ready !== 1'b1)
                report("pkt_in_ready is low in the cycle after a response ended");
        end
        ready_due = 1'b0;
        previous_strobe = pwr_step_valid;
        previous_step = pwr_step;

        if (in_reset) begin
            command_open = 1'b0;
            response_owed = 1'b0;
            response_index = 0;
        end else if (enable) begin
            if (pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1) begin
                if (!command_open)
                    command_header = pkt_in_data;
                command_open = (pkt_in_last !== 1'b1);
                if (pkt_in_last === 1'b1)
                    response_owed = 1'b1;
            end
            if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
                if (!response_owed) begin
                    report($sformatf("response word %08h without a command", pkt_out_data));
                end else if (response_index == 0) begin
                    if (pkt_out_data[31:16] !== command_header[31:16])
                        report($sformatf("response header %08h does not echo the opcode and tag of command %08h",
                                         pkt_out_data, command_header));
                    if (pkt_out_data[15:12] != 4'h0 && pkt_out_data[11:0] != 12'h0)
                        report($sformatf("response header %08h has data words with a status other than OK", pkt_out_data));
                    response_length = int'(pkt_out_data[11:0]);
                    if (command_header[31:24] == 8'h14 && pkt_out_data[15:12] == 4'h0) begin
                        swap_waiting = 1'b1;
                        core_cycles_since_swap = 0;
                        wr_cycles_settled = 0;
                        if (served == NO)
                            served = MAYBE;
                    end
                end
                if (response_owed) begin
                    if ((pkt_out_last === 1'b1) != (response_index == response_length))
                        report($sformatf("pkt_out_last is %b on word %0d of a response of %0d data words",
                                         pkt_out_last, response_index, response_length));
                    response_index = response_index + 1;
                    if (pkt_out_last === 1'b1) begin
                        response_owed = 1'b0;
                        response_index = 0;
                        ready_due = 1'b1;
                    end
                end
            end
        end
    end

    // TABLE PORT
    // Slot k of the history holds the address sampled k edges ago, with whether it may be answered.
    logic [3:0] idle_samples = '0;
    logic [3:0] sampled_valid = '0;
    logic [3:0] sampled_eligible = '0;
    logic [7:0] sampled_addr[4] = '{default: 8'h0};

    always @(posedge wr_clk) begin
        logic in_reset;
        logic answered;
        logic expected;
        in_reset = wr_reset_fell || wr_reset_was_low || (wr_rst_n !== 1'b1);
        wr_reset_recent = {wr_reset_recent[4:0], in_reset};
        wr_reset_fell = 1'b0;
        wr_reset_was_low = (wr_rst_n !== 1'b1);

        // The address sampled now, and what it may expect
        for (int k = 3; k > 0; k--) begin
            sampled_valid[k] = sampled_valid[k - 1];
            sampled_eligible[k] = sampled_eligible[k - 1];
            sampled_addr[k] = sampled_addr[k - 1];
        end
        if (swap_waiting && core_cycles_since_swap >= 3)
            wr_cycles_settled = wr_cycles_settled + 1;
        if (served == MAYBE && swap_waiting && wr_cycles_settled >= 6 && idle_samples == 4'hF && wr_reset_recent == 6'h0)
            served = YES;
        if (served == YES)
            swap_waiting = 1'b0;
        sampled_valid[0] = (wpg_addr_valid === 1'b1);
        sampled_addr[0] = wpg_addr;
        sampled_eligible[0] = (served == YES) && (wr_reset_recent[1:0] == 2'b00);
        idle_samples = {idle_samples[2:0], wpg_addr_valid !== 1'b1};

        // The answer to the address sampled three edges ago
        answered = (wpg_entry_valid === 1'b1);
        expected = sampled_valid[3] && sampled_eligible[3] && (wr_reset_recent[2:0] == 3'b000);
        if (enable) begin
            if ($isunknown(wpg_entry_valid))
                report("wpg_entry_valid is unknown");
            if (wpg_entry_valid !== 1'b1 && wpg_entry !== 32'h0)
                report($sformatf("wpg_entry is %08h while wpg_entry_valid is low", wpg_entry));
            if (answered && $isunknown(wpg_entry))
                report("wpg_entry is unknown while wpg_entry_valid is high");
            if (answered && !sampled_valid[3])
                report("wpg_entry_valid is high, but no address was sampled three edges before");
            if (answered && wr_reset_recent[2:0] != 3'b000)
                report("wpg_entry_valid is high across a wr_clk reset");
            if (answered && sampled_valid[3] && served == NO)
                report($sformatf("address %02h answered before any swap", sampled_addr[3]));
            if (expected && !answered)
                report($sformatf("address %02h not answered in the cycle from edge k + 2 to k + 3", sampled_addr[3]));
        end
        if (served == MAYBE && answered)
            served = YES;
    end

endmodule
