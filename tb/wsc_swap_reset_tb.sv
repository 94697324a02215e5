`timescale 1ns/1ps

module wsc_swap_reset_tb;

    // TIMING
    // Inputs change DRIVE_NS after a rising edge of their clock, as in the bench, and outputs are read
    // on the falling edge, half a cycle after the rising edge that updated them.
    localparam real DRIVE_NS = 1.0;
    localparam real POLL_NS = 0.5;
    localparam real RESET_OFFSET_NS = 1.0;
    localparam real WR_PERIOD_NS = 7.57;
    localparam real RD_PERIOD_NS = 7.57;
    localparam int RESET_CORE_CYCLES = 8;
    localparam int RESET_WR_CYCLES = 8;
    localparam int RESPONSE_CYCLES = 2000;
    localparam int WAIT_EDGES = 64;
    localparam int STATUS_POLLS = 40;
    localparam int BURST_WORDS = 24;
    localparam int GAP_PERIODS = 16;               // periods of the write with short gaps
    localparam int GAP_PERIOD_CYCLES = 12;
    localparam int SWAP_AFTER_PERIODS = 2;
    localparam int PERIODS_AFTER_CROSSING = 8;
    localparam int CLOSING_WORDS = 8;

    localparam logic [7:0] OP_REG_READ = 8'h02;
    localparam logic [7:0] OP_SWAP = 8'h14;
    localparam logic [7:0] OP_TABLE_WRITE = 8'h22;
    localparam logic [7:0] REG_STATUS = 8'h01;

    localparam logic [7:0] TABLE_A = 8'hA1;        // first table written, into table 1
    localparam logic [7:0] TABLE_C = 8'hC3;        // into table 0 after the first swap
    localparam logic [7:0] TABLE_B = 8'hB2;        // into table 1 before the swap under test

    // Bursts of 2, 3 and 1 addresses, each followed by a gap of 1, 2 and 3 low cycles (bit 0 first)
    localparam logic [GAP_PERIOD_CYCLES-1:0] GAP_PATTERN = 12'b000_1_00_111_0_11;

    real core_period_ns = 6.45;
    string test_name = "";

    // CLOCKS AND RESETS
    logic core_clk = 1'b0;
    logic rd_clk = 1'b0;
    logic wr_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic rd_rst_n = 1'b1;
    logic wr_rst_n = 1'b1;
    longint core_edges = 0;
    longint wr_edges = 0;
    realtime core_edge_ns = 0.0;
    realtime wr_edge_ns = 0.0;
    int core_resets = 0;

    // DUT PORTS
    logic        rc_valid = 1'b0;
    logic [63:0] rc_sample = '0;
    logic [7:0]  rc_bit = '0;
    logic        wpg_addr_valid = 1'b0;
    logic [7:0]  wpg_addr = '0;
    logic        wpg_entry_valid;
    logic [31:0] wpg_entry;
    logic        pkt_in_valid = 1'b0;
    logic        pkt_in_ready;
    logic [31:0] pkt_in_data = '0;
    logic        pkt_in_last = 1'b0;
    logic        pkt_out_valid;
    logic        pkt_out_ready = 1'b1;
    logic [31:0] pkt_out_data;
    logic        pkt_out_last;
    logic        pwr_step_valid;
    logic [9:0]  pwr_step;
    logic        scan_clk = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    `WSC_TOP dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .rd_clk          (rd_clk),
        .rd_rst_n        (rd_rst_n),
        .rc_valid        (rc_valid),
        .rc_sample       (rc_sample),
        .rc_bit          (rc_bit),
        .wr_clk          (wr_clk),
        .wr_rst_n        (wr_rst_n),
        .wpg_addr_valid  (wpg_addr_valid),
        .wpg_addr        (wpg_addr),
        .wpg_entry_valid (wpg_entry_valid),
        .wpg_entry       (wpg_entry),
        .pkt_in_valid    (pkt_in_valid),
        .pkt_in_ready    (pkt_in_ready),
        .pkt_in_data     (pkt_in_data),
        .pkt_in_last     (pkt_in_last),
        .pkt_out_valid   (pkt_out_valid),
        .pkt_out_ready   (pkt_out_ready),
        .pkt_out_data    (pkt_out_data),
        .pkt_out_last    (pkt_out_last),
        .pwr_step_valid  (pwr_step_valid),
        .pwr_step        (pwr_step),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // The generators count their own rising edges, so that a process woken by an edge sees its number.
    initial begin
        if ($value$plusargs("period_ns=%f", core_period_ns) && core_period_ns <= 2.0 * DRIVE_NS + POLL_NS) begin
            $display("BENCH FAIL: +period_ns=%f is too short", core_period_ns);
            $error("bad period");
            $finish;
        end
        #0.4;
        forever begin
            #(core_period_ns / 2.0);
            core_clk = ~core_clk;
            if (core_clk) begin
                core_edges = core_edges + 1;
                core_edge_ns = $realtime;
            end
        end
    end

    initial begin
        #1.3;
        forever
            #(RD_PERIOD_NS / 2.0) rd_clk = ~rd_clk;
    end

    initial begin
        #2.9;
        forever begin
            #(WR_PERIOD_NS / 2.0);
            wr_clk = ~wr_clk;
            if (wr_clk) begin
                wr_edges = wr_edges + 1;
                wr_edge_ns = $realtime;
            end
        end
    end

    always @(negedge core_rst_n)
        core_resets = core_resets + 1;

    // VERDICT
    bit finished = 1'b0;

    task automatic fail(input string text);
        if (finished)
            return;
        finished = 1'b1;
        $display("ERROR swap reset test %s: %s (at %0.3f ns)", test_name, text, $realtime);
        $display("BENCH FAIL: test %s", test_name);
        $error("test %s failed", test_name);
        $finish;
    endtask

    initial begin
        #200000.0;
        fail("watchdog: no verdict after 200 us");
    end

    // COMMAND AND RESPONSE STREAMS
    // A word counts as transferred on the rising edge after the falling edge that saw it offered, unless
    // a core reset came between. A core reset drops a response that was being sent.
    logic        in_ready_seen = 1'b0;
    logic        out_valid_seen = 1'b0;
    logic [31:0] out_data_seen;
    logic        out_last_seen;
    logic [31:0] response_part[$];
    logic [31:0] response_headers[$];
    logic [31:0] response_values[$];
    int          response_lengths[$];
    logic [7:0]  tag = 8'h40;

    always @(negedge core_clk) begin
        in_ready_seen = (pkt_in_ready === 1'b1);
        out_valid_seen = (pkt_out_valid === 1'b1) && (pkt_out_ready === 1'b1);
        out_data_seen = pkt_out_data;
        out_last_seen = (pkt_out_last === 1'b1);
    end

    always @(negedge core_rst_n) begin
        in_ready_seen = 1'b0;
        out_valid_seen = 1'b0;
        if (response_part.size() > 0)
            $display("note: the core reset dropped %0d words of a response", response_part.size());
        response_part.delete();
    end

    always @(posedge core_clk) begin
        if (out_valid_seen && core_rst_n === 1'b1) begin
            response_part.push_back(out_data_seen);
            if (out_last_seen) begin
                response_headers.push_back(response_part[0]);
                response_values.push_back(response_part.size() > 1 ? response_part[1] : 32'h0);
                response_lengths.push_back(response_part.size());
                response_part.delete();
            end
        end
    end

    // Sends one packet from the next drive point of core_clk. last_edge is the number of the edge that
    // took its last word.
    task automatic send_packet(input logic [31:0] words[$], output longint last_edge);
        int waited;
        @(posedge core_clk);
        #(DRIVE_NS);
        for (int i = 0; i < words.size(); i++) begin
            pkt_in_valid = 1'b1;
            pkt_in_data = words[i];
            pkt_in_last = (i == words.size() - 1);
            waited = 0;
            do begin
                @(posedge core_clk);
                waited = waited + 1;
                if (waited > RESPONSE_CYCLES)
                    fail($sformatf("command word %0d not taken after %0d core_clk cycles", i, RESPONSE_CYCLES));
            end while (!(in_ready_seen && core_rst_n === 1'b1));
            last_edge = core_edges;
            #(DRIVE_NS);
        end
        pkt_in_valid = 1'b0;
        pkt_in_data = '0;
        pkt_in_last = 1'b0;
    endtask

    // Takes the oldest whole response. got is 0 when none came and a core reset since resets_before
    // closed the command.
    task automatic take_response(input int resets_before, output bit got, output logic [31:0] header,
                                 output logic [31:0] value, output int length);
        int waited = 0;
        got = 1'b0;
        while (response_headers.size() == 0) begin
            if (core_resets != resets_before)
                return;
            @(posedge core_clk);
            waited = waited + 1;
            if (waited > RESPONSE_CYCLES)
                fail($sformatf("no response after %0d core_clk cycles", RESPONSE_CYCLES));
        end
        header = response_headers.pop_front();
        value = response_values.pop_front();
        length = response_lengths.pop_front();
        got = 1'b1;
    endtask

    function automatic logic [31:0] header_word(input logic [7:0] opcode, input logic [7:0] command_tag,
                                                input logic [15:0] argument);
        return {opcode, command_tag, argument};
    endfunction

    task automatic check_ok(input string what, input logic [7:0] opcode, input logic [7:0] command_tag,
                            input logic [31:0] header, input int length, input int data_words);
        logic [31:0] expected = {opcode, command_tag, 4'h0, 12'(data_words)};
        if (header !== expected || length != data_words + 1)
            fail($sformatf("%s: response header %08h with %0d words, expected %08h with %0d",
                           what, header, length, expected, data_words + 1));
    endtask

    task automatic read_status(output logic [31:0] status);
        logic [31:0] words[$];
        logic [31:0] header;
        longint last_edge;
        int length;
        int resets_before = core_resets;
        bit got;
        tag = tag + 8'd1;
        words.push_back(header_word(OP_REG_READ, tag, {8'h00, REG_STATUS}));
        send_packet(words, last_edge);
        take_response(resets_before, got, header, status, length);
        if (!got)
            fail("a core reset cut a STATUS read");
        check_ok("REG_READ of STATUS", OP_REG_READ, tag, header, length, 1);
    endtask

    function automatic logic [31:0] table_entry(input logic [7:0] table_mark, input int index);
        logic [7:0] entry = 8'(index);
        return {table_mark, entry, ~entry, entry ^ 8'h5A};
    endfunction

    task automatic table_write(input logic [7:0] table_mark);
        logic [31:0] words[$];
        logic [31:0] header;
        logic [31:0] value;
        longint last_edge;
        int length;
        int resets_before = core_resets;
        bit got;
        tag = tag + 8'd1;
        words.push_back(header_word(OP_TABLE_WRITE, tag, 16'h0000));
        for (int i = 0; i < 256; i++)
            words.push_back(table_entry(table_mark, i));
        send_packet(words, last_edge);
        take_response(resets_before, got, header, value, length);
        if (!got)
            fail("a core reset cut a TABLE_WRITE");
        check_ok("TABLE_WRITE of 256 entries", OP_TABLE_WRITE, tag, header, length, 0);
    endtask

    // STATUS bits 6:4 are table loaded, active table and swap pending. After a joint reset and one SWAP
    // they read 000 (no swap), 101 (pending) or 110 (taken). Every other pattern is a split handshake.
    function automatic string swap_state(input logic [31:0] status);
        case (status[6:4])
            3'b000: return "no swap";
            3'b101: return "swap pending";
            3'b110: return "swap taken";
            default: return "split";
        endcase
    endfunction

    task automatic check_state(input string when, input logic [31:0] status);
        $display("STATUS %08h %s: %s", status, when, swap_state(status));
        if (swap_state(status) == "split")
            fail($sformatf("STATUS %08h %s: pending %b, active table %b, table loaded %b do not agree",
                           status, when, status[4], status[5], status[6]));
        if (status[8] !== 1'b0)
            fail($sformatf("STATUS %08h %s: shadow-incomplete flag set", status, when));
    endtask

    task automatic wait_settled(input string when, output logic [31:0] status);
        int polls = 0;
        do begin
            read_status(status);
            polls = polls + 1;
            if (polls > STATUS_POLLS)
                fail($sformatf("the swap is still pending after %0d STATUS reads %s", STATUS_POLLS, when));
        end while (status[4] === 1'b1);
        check_state(when, status);
    endtask

    // TABLE PORT
    // An address sampled on wr_clk edge k is answered in the cycle from edge k + 2 to k + 3, which the
    // falling edge after k + 2 reads.
    bit          sampled_valid[longint];
    logic [7:0]  sampled_address[longint];
    logic [31:0] answers[longint];
    logic [31:0] expected_entries[longint];        // by the edge that sampled the address
    string       expected_writes[longint];
    int          checked_answers = 0;

    always @(posedge wr_clk) begin
        sampled_valid[wr_edges] = (wpg_addr_valid === 1'b1);
        sampled_address[wr_edges] = wpg_addr;
    end

    always @(negedge wr_clk) begin
        longint source;
        source = wr_edges - 2;
        if (wpg_entry_valid === 1'b1) begin
            if (!sampled_valid.exists(source) || !sampled_valid[source])
                fail($sformatf("wpg_entry_valid high with no address sampled on edge %0d", source));
            answers[source] = wpg_entry;
        end else if (wpg_entry_valid !== 1'b0) begin
            fail("wpg_entry_valid is unknown");
        end else if (wpg_entry !== 32'h0) begin
            fail($sformatf("wpg_entry is %08h while wpg_entry_valid is low", wpg_entry));
        end

        if (expected_entries.exists(source)) begin
            if (wpg_entry_valid !== 1'b1)
                fail($sformatf("%s: address %02h sampled on wr_clk edge %0d got no answer on edge %0d",
                               expected_writes[source], sampled_address[source], source, source + 2));
            else if (wpg_entry !== expected_entries[source])
                fail($sformatf("%s: address %02h sampled on wr_clk edge %0d answered %08h on edge %0d, expected %08h",
                               expected_writes[source], sampled_address[source], source, wpg_entry, source + 2,
                               expected_entries[source]));
            checked_answers = checked_answers + 1;
        end
    end

    function automatic logic [7:0] burst_address(input int index);
        return 8'(index * 37 + 5);
    endfunction

    // Presents BURST_WORDS addresses on consecutive cycles, from the next drive point of wr_clk or, when
    // now is one, from now. The first silent addresses must get no answer, the others an answer from
    // table_mark exactly when in_service is set.
    task automatic address_burst(input string when, input int silent, input bit in_service,
                                 input logic [7:0] table_mark);
        longint first_edge;
        int answered = 0;
        if ($realtime - wr_edge_ns < DRIVE_NS - 0.001 || $realtime - wr_edge_ns > DRIVE_NS + 0.001) begin
            @(posedge wr_clk);
            #(DRIVE_NS);
        end
        for (int i = 0; i < BURST_WORDS; i++) begin
            wpg_addr_valid = 1'b1;
            wpg_addr = burst_address(i);
            @(posedge wr_clk);
            if (i == 0)
                first_edge = wr_edges;
            #(DRIVE_NS);
        end
        wpg_addr_valid = 1'b0;
        wpg_addr = '0;
        repeat (3)
            @(posedge wr_clk);
        @(negedge wr_clk);
        for (int i = 0; i < BURST_WORDS; i++) begin
            longint edge_number = first_edge + i;
            bit expected = in_service && i >= silent;
            bit got = answers.exists(edge_number);
            if (got != expected)
                fail($sformatf("%s: address %02h sampled on wr_clk edge %0d of the burst %s", when,
                               burst_address(i), i + 1, got ? "was answered" : "got no answer"));
            if (got && answers[edge_number] !== table_entry(table_mark, int'(burst_address(i))))
                fail($sformatf("%s: address %02h answered %08h, expected %08h", when, burst_address(i),
                               answers[edge_number], table_entry(table_mark, int'(burst_address(i)))));
            answered = answered + int'(got);
        end
        $display("table port %s: %0d of %0d addresses answered", when, answered, BURST_WORDS);
        @(posedge wr_clk);
        #(DRIVE_NS);
    endtask

    // RESETS
    task automatic joint_reset(input bit with_rd);
        core_rst_n = 1'b0;
        wr_rst_n = 1'b0;
        if (with_rd)
            rd_rst_n = 1'b0;
        repeat (RESET_CORE_CYCLES)
            @(posedge core_clk);
        #(DRIVE_NS);
        core_rst_n = 1'b1;
        @(posedge wr_clk);
        #(DRIVE_NS);
        wr_rst_n = 1'b1;
        if (with_rd) begin
            @(posedge rd_clk);
            #(DRIVE_NS);
            rd_rst_n = 1'b1;
        end
    endtask

    // Polls after every rising edge of the clock for a change of an internal signal and gives the edge
    // on which it changed.
    task automatic wait_wr_request_change(input string when, output realtime edge_ns, output longint edge_number);
        logic previous = dut.u_table_port.request;
        int edges = 0;
        do begin
            @(posedge wr_clk);
            #(POLL_NS);
            edges = edges + 1;
            if (edges > WAIT_EDGES)
                fail($sformatf("u_table_port.request did not change %s", when));
        end while (dut.u_table_port.request === previous);
        edge_ns = wr_edge_ns;
        edge_number = wr_edges;
    endtask

    task automatic wait_core_toggle(output realtime edge_ns);
        logic previous = dut.u_update.request;
        int edges = 0;
        do begin
            @(posedge core_clk);
            #(POLL_NS);
            edges = edges + 1;
            if (edges > WAIT_EDGES)
                fail("u_update.request did not toggle after the SWAP");
        end while (dut.u_update.request === previous);
        edge_ns = core_edge_ns;
    endtask

    task automatic wait_strobe(output realtime edge_ns, output longint edge_number);
        int edges = 0;
        do begin
            @(posedge core_clk);
            #(POLL_NS);
            edges = edges + 1;
            if (edges > WAIT_EDGES)
                fail("u_packet.swap_request did not rise after the SWAP");
        end while (dut.u_packet.swap_request !== 1'b1);
        edge_ns = core_edge_ns;
        edge_number = core_edges;
    endtask

    task automatic delay_to(input realtime target_ns, input string what);
        if (target_ns < $realtime - 0.0005) begin
            fail($sformatf("cannot place %s at %0.3f ns, already past", what, target_ns));
            return;
        end
        #(target_ns - $realtime);
    endtask

    // The number of the last wr_clk edge before the core's request toggled. A wr_clk edge in the same
    // time step as the toggle would leave the crossing to the simulator's order of events, so that fails.
    task automatic wr_edges_before(input realtime toggle_ns, output longint count);
        if (wr_edge_ns == toggle_ns)
            fail("a wr_clk edge coincides with the core's request toggle");
        count = (wr_edge_ns > toggle_ns) ? wr_edges - 1 : wr_edges;
    endtask

    // SCENARIO
    longint strobe_delay;                 // core_clk edges from the SWAP's last word to the strobe
    longint crossing_edges;               // wr_clk edges from the core's toggle to the crossed request

    // A joint reset, a clean swap that measures the pipeline and the crossing, and table 0 written.
    task automatic first_swap();
        logic [31:0] words[$];
        logic [31:0] status;
        logic [31:0] header;
        logic [31:0] value;
        longint last_edge;
        longint strobe_edge;
        longint toggle_count;
        longint request_edge;
        realtime strobe_ns;
        realtime toggle_ns;
        realtime request_ns;
        int length;
        int resets_before;
        bit got;

        #0.2;
        joint_reset(1'b1);

        read_status(status);
        if (status !== 32'h0)
            fail($sformatf("STATUS %08h after the power-on reset, expected 0", status));
        table_write(TABLE_A);

        resets_before = core_resets;
        tag = tag + 8'd1;
        words.push_back(header_word(OP_SWAP, tag, 16'h0000));
        send_packet(words, last_edge);
        wait_strobe(strobe_ns, strobe_edge);
        strobe_delay = strobe_edge - last_edge;
        wait_core_toggle(toggle_ns);
        wr_edges_before(toggle_ns, toggle_count);
        wait_wr_request_change("after the first SWAP", request_ns, request_edge);
        crossing_edges = request_edge - toggle_count;
        $display("timing: the strobe rose %0d core_clk edges after the SWAP's last word, the request crossed %0d wr_clk edges after its toggle",
                 strobe_delay, crossing_edges);
        if (strobe_delay < 1 || crossing_edges < 2)
            fail("the measured strobe delay or crossing is too short to place a reset before it");
        take_response(resets_before, got, header, value, length);
        if (!got)
            fail("the first SWAP got no response");
        check_ok("first SWAP", OP_SWAP, tag, header, length, 0);

        wait_settled("after the first SWAP", status);
        if (status[6:4] !== 3'b110)
            fail("the first SWAP was not taken");
        address_burst("after the first SWAP", 0, 1'b1, TABLE_A);
        table_write(TABLE_C);
    endtask

    // The first swap, then a second joint reset, after which table 1 is written again for the swap
    // under test.
    task automatic prepare();
        logic [31:0] status;

        first_swap();
        joint_reset(1'b0);
        read_status(status);
        if (status !== 32'h0)
            fail($sformatf("STATUS %08h after the joint reset, expected 0", status));
        address_burst("after the joint reset", 0, 1'b0, TABLE_A);
        table_write(TABLE_B);
    endtask

    // Sends the SWAP under test from a drive point and returns with the edge that took it.
    task automatic send_swap(output logic [7:0] swap_tag, output int resets_before, output longint last_edge);
        logic [31:0] words[$];
        resets_before = core_resets;
        tag = tag + 8'd1;
        swap_tag = tag;
        words.push_back(header_word(OP_SWAP, tag, 16'h0000));
        send_packet(words, last_edge);
    endtask

    // WRITE-CLOCK RESET AROUND THE CROSSING
    // placement: 0 one ns after the edge on which the request crossed, 1 one ns before it, 2 one ns
    // before the next edge, the first on which the swap can be taken.
    task automatic write_reset_case(input int placement);
        logic [31:0] status;
        logic [31:0] header;
        logic [31:0] value;
        logic [7:0]  swap_tag;
        longint last_edge;
        longint toggle_count;
        longint request_edge;
        realtime toggle_ns;
        realtime request_ns;
        realtime fall_ns;
        int length;
        int resets_before;
        bit got;
        bit in_service;

        send_swap(swap_tag, resets_before, last_edge);

        if (placement == 1) begin
            wait_core_toggle(toggle_ns);
            wr_edges_before(toggle_ns, toggle_count);
            while (wr_edges < toggle_count + crossing_edges - 1)
                @(posedge wr_clk);
            delay_to(wr_edge_ns + WR_PERIOD_NS - RESET_OFFSET_NS, "the write-clock reset");
            wr_rst_n = 1'b0;
            fall_ns = $realtime;
            wait_wr_request_change("after the SWAP under test", request_ns, request_edge);
            if (request_ns - fall_ns < RESET_OFFSET_NS - 0.001 || request_ns - fall_ns > RESET_OFFSET_NS + 0.001)
                fail($sformatf("the request crossed on the edge at %0.3f ns, not %0.1f ns after the reset fell at %0.3f ns",
                               request_ns, RESET_OFFSET_NS, fall_ns));
        end else begin
            wait_wr_request_change("after the SWAP under test", request_ns, request_edge);
            delay_to(request_ns + (placement == 0 ? RESET_OFFSET_NS : WR_PERIOD_NS - RESET_OFFSET_NS),
                     "the write-clock reset");
            wr_rst_n = 1'b0;
            fall_ns = $realtime;
        end
        $display("wr_rst_n fell at %0.3f ns, the request crossed on the wr_clk edge at %0.3f ns", fall_ns, request_ns);

        take_response(resets_before, got, header, value, length);
        if (!got)
            fail("the SWAP under test got no response");
        check_ok("SWAP under test", OP_SWAP, swap_tag, header, length, 0);

        // The swap can be taken in this reset only on the first edge after its fall, so STATUS read
        // from the fourth edge on, once the acknowledgement has crossed back, stays valid until the
        // burst after the release.
        repeat (4)
            @(posedge wr_clk);
        repeat (3)
            @(posedge core_clk);
        read_status(status);
        check_state("in the write-clock reset", status);
        if (status[6:4] === 3'b000)
            fail("the accepted SWAP was lost");
        in_service = (status[6:4] === 3'b110);
        repeat (RESET_WR_CYCLES)
            @(posedge wr_clk);
        #(DRIVE_NS);
        wr_rst_n = 1'b1;
        $display("wr_rst_n rose at %0.3f ns", $realtime);

        // Addresses from the first edge after the release, which keep the port from taking a swap. Those
        // sampled on the first two edges get no answer.
        address_burst("after the write-clock reset", 2, in_service, TABLE_B);

        wait_settled("after the gap", status);
        if (status[6:4] !== 3'b110)
            fail("the pending swap was lost");
        address_burst("after the gap", 0, 1'b1, TABLE_B);
    endtask

    // CORE RESET AROUND THE STROBE
    // placement: 0 one ns after the edge on which the strobe rose, 1 one ns before it, 2 one ns before
    // the next edge, on which the request and the table-loaded flag load.
    task automatic core_reset_case(input int placement);
        logic [31:0] status;
        logic [31:0] header;
        logic [31:0] value;
        logic [7:0]  swap_tag;
        longint last_edge;
        longint strobe_edge;
        realtime strobe_ns;
        realtime fall_ns;
        int length;
        int resets_before;
        bit got;
        bit swap_ok = 1'b0;

        send_swap(swap_tag, resets_before, last_edge);

        if (placement == 1) begin
            while (core_edges < last_edge + strobe_delay - 1)
                @(posedge core_clk);
            delay_to(core_edge_ns + core_period_ns - RESET_OFFSET_NS, "the core reset");
            core_rst_n = 1'b0;
            fall_ns = $realtime;
            @(posedge core_clk);
            if (core_edges != last_edge + strobe_delay)
                fail("the core reset did not fall before the edge of the strobe");
            $display("core_rst_n fell at %0.3f ns, %0.3f ns before the edge of the strobe",
                     fall_ns, core_edge_ns - fall_ns);
        end else begin
            wait_strobe(strobe_ns, strobe_edge);
            if (strobe_edge != last_edge + strobe_delay)
                fail($sformatf("the strobe rose %0d core_clk edges after the SWAP's last word, %0d in the first SWAP",
                               strobe_edge - last_edge, strobe_delay));
            delay_to(strobe_ns + (placement == 0 ? RESET_OFFSET_NS : core_period_ns - RESET_OFFSET_NS),
                     "the core reset");
            core_rst_n = 1'b0;
            fall_ns = $realtime;
            $display("core_rst_n fell at %0.3f ns, the strobe rose on the core_clk edge at %0.3f ns", fall_ns, strobe_ns);
        end

        repeat (RESET_CORE_CYCLES)
            @(posedge core_clk);
        #(DRIVE_NS);
        core_rst_n = 1'b1;
        $display("core_rst_n rose at %0.3f ns", $realtime);

        // The core reset closes the SWAP. A response that came whole before it must be OK.
        take_response(resets_before, got, header, value, length);
        if (got) begin
            check_ok("SWAP under test", OP_SWAP, swap_tag, header, length, 0);
            swap_ok = 1'b1;
            $display("the SWAP was answered OK before the core reset");
        end else begin
            $display("the core reset cut the SWAP before its response");
        end

        read_status(status);
        check_state("after the core reset", status);
        if (status[4] === 1'b1)
            wait_settled("after the core reset", status);
        if (swap_ok && status[6:4] !== 3'b110)
            fail("the SWAP was answered OK but not taken");
        address_burst("after the core reset", 0, status[6:4] === 3'b110, TABLE_B);

        // A swap that the reset cut is requested again and must then be taken.
        if (status[6:4] === 3'b000) begin
            send_swap(swap_tag, resets_before, last_edge);
            take_response(resets_before, got, header, value, length);
            if (!got)
                fail("the repeated SWAP got no response");
            check_ok("repeated SWAP", OP_SWAP, swap_tag, header, length, 0);
            wait_settled("after the repeated SWAP", status);
            if (status[6:4] !== 3'b110)
                fail("the repeated SWAP was not taken");
            address_burst("after the repeated SWAP", 0, 1'b1, TABLE_B);
        end
    endtask

    // SWAP PENDING THROUGH SHORT GAPS
    // Gaps of one to three low cycles do not end a write, so a swap requested in the middle of one must
    // wait, and every answer comes from the table that was active when the write began. The pattern's
    // last gap of three is followed by one more low cycle, which ends the write, and the next write
    // must then be answered from the new table.
    bit in_short_gaps = 1'b0;
    bit gap_write_done = 1'b0;

    task automatic drive_write_cycle(input bit valid, inout int index, input string write,
                                     input logic [7:0] table_mark);
        wpg_addr_valid = valid;
        wpg_addr = valid ? burst_address(index) : 8'h00;
        @(posedge wr_clk);
        if (valid) begin
            expected_entries[wr_edges] = table_entry(table_mark, int'(wpg_addr));
            expected_writes[wr_edges] = write;
            index = index + 1;
        end
        #(DRIVE_NS);
    endtask

    task automatic gap_write();
        int index = 0;
        @(posedge wr_clk);
        #(DRIVE_NS);

        in_short_gaps = 1'b1;
        for (int cycle = 0; cycle < GAP_PERIODS * GAP_PERIOD_CYCLES; cycle++)
            drive_write_cycle(GAP_PATTERN[cycle % GAP_PERIOD_CYCLES], index, "write with short gaps", TABLE_A);
        in_short_gaps = 1'b0;

        drive_write_cycle(1'b0, index, "", TABLE_A);
        for (int i = 0; i < CLOSING_WORDS; i++)
            drive_write_cycle(1'b1, index, "write after a gap of four", TABLE_C);
        repeat (3)
            drive_write_cycle(1'b0, index, "", TABLE_C);
        gap_write_done = 1'b1;
    endtask

    task automatic short_gaps_case();
        logic [31:0] status;
        logic [31:0] header;
        logic [31:0] value;
        logic [7:0]  swap_tag;
        longint write_edge;
        longint last_edge;
        longint request_edge;
        realtime request_ns;
        int length;
        int resets_before;
        bit got;

        first_swap();
        read_status(status);
        if (status[6:4] !== 3'b110 || status[8] !== 1'b0)
            fail($sformatf("STATUS %08h before the write, expected table 1 in service and no swap pending", status));

        fork
            gap_write();
        join_none
        wait (in_short_gaps);
        write_edge = wr_edges;
        repeat (SWAP_AFTER_PERIODS * GAP_PERIOD_CYCLES)
            @(posedge wr_clk);

        send_swap(swap_tag, resets_before, last_edge);
        wait_wr_request_change("after the SWAP in the write", request_ns, request_edge);
        take_response(resets_before, got, header, value, length);
        if (!got)
            fail("the SWAP in the write got no response");
        check_ok("SWAP in the write", OP_SWAP, swap_tag, header, length, 0);
        $display("the request crossed on wr_clk edge %0d, %0d edges into the write", request_edge,
                 request_edge - write_edge);

        // Every gap length has passed several times since the request crossed.
        while (wr_edges < request_edge + PERIODS_AFTER_CROSSING * GAP_PERIOD_CYCLES)
            @(posedge wr_clk);
        read_status(status);
        $display("STATUS %08h in the write, wr_clk edge %0d", status, wr_edges);
        if (!in_short_gaps)
            fail("the short gaps ended before STATUS was read in the write");
        if (status[6:4] !== 3'b111)
            fail($sformatf("STATUS %08h in the write: expected table 1 active and the swap pending", status));

        wait (gap_write_done);
        read_status(status);
        $display("STATUS %08h after the write", status);
        if (status[6:4] !== 3'b100 || status[8] !== 1'b0)
            fail($sformatf("STATUS %08h after the write: expected table 0 active and no swap pending", status));
        if (checked_answers != expected_entries.size())
            fail($sformatf("%0d answers checked for %0d addresses", checked_answers, expected_entries.size()));
        $display("table port: %0d addresses of the two writes answered as expected", checked_answers);
    endtask

    // RUN
    bit write_side = 1'b0;
    bit short_gaps = 1'b0;
    int placement = -1;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            fail("no +test given");
        case (test_name)
            "write_reset_after_request":  begin write_side = 1'b1; placement = 0; end
            "write_reset_before_request": begin write_side = 1'b1; placement = 1; end
            "write_reset_before_take":    begin write_side = 1'b1; placement = 2; end
            "core_reset_after_strobe":    placement = 0;
            "core_reset_before_strobe":   placement = 1;
            "core_reset_before_load":     placement = 2;
            "short_gaps":                 short_gaps = 1'b1;
            default: fail("unknown test");
        endcase
        if (short_gaps) begin
            short_gaps_case();
        end else begin
            prepare();
            if (write_side)
                write_reset_case(placement);
            else
                core_reset_case(placement);
        end
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH PASS");
            $finish;
        end
    end

endmodule
