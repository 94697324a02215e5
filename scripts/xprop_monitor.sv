`timescale 1ns/1ps

module wsc_xprop_monitor (
    input logic core_clk,
    input logic core_rst_n,
    input logic wr_clk,
    input logic wr_rst_n,
    input logic pkt_in_ready,
    input logic pkt_out_valid,
    input logic pkt_out_last,
    input logic pwr_step_valid,
    input logic wpg_entry_valid
);

    // CONTROL OUTPUTS
    // Each output is sampled on every rising edge of its clock once its domain's reset has acted: from
    // the fourth edge after the reset was first asserted, or from its release if that comes first, to
    // the end of the run. Index 4 is wpg_entry_valid on wr_clk, the others are on core_clk.
    localparam int OUTPUTS = 5;
    localparam int RESET_EDGES = 4;
    localparam string NAMES [OUTPUTS] = '{"pkt_in_ready", "pkt_out_valid", "pkt_out_last", "pwr_step_valid",
                                          "wpg_entry_valid"};

    logic core_asserted = 1'b0;
    logic wr_asserted = 1'b0;
    logic core_sampling = 1'b0;
    logic wr_sampling = 1'b0;
    int core_reset_edges = 0;
    int wr_reset_edges = 0;
    realtime core_start_ns = -1;
    realtime wr_start_ns = -1;
    longint samples [OUTPUTS] = '{default: 0};
    longint unknown [OUTPUTS] = '{default: 0};
    realtime first_unknown_ns [OUTPUTS] = '{default: -1};

    always @(negedge core_rst_n) core_asserted = 1'b1;
    always @(negedge wr_rst_n) wr_asserted = 1'b1;

    always @(posedge core_rst_n) begin
        if (core_asserted && !core_sampling) begin
            core_sampling = 1'b1;
            core_start_ns = $realtime;
        end
    end

    always @(posedge wr_rst_n) begin
        if (wr_asserted && !wr_sampling) begin
            wr_sampling = 1'b1;
            wr_start_ns = $realtime;
        end
    end

    task automatic sample(input int index, input logic value);
        samples[index]++;
        if ($isunknown(value)) begin
            if (unknown[index] == 0) first_unknown_ns[index] = $realtime;
            unknown[index]++;
        end
    endtask

    always @(posedge core_clk) begin
        if (core_asserted && !core_sampling && ++core_reset_edges >= RESET_EDGES) begin
            core_sampling = 1'b1;
            core_start_ns = $realtime;
        end
        if (core_sampling) begin
            sample(0, pkt_in_ready);
            sample(1, pkt_out_valid);
            sample(2, pkt_out_last);
            sample(3, pwr_step_valid);
        end
    end

    always @(posedge wr_clk) begin
        if (wr_asserted && !wr_sampling && ++wr_reset_edges >= RESET_EDGES) begin
            wr_sampling = 1'b1;
            wr_start_ns = $realtime;
        end
        if (wr_sampling) sample(4, wpg_entry_valid);
    end

    final begin
        $display("XPROP from core_clk %0.3f ns wr_clk %0.3f ns", core_start_ns, wr_start_ns);
        for (int index = 0; index < OUTPUTS; index++) begin
            $display("XPROP output %s samples %0d unknown %0d first_unknown_ns %0.3f", NAMES[index],
                     samples[index], unknown[index], first_unknown_ns[index]);
        end
    end

endmodule

// The file list names the level's top (-DWSC_TOP=wsc_top or wsc_top_l2), which has no default.
bind `WSC_TOP wsc_xprop_monitor u_xprop_monitor (.*);
