`timescale 1ns/1ps

module wsc_scan_tb;

    localparam real HALF_PERIOD_NS = 10.0;   // scan_clk at 50 MHz
    localparam int MAX_CYCLES = 65536;

    // DUT PORTS
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        rd_clk = 1'b0;
    logic        rd_rst_n = 1'b1;
    logic        rc_valid = 1'b0;
    logic [63:0] rc_sample = '0;
    logic [7:0]  rc_bit = '0;
    logic        wr_clk = 1'b0;
    logic        wr_rst_n = 1'b1;
    logic        wpg_addr_valid = 1'b0;
    logic [7:0]  wpg_addr = '0;
    logic        wpg_entry_valid;
    logic [31:0] wpg_entry;
    logic        pkt_in_valid = 1'b0;
    logic        pkt_in_ready;
    logic [31:0] pkt_in_data = '0;
    logic        pkt_in_last = 1'b0;
    logic        pkt_out_valid;
    logic        pkt_out_ready = 1'b0;
    logic [31:0] pkt_out_data;
    logic        pkt_out_last;
    logic        pwr_step_valid;
    logic [9:0]  pwr_step;
    logic        scan_clk = 1'b0;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    // The file list names the level's top (-DWSC_TOP=wsc_top or wsc_top_l2), which has no default.
    `WSC_TOP dut (.*);

    // SHIFT
    // scan_in changes and scan_out is sampled in the low phase, so line k of the dump is the state
    // after k rising edges of scan_clk.
    logic [15:0] stimulus [MAX_CYCLES];
    string stimulus_path;
    string dump_path;
    int cycles;
    int dump;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("dump=%s", dump_path)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "SCAN needs +stimulus=FILE, +dump=FILE and +cycles=N");
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $fatal(1, "SCAN cycles %0d out of range", cycles);
        end
        $readmemb(stimulus_path, stimulus, 0, cycles - 1);
        dump = $fopen(dump_path, "w");
        if (dump == 0) begin
            $fatal(1, "SCAN cannot write %s", dump_path);
        end

        #(HALF_PERIOD_NS);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            $fdisplay(dump, "%b", scan_out);
            scan_in = stimulus[cycle];
            #(HALF_PERIOD_NS / 2);
            scan_clk = 1'b1;
            #(HALF_PERIOD_NS);
            scan_clk = 1'b0;
            #(HALF_PERIOD_NS / 2);
        end
        $fdisplay(dump, "%b", scan_out);
        $fclose(dump);
        $display("SCAN shifted %0d cycles", cycles);
        $finish;
    end

endmodule
