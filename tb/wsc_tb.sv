`timescale 1ns/1ps

module wsc_tb;

    // TIMING
    // Inputs change DRIVE_NS after an edge of their clock, and script operations that wait for a clock
    // end STEP_NS after its edge. Verilator evaluates a register behind the clock mux after a
    // nonblocking assignment made on the same edge, so driving on the edge itself would race.
    localparam real DRIVE_NS = 1.0;
    localparam real STEP_NS = 0.5;
    localparam real RD_PERIOD_NS = 7.57;
    localparam real WR_PERIOD_NS = 7.57;
    localparam int CORE = 0;
    localparam int RD = 1;
    localparam int WR = 2;

    real core_period_ns = 6.45;
    real watchdog_us = 1000.0;
    int response_cycles = 20000;
    int backpressure_pct = 0;
    int unsigned random_state = 32'h1;

    // CLOCKS AND RESETS
    logic core_clk = 1'b0;
    logic rd_clk = 1'b0;
    logic wr_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic core_clock_on = 1'b1;
    logic wr_clock_on = 1'b1;
    logic rd_clock_on = 1'b1;
    logic core_rst_n = 1'b1;
    logic rd_rst_n = 1'b1;
    logic wr_rst_n = 1'b1;
    real core_edge_ns = 0.0;
    real rd_edge_ns = 0.0;
    real wr_edge_ns = 0.0;
    longint core_cycles = 0;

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
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    wsc_top dut (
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

    // PORT CHECKS
    logic checks_on = 1'b0;
    int check_errors;

    wsc_tb_checks u_checks (
        .enable          (checks_on),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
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
        .errors          (check_errors)
    );

    // The three functional clocks start at unrelated phases. Each generator notes its rising edges
    // itself, so that a process woken by the edge already sees the new time. A stopped clock rests low
    // and restarts on its own grid.
    initial begin
        if ($value$plusargs("period_ns=%f", core_period_ns)) begin
            if (core_period_ns <= 2.0 * DRIVE_NS) begin
                $display("BENCH FAIL: +period_ns=%f is too short", core_period_ns);
                $error("bad period");
                $finish;
            end
        end
        #0.4;
        forever begin
            #(core_period_ns / 2.0);
            if (core_clk || core_clock_on) begin
                core_clk = ~core_clk;
                if (core_clk) begin
                    core_edge_ns = $realtime;
                    core_cycles = core_cycles + 1;
                end
            end
        end
    end

    initial begin
        #1.3;
        forever begin
            #(RD_PERIOD_NS / 2.0);
            if (rd_clk || rd_clock_on) begin
                rd_clk = ~rd_clk;
                if (rd_clk)
                    rd_edge_ns = $realtime;
            end
        end
    end

    initial begin
        #2.9;
        forever begin
            #(WR_PERIOD_NS / 2.0);
            if (wr_clk || wr_clock_on) begin
                wr_clk = ~wr_clk;
                if (wr_clk)
                    wr_edge_ns = $realtime;
            end
        end
    end

    // VERDICT
    string test_name = "";
    int current_line = 0;
    int errors = 0;
    bit finished = 1'b0;

    task automatic finish_fail(input string reason);
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH FAIL: test %s, %s", test_name, reason);
            $error("test %s failed", test_name);
            $finish;
        end
    endtask

    task automatic mismatch(input string text);
        errors = errors + 1;
        $display("ERROR line %0d of %s.case: %s (at %0t)", current_line, test_name, text, $realtime);
    endtask

    always @(check_errors)
        if (check_errors > 0)
            finish_fail($sformatf("a port check failed during line %0d", current_line));

    initial begin
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        while ($realtime < watchdog_us * 1000.0)
            #1000.0;
        finish_fail($sformatf("watchdog: no verdict after %0.1f us, at line %0d", watchdog_us, current_line));
    end

    // RANDOM BACK-PRESSURE
    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    always @(posedge core_clk) begin
        #(DRIVE_NS);
        if (backpressure_pct <= 0)
            pkt_out_ready = 1'b1;
        else
            pkt_out_ready = (next_random() % 100) >= backpressure_pct;
    end

    // CLOCK POINTS
    task automatic wait_edge(input int domain);
        case (domain)
            CORE: @(posedge core_clk);
            RD: @(posedge rd_clk);
            default: @(posedge wr_clk);
        endcase
    endtask

    // Waits for the first point at or after now that lies offset after an edge of the clock.
    task automatic wait_point(input int domain, input real offset);
        real last;
        logic level;
        case (domain)
            CORE: begin last = core_edge_ns; level = core_clk; end
            RD: begin last = rd_edge_ns; level = rd_clk; end
            default: begin last = wr_edge_ns; level = wr_clk; end
        endcase
        if (level && $realtime - last < offset + 0.001) begin
            if ($realtime - last < offset - 0.001)
                #(last + offset - $realtime);
        end else begin
            wait_edge(domain);
            #(offset);
        end
    endtask

    task automatic wait_cycles(input int domain, input int count);
        repeat (count)
            wait_edge(domain);
        #(STEP_NS);
    endtask

    // SCRIPT TOKENS
    string tokens[$];

    function automatic void split_line(input string text);
        string word = "";
        tokens.delete();
        for (int i = 0; i < text.len(); i++) begin
            byte c = text.getc(i);
            if (c == 8'h20 || c == 8'h09 || c == 8'h0a || c == 8'h0d) begin
                if (word.len() > 0)
                    tokens.push_back(word);
                word = "";
            end else begin
                word = {word, string'(c)};
            end
        end
        if (word.len() > 0)
            tokens.push_back(word);
    endfunction

    function automatic bit parse_hex(input string text, output logic [71:0] value);
        value = '0;
        if (text.len() == 0 || text.len() > 18)
            return 1'b0;
        for (int i = 0; i < text.len(); i++) begin
            byte c = text.getc(i);
            logic [3:0] nibble;
            if (c >= 8'h30 && c <= 8'h39)
                nibble = 4'(c - 8'h30);
            else if (c >= 8'h61 && c <= 8'h66)
                nibble = 4'(c - 8'h61 + 10);
            else if (c >= 8'h41 && c <= 8'h46)
                nibble = 4'(c - 8'h41 + 10);
            else
                return 1'b0;
            value = {value[67:0], nibble};
        end
        return 1'b1;
    endfunction

    function automatic bit parse_decimal(input string text, output int value);
        value = 0;
        if (text.len() == 0 || text.len() > 9)
            return 1'b0;
        for (int i = 0; i < text.len(); i++) begin
            byte c = text.getc(i);
            if (c < 8'h30 || c > 8'h39)
                return 1'b0;
            value = value * 10 + int'(c - 8'h30);
        end
        return 1'b1;
    endfunction

    // Token readers. A token that does not parse ends the run.
    function automatic logic [71:0] hex_token(input int index);
        logic [71:0] value;
        if (index >= tokens.size() || !parse_hex(tokens[index], value)) begin
            errors = errors + 1;
            $display("ERROR line %0d of %s.case: field %0d is not a hexadecimal number", current_line, test_name, index);
        end
        return value;
    endfunction

    function automatic logic [31:0] word_token(input int index);
        logic [71:0] value = hex_token(index);
        return value[31:0];
    endfunction

    function automatic logic [7:0] byte_token(input int index);
        logic [71:0] value = hex_token(index);
        return value[7:0];
    endfunction

    function automatic int decimal_token(input int index);
        int value;
        if (index >= tokens.size() || !parse_decimal(tokens[index], value)) begin
            errors = errors + 1;
            $display("ERROR line %0d of %s.case: field %0d is not a decimal number", current_line, test_name, index);
        end
        return value;
    endfunction

    // WORD FILES
    string cases_dir = "tests/cases";
    string words_name = "";
    logic [71:0] words[$];

    task automatic load_words(input string name);
        string path;
        string text;
        int file;
        logic [71:0] value;
        if (name == words_name)
            return;
        path = {cases_dir, "/", name};
        file = $fopen(path, "r");
        if (file == 0) begin
            path = {cases_dir, "/", name, ".words"};
            file = $fopen(path, "r");
        end
        if (file == 0) begin
            mismatch($sformatf("word file %s not found", name));
            return;
        end
        words.delete();
        while ($fgets(text, file) > 0) begin
            split_line(text);
            if (tokens.size() == 0 || tokens[0].getc(0) == 8'h23 || tokens[0].substr(0, 1) == "//")
                continue;
            if (!parse_hex(tokens[0], value)) begin
                mismatch($sformatf("%s word %0d does not parse: %s", name, words.size(), tokens[0]));
                break;
            end
            words.push_back(value);
        end
        $fclose(file);
        words_name = name;
    endtask

    // READ-CHANNEL STREAM
    bit stream_busy = 1'b0;

    task automatic stream_words(input int first, input int count, input int gap);
        wait_point(RD, DRIVE_NS);
        for (int i = 0; i < count; i++) begin
            rc_valid = 1'b1;
            {rc_bit, rc_sample} = words[first + i];
            wait_edge(RD);
            #(DRIVE_NS);
            if (gap > 0 || i == count - 1) begin
                rc_valid = 1'b0;
                rc_bit = '0;
                rc_sample = '0;
                repeat (gap) begin
                    wait_edge(RD);
                    #(DRIVE_NS);
                end
            end
        end
        stream_busy = 1'b0;
    endtask

    // RESETS
    // A reset is released on the drive point after its last cycle, and the script goes on from there,
    // so the next operation can act in the first cycle after the release.
    task automatic reset_pulse(input string domain, input int cycles);
        case (domain)
            "rd": begin
                rd_rst_n = 1'b0;
                repeat (cycles) wait_edge(RD);
                #(DRIVE_NS);
                rd_rst_n = 1'b1;
            end
            "core": begin
                core_rst_n = 1'b0;
                repeat (cycles) wait_edge(CORE);
                #(DRIVE_NS);
                core_rst_n = 1'b1;
            end
            "wr": begin
                wr_rst_n = 1'b0;
                repeat (cycles) wait_edge(WR);
                #(DRIVE_NS);
                wr_rst_n = 1'b1;
            end
            default: begin
                core_rst_n = 1'b0;
                wr_rst_n = 1'b0;
                repeat (cycles) wait_edge(CORE);
                #(DRIVE_NS);
                core_rst_n = 1'b1;
                wait_point(WR, DRIVE_NS);
                wr_rst_n = 1'b1;
            end
        endcase
    endtask

    // TABLE PORT
    int wpg_sequence = 0;
    real wpg_drive_ns = -1.0;
    bit wpg_stream_busy = 1'b0;
    int wpg_checks_busy = 0;
    logic [31:0] expected_table[256];
    int expected_table_number = -1;

    // Presents one address for one cycle. The answer is read three edges after the edge that samples
    // the address, which is the cycle from edge k + 2 to edge k + 3.
    task automatic wpg_present(input logic [7:0] address, input bit check, input logic expect_valid,
                               input logic [31:0] expect_entry, input bit entry_any, input int line);
        int mine;
        wait_point(WR, DRIVE_NS);
        if ($realtime - wpg_drive_ns < 0.001) begin
            wait_edge(WR);
            #(DRIVE_NS);
        end
        wpg_drive_ns = $realtime;
        wpg_sequence = wpg_sequence + 1;
        mine = wpg_sequence;
        wpg_addr_valid = 1'b1;
        wpg_addr = address;
        wpg_checks_busy = wpg_checks_busy + 1;
        fork
            wpg_answer(mine, address, check, expect_valid, expect_entry, entry_any, line);
        join_none
    endtask

    task automatic wpg_answer(input int mine, input logic [7:0] address, input bit check, input logic expect_valid,
                              input logic [31:0] expect_entry, input bit entry_any, input int line);
        wait_edge(WR);
        #(DRIVE_NS);
        if (wpg_sequence == mine) begin
            wpg_addr_valid = 1'b0;
            wpg_addr = '0;
        end
        repeat (3) wait_edge(WR);
        if (check) begin
            if (wpg_entry_valid !== expect_valid) begin
                errors = errors + 1;
                $display("ERROR line %0d of %s.case: address %02h: wpg_entry_valid expected %b, got %b (at %0t)",
                         line, test_name, address, expect_valid, wpg_entry_valid, $realtime);
            end else if (expect_valid === 1'b1 && !entry_any && wpg_entry !== expect_entry) begin
                errors = errors + 1;
                $display("ERROR line %0d of %s.case: address %02h: wpg_entry expected %08h, got %08h (at %0t)",
                         line, test_name, address, expect_entry, wpg_entry, $realtime);
            end
        end
        wpg_checks_busy = wpg_checks_busy - 1;
    endtask

    // COMMAND AND RESPONSE STREAMS
    logic [31:0] response_words[$];
    int response_lengths[$];
    longint response_end_cycles[$];
    int response_partial = 0;
    longint command_cycle = -1;          // edge that took the last word of the latest command
    longint response_cycle = -1;         // edge that took the last word of the latest response

    // Outputs are judged only once the core reset has been released, since registers with no falling
    // reset edge take their reset on the first clock edge.
    always @(posedge core_clk) begin
        if (core_rst_n === 1'b1 && pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
            response_words.push_back(pkt_out_data);
            response_partial = response_partial + 1;
            if (pkt_out_last === 1'b1) begin
                response_lengths.push_back(response_partial);
                response_end_cycles.push_back(core_cycles);
                response_partial = 0;
            end
        end
        // A core reset drops the response that was being sent.
        if (core_rst_n !== 1'b1 && response_partial > 0) begin
            $display("note: core reset dropped %0d words of a response", response_partial);
            repeat (response_partial) void'(response_words.pop_back());
            response_partial = 0;
        end
    end

    task automatic send_packet(input logic [31:0] packet[$]);
        int waited;
        wait_point(CORE, DRIVE_NS);
        for (int i = 0; i < packet.size(); i++) begin
            pkt_in_valid = 1'b1;
            pkt_in_data = packet[i];
            pkt_in_last = (i == packet.size() - 1);
            waited = 0;
            do begin
                wait_edge(CORE);
                waited = waited + 1;
                if (waited > response_cycles) begin
                    mismatch($sformatf("command word %0d not taken after %0d cycles", i, response_cycles));
                    return;
                end
            end while (pkt_in_ready !== 1'b1);
            #(DRIVE_NS);
        end
        command_cycle = core_cycles;
        pkt_in_valid = 1'b0;
        pkt_in_data = '0;
        pkt_in_last = 1'b0;
    endtask

    task automatic receive_packet(output logic [31:0] packet[$], output bit received);
        int waited = 0;
        packet.delete();
        received = 1'b0;
        while (response_lengths.size() == 0) begin
            wait_edge(CORE);
            waited = waited + 1;
            if (waited > response_cycles) begin
                mismatch($sformatf("no response after %0d cycles", response_cycles));
                return;
            end
        end
        repeat (response_lengths.pop_front())
            packet.push_back(response_words.pop_front());
        response_cycle = response_end_cycles.pop_front();
        received = 1'b1;
        if (waited > 0)
            #(STEP_NS);
        else
            wait_point(CORE, STEP_NS);
    endtask

    logic [7:0] bench_tag = 8'hA0;

    // Reads one register by REG_READ. ok is 0 after any fault, which has been reported.
    task automatic read_register(input logic [7:0] index, output logic [31:0] value, output bit ok);
        logic [31:0] packet[$];
        logic [31:0] command[$];
        logic [31:0] header;
        bit received;
        value = '0;
        ok = 1'b0;
        bench_tag = bench_tag + 8'd1;
        command.push_back({8'h02, bench_tag, 8'h00, index});
        send_packet(command);
        receive_packet(packet, received);
        if (!received)
            return;
        header = packet[0];
        if (header !== {8'h02, bench_tag, 4'h0, 12'd1} || packet.size() != 2) begin
            mismatch($sformatf("REG_READ of register %02h: header expected %08h with one data word, got %08h with %0d words",
                               index, {8'h02, bench_tag, 4'h0, 12'd1}, header, packet.size() - 1));
            return;
        end
        value = packet[1];
        ok = 1'b1;
    endtask

    // OPERATIONS
    logic [31:0] pending_command[$];
    bit command_open = 1'b0;

    task automatic do_command();
        pending_command.delete();
        if (tokens.size() < 2)
            mismatch("CMD has no words");
        for (int i = 1; i < tokens.size(); i++)
            pending_command.push_back(word_token(i));
        if (errors > 0)
            return;
        send_packet(pending_command);
        command_open = 1'b1;
    endtask

    task automatic do_response();
        logic [31:0] packet[$];
        logic [31:0] expect_words[$];
        bit expect_any[$];
        bit received;
        if (!command_open) begin
            mismatch("RSP without a CMD before it");
            return;
        end
        command_open = 1'b0;
        for (int i = 1; i < tokens.size(); i++) begin
            expect_any.push_back(tokens[i] == "*");
            expect_words.push_back((tokens[i] == "*") ? 32'h0 : word_token(i));
        end
        if (errors > 0)
            return;
        receive_packet(packet, received);
        if (!received)
            return;
        if (packet.size() != expect_words.size())
            mismatch($sformatf("response has %0d words, expected %0d", packet.size(), expect_words.size()));
        for (int i = 0; i < expect_words.size() && i < packet.size(); i++)
            if (!expect_any[i] && packet[i] !== expect_words[i])
                mismatch($sformatf("response word %0d: expected %08h, got %08h", i, expect_words[i], packet[i]));
    endtask

    task automatic do_poll();
        logic [7:0] index = byte_token(1);
        logic [31:0] mask = word_token(2);
        logic [31:0] value = word_token(3);
        int timeout = decimal_token(4);
        longint start = core_cycles;
        logic [31:0] data;
        bit ok;
        // With a second mask, every read before the match must show the bits of that mask at their value
        // before, and the read that matches at their value after: the two sets of bits change on one edge.
        bit paired = (tokens.size() == 8);
        logic [31:0] pair_mask = paired ? word_token(5) : '0;
        logic [31:0] pair_before = paired ? word_token(6) : '0;
        logic [31:0] pair_after = paired ? word_token(7) : '0;
        int reads = 0;
        if (errors > 0)
            return;
        forever begin
            read_register(index, data, ok);
            if (!ok)
                return;
            reads = reads + 1;
            if ((data & mask) == value) begin
                if (paired && (data & pair_mask) != pair_after)
                    mismatch($sformatf("POLL of register %02h: (data & %08h) expected %08h in the read that matched, got %08h (read %0d)",
                                       index, pair_mask, pair_after, data & pair_mask, reads));
                return;
            end
            if (paired && (data & pair_mask) != pair_before) begin
                mismatch($sformatf("POLL of register %02h: (data & %08h) expected %08h before the match, got %08h with (data & %08h) = %08h (read %0d)",
                                   index, pair_mask, pair_before, data & pair_mask, mask, data & mask, reads));
                return;
            end
            if (core_cycles - start > timeout) begin
                mismatch($sformatf("POLL of register %02h: (data & %08h) expected %08h, last read %08h after %0d cycles",
                                   index, mask, value, data, timeout));
                return;
            end
        end
    endtask

    // A read samples the register somewhere from the cycle before the edge that takes its command to the
    // cycle before the edge that takes its data word, as the design's pipeline decides. A read that still
    // sees the bits puts the fall at or after its command edge, and the first read that no longer sees them
    // puts it before its data edge. The run fails only when these bounds miss the expected window.
    longint mark_cycle = -1;             // command edge recorded by MARK, for a later FALL

    task automatic do_fall(input bit from_mark);
        logic [7:0] index = byte_token(1);
        logic [31:0] mask = word_token(2);
        int first = decimal_token(3);
        int last = decimal_token(4);
        longint start = from_mark ? mark_cycle : command_cycle;
        longint earliest = 0;
        longint latest;
        logic [31:0] data;
        bit ok;
        if (tokens.size() != 5) begin
            mismatch("FALL takes a register, mask, first and last cycle");
            return;
        end
        if (start < 0)
            mismatch("FALL before any command, or FALL_MARK before MARK");
        if (errors > 0)
            return;
        forever begin
            read_register(index, data, ok);
            if (!ok)
                return;
            if ((data & mask) == 0)
                break;
            earliest = command_cycle - start;
            if (earliest > last) begin
                mismatch($sformatf("FALL of register %02h: bits %08h still set on a read taken %0d cycles after the command, expected to fall by cycle %0d",
                                   index, data & mask, earliest, last));
                return;
            end
        end
        latest = response_cycle - 1 - start;
        $display("fall of register %02h mask %08h: %0d to %0d cycles after the command", index, mask, earliest, latest);
        if (latest < first)
            mismatch($sformatf("FALL of register %02h: bits %08h fell %0d to %0d cycles after the command, expected %0d to %0d",
                               index, mask, earliest, latest, first, last));
    endtask

    task automatic do_reg_sum();
        logic [31:0] total = word_token(1);
        logic [63:0] sum = 64'd0;
        logic [31:0] data;
        bit ok;
        if (tokens.size() < 3) begin
            mismatch("REG_SUM takes a total and at least one register");
            return;
        end
        if (errors > 0)
            return;
        for (int i = 2; i < tokens.size(); i++) begin
            read_register(byte_token(i), data, ok);
            if (!ok)
                return;
            sum = sum + {32'd0, data};
        end
        if (sum != {32'd0, total})
            mismatch($sformatf("REG_SUM: expected %08h, got %0h", total, sum));
    endtask

    // POWER STEP
    int power_strobes = 0;
    int power_strobes_checked = 0;

    always @(posedge core_clk)
        if (core_rst_n === 1'b1 && pwr_step_valid === 1'b1)
            power_strobes = power_strobes + 1;

    // A strobe in the current cycle is not counted until the next edge, so it is added here.
    task automatic do_power_step();
        logic [71:0] step;
        int strobes;
        int seen;
        if (tokens.size() != 3) begin
            mismatch("PWR_STEP takes a step and a strobe count");
            return;
        end
        step = hex_token(1);
        strobes = decimal_token(2);
        if (step > 72'h3FF)
            mismatch("PWR_STEP takes a 10-bit step");
        if (errors > 0)
            return;
        seen = power_strobes + ((pwr_step_valid === 1'b1) ? 1 : 0);
        if (pwr_step !== step[9:0])
            mismatch($sformatf("pwr_step expected %03h, got %03h", step[9:0], pwr_step));
        if (seen - power_strobes_checked != strobes)
            mismatch($sformatf("pwr_step_valid expected %0d strobes since the previous PWR_STEP, got %0d", strobes,
                               seen - power_strobes_checked));
        power_strobes_checked = seen;
    endtask

    task automatic do_stream();
        int first;
        int count;
        int gap;
        if (tokens.size() != 5) begin
            mismatch("STREAM takes a file, first word, count and gap");
            return;
        end
        first = decimal_token(2);
        count = decimal_token(3);
        gap = decimal_token(4);
        if (errors > 0)
            return;
        wait (!stream_busy);
        load_words(tokens[1]);
        if (errors > 0)
            return;
        if (count < 1 || first + count > words.size()) begin
            mismatch($sformatf("STREAM asks for words %0d to %0d of %s, which has %0d", first, first + count - 1,
                               tokens[1], words.size()));
            return;
        end
        stream_busy = 1'b1;
        fork
            stream_words(first, count, gap);
        join_none
    endtask

    task automatic do_reset();
        string domain;
        int cycles;
        bit answered;
        if (tokens.size() != 3) begin
            mismatch("RESET takes a domain and a cycle count");
            return;
        end
        domain = tokens[1];
        cycles = decimal_token(2);
        if (domain != "rd" && domain != "core" && domain != "wr" && domain != "corewr")
            mismatch($sformatf("unknown reset domain %s", domain));
        if (command_open && response_partial > 0)
            mismatch("core reset in the middle of the response to the open CMD");
        if (errors > 0)
            return;
        answered = response_lengths.size() > 0;
        reset_pulse(domain, cycles);
        if (!answered)
            command_open = 1'b0;
    endtask

    function automatic int domain_of(input string name);
        case (name)
            "core": return CORE;
            "rd": return RD;
            "wr": return WR;
            default: return -1;
        endcase
    endfunction

    task automatic do_idle();
        int domain;
        int cycles;
        if (tokens.size() != 3) begin
            mismatch("IDLE takes a domain and a cycle count");
            return;
        end
        domain = domain_of(tokens[1]);
        cycles = decimal_token(2);
        if (domain < 0)
            mismatch($sformatf("unknown clock %s", tokens[1]));
        if (errors > 0)
            return;
        wait_cycles(domain, cycles);
    endtask

    task automatic do_clock();
        if (tokens.size() != 3 || (tokens[1] != "wr" && tokens[1] != "core" && tokens[1] != "rd")
            || (tokens[2] != "on" && tokens[2] != "off")) begin
            mismatch("CLOCK takes wr, core or rd and on or off");
            return;
        end
        // A stream that is still being driven would hang with rd_clk stopped, so it must end first.
        if (tokens[1] == "rd" && tokens[2] == "off" && stream_busy) begin
            mismatch("CLOCK rd off while a STREAM is still being driven");
            return;
        end
        if (tokens[1] == "core")
            core_clock_on = (tokens[2] == "on");
        else if (tokens[1] == "rd")
            rd_clock_on = (tokens[2] == "on");
        else
            wr_clock_on = (tokens[2] == "on");
    endtask

    // Operations that wait for core_clk would hang while it is stopped, so they fail at once.
    function automatic bit needs_core_clock();
        case (tokens[0])
            "CMD", "POLL", "REG_SUM", "FALL", "FALL_MARK", "FIGURE_THROUGHPUT", "STREAM_WAIT": return 1'b1;
            "IDLE": return tokens.size() > 1 && tokens[1] == "core";
            "RESET": return tokens.size() > 1 && (tokens[1] == "core" || tokens[1] == "corewr");
            default: return 1'b0;
        endcase
    endfunction

    // The same holds for the operations that wait for rd_clk.
    function automatic bit needs_rd_clock();
        case (tokens[0])
            "STREAM": return 1'b1;
            "IDLE", "RESET": return tokens.size() > 1 && tokens[1] == "rd";
            default: return 1'b0;
        endcase
    endfunction

    // A core reset may cut a command short, so IDLE core and RESET core or corewr may follow an open CMD.
    // The reset closes a command whose response has not begun. A response that came whole before the
    // reset still needs its RSP next, and one that the reset cuts is an error.
    function automatic bit may_cut_command();
        case (tokens[0])
            "IDLE": return tokens.size() > 1 && tokens[1] == "core";
            "RESET": return tokens.size() > 1 && (tokens[1] == "core" || tokens[1] == "corewr");
            default: return 1'b0;
        endcase
    endfunction

    task automatic do_wpg();
        logic [7:0] address;
        int valid;
        logic [31:0] entry = '0;
        bit entry_any = 1'b0;
        if (tokens.size() != 4) begin
            mismatch("WPG takes an address, a valid flag and an entry");
            return;
        end
        address = byte_token(1);
        valid = decimal_token(2);
        if (tokens[3] == "*")
            entry_any = 1'b1;
        else
            entry = word_token(3);
        if (valid > 1)
            mismatch("WPG valid must be 0 or 1");
        if (errors > 0)
            return;
        wait (!wpg_stream_busy);
        wpg_present(address, 1'b1, valid[0], entry, entry_any, current_line);
    endtask

    task automatic wpg_sweep(input logic [7:0] first, input int count, input int line);
        for (int i = 0; i < count; i++) begin
            logic [7:0] address = first + 8'(i);
            wpg_present(address, 1'b1, 1'b1, expected_table[address], 1'b0, line);
        end
        wpg_stream_busy = 1'b0;
    endtask

    // WPG_BURST presents its addresses before the script goes on, WPG_STREAM in the background.
    task automatic do_wpg_sweep(input bit background);
        logic [7:0] first;
        int count;
        int line;
        if (tokens.size() != 3) begin
            mismatch($sformatf("%s takes a first address and a count", tokens[0]));
            return;
        end
        first = byte_token(1);
        count = decimal_token(2);
        if (expected_table_number < 0)
            mismatch($sformatf("%s before any TABLE line", tokens[0]));
        if (errors > 0)
            return;
        line = current_line;
        wait (!wpg_stream_busy);
        wpg_stream_busy = 1'b1;
        if (background) begin
            fork
                wpg_sweep(first, count, line);
            join_none
        end else begin
            wpg_sweep(first, count, line);
        end
    endtask

    task automatic do_table();
        if (tokens.size() != 258) begin
            mismatch($sformatf("TABLE needs a table number and 256 entries, has %0d fields", tokens.size() - 1));
            return;
        end
        expected_table_number = int'(hex_token(1));
        for (int i = 0; i < 256; i++)
            expected_table[i] = word_token(i + 2);
    endtask

    task automatic do_figure_throughput();
        logic [31:0] id;
        logic [31:0] value;
        logic [31:0] skips;
        logic [31:0] span;
        logic [31:0] short_runs;
        longint edges = 0;
        int lanes;
        real rate;
        bit ok;
        read_register(8'h00, id, ok);
        if (!ok)
            return;
        lanes = int'(id[3:0]);
        if (lanes < 1 || lanes > 4) begin
            mismatch($sformatf("ID %08h gives %0d lanes", id, lanes));
            return;
        end
        for (int k = 0; k < lanes; k++) begin
            read_register(8'h18 + 8'(k), value, ok);
            if (!ok)
                return;
            edges = edges + longint'(value);
        end
        read_register(8'h13, skips, ok);
        if (!ok)
            return;
        read_register(8'h14, span, ok);
        if (!ok)
            return;
        read_register(8'h12, short_runs, ok);
        if (!ok)
            return;
        if (span == 0) begin
            mismatch("SPAN_CYCLES reads 0, so no throughput can be measured");
            return;
        end
        rate = real'(edges) / (real'(span) * core_period_ns / 1000.0);
        $display("throughput: %0d lanes, %0d edges over %0d cycles of %0.3f ns, %0d queue skips, %0d short-run edges",
                 lanes, edges, span, core_period_ns, skips, short_runs);
        $display("FIGURE measured_edges_per_us %0.3f", rate);
        $display("FIGURE skipped_edges %0d", skips);
    endtask

    task automatic do_option();
        int value;
        if (tokens.size() != 3) begin
            mismatch("OPTION takes a name and a value");
            return;
        end
        value = decimal_token(2);
        if (errors > 0)
            return;
        case (tokens[1])
            "backpressure": begin
                if (value > 100)
                    mismatch("back-pressure is a percentage");
                backpressure_pct = value;
            end
            "watchdog_us": watchdog_us = real'(value);
            "response_cycles": response_cycles = value;
            default: mismatch($sformatf("unknown option %s", tokens[1]));
        endcase
    endtask

    task automatic do_end();
        if (command_open)
            mismatch("CMD without its RSP");
        wait (!stream_busy && !wpg_stream_busy);
        if (wr_clock_on)
            wait (wpg_checks_busy == 0);
        else if (wpg_checks_busy > 0)
            mismatch("table answers still owed while wr_clk is stopped");
        if (response_lengths.size() > 0 || response_partial > 0)
            mismatch($sformatf("%0d responses and %0d words were never checked", response_lengths.size(), response_partial));
    endtask

    // SCRIPT
    string lines[$];
    int line_numbers[$];

    task automatic read_case();
        string path;
        string text;
        int file;
        int number = 0;
        path = {cases_dir, "/", test_name, ".case"};
        file = $fopen(path, "r");
        if (file == 0)
            finish_fail($sformatf("case %s not found", path));
        while ($fgets(text, file) > 0) begin
            number = number + 1;
            split_line(text);
            if (tokens.size() == 0 || tokens[0].getc(0) == 8'h23)
                continue;
            lines.push_back(text);
            line_numbers.push_back(number);
        end
        $fclose(file);
    endtask

    task automatic run_line(input string text);
        string operation;
        split_line(text);
        operation = tokens[0];
        if (operation != "RSP" && command_open && !may_cut_command())
            mismatch("CMD without its RSP");
        if (!core_clock_on && needs_core_clock()) begin
            mismatch($sformatf("%s needs core_clk, which is stopped", operation));
            return;
        end
        if (!rd_clock_on && needs_rd_clock()) begin
            mismatch($sformatf("%s needs rd_clk, which is stopped", operation));
            return;
        end
        case (operation)
            "CMD": do_command();
            "RSP": do_response();
            "POLL": begin
                if (tokens.size() != 5 && tokens.size() != 8)
                    mismatch("POLL takes a register, mask, value and timeout, and optionally a second mask with its value before and at the match");
                else
                    do_poll();
            end
            "REG_SUM": do_reg_sum();
            "PWR_STEP": do_power_step();
            "FALL": do_fall(1'b0);
            "FALL_MARK": do_fall(1'b1);
            "MARK": mark_cycle = command_cycle;
            "STREAM": do_stream();
            "STREAM_WAIT": begin
                wait (!stream_busy);
                wait_cycles(CORE, 64);
            end
            "RESET": do_reset();
            "IDLE": do_idle();
            "CLOCK": do_clock();
            "WPG": do_wpg();
            "WPG_BURST": do_wpg_sweep(1'b0);
            "WPG_STREAM": do_wpg_sweep(1'b1);
            "WPG_WAIT": begin
                wait (!wpg_stream_busy);
                wait (wpg_checks_busy == 0);
                wait_point(WR, STEP_NS);
            end
            "TABLE": do_table();
            "FIGURE_THROUGHPUT": do_figure_throughput();
            "SAY": begin
                string label = "";
                for (int i = 1; i < tokens.size(); i++)
                    label = {label, (i > 1) ? " " : "", tokens[i]};
                $display("%s", label);
            end
            "OPTION": do_option();
            default: mismatch($sformatf("unknown operation %s", operation));
        endcase
    endtask

    initial begin : script
        static bit ended = 1'b0;
        $timeformat(-9, 3, " ns", 0);
        void'($value$plusargs("cases=%s", cases_dir));
        void'($value$plusargs("seed=%d", random_state));
        if (random_state == 0)
            random_state = 32'h1;
        if (!$value$plusargs("test=%s", test_name)) begin
            #1;
            finish_fail("no +test=NAME given");
        end
        read_case();

        // Power-on reset of all three domains, each released on its own clock. The resets fall before
        // the first clock edge, so that registers with an asynchronous reset take it at once.
        #0.2;
        core_rst_n = 1'b0;
        rd_rst_n = 1'b0;
        wr_rst_n = 1'b0;
        repeat (4) wait_edge(CORE);
        checks_on = 1'b1;
        repeat (4) wait_edge(CORE);
        wait_point(CORE, DRIVE_NS);
        core_rst_n = 1'b1;
        wait_point(RD, DRIVE_NS);
        rd_rst_n = 1'b1;
        wait_point(WR, DRIVE_NS);
        wr_rst_n = 1'b1;
        wait_cycles(CORE, 4);

        for (int i = 0; i < lines.size() && !ended; i++) begin
            current_line = line_numbers[i];
            split_line(lines[i]);
            if (tokens[0] == "END") begin
                do_end();
                ended = 1'b1;
            end else begin
                run_line(lines[i]);
            end
            if (errors > 0)
                finish_fail($sformatf("%0d mismatches, see the lines above", errors));
        end
        if (!ended)
            finish_fail("the case has no END line");
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH PASS");
            $finish;
        end
    end

endmodule
