// Hands the released edges to the edge lanes, through an eight-entry queue when there are fewer than four.
module wsc_dispatch #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    input  logic [3:0]             edge_valid,
    input  logic [3:0][7:0]        edge_addr,
    input  logic [3:0][9:0]        edge_bits,
    input  logic [3:0][47:0]       edge_samples,
    output logic [LANES-1:0]       lane_valid,
    /* verilator lint_off MULTIDRIVEN */
    output logic [LANES-1:0][7:0]  lane_addr,      // each lane's edge is written on its own gated clock
    output logic [LANES-1:0][9:0]  lane_bits,
    output logic [LANES-1:0][47:0] lane_samples,
    /* verilator lint_on MULTIDRIVEN */
    output logic [2:0]             queue_skips,
    output logic                   queue_empty
);

    if (LANES == 4) begin : g_direct

        // DIRECT LANES
        // A lane reads its edge only with its valid bit, so each lane's edge registers are clocked
        // only when the lane takes an edge.
        logic [3:0] lane_clk;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_valid <= '0;
            end else begin
                lane_valid <= edge_valid;
            end
        end

        for (genvar k = 0; k < 4; k++) begin : g_lane_edge
            wsc_clock_gate u_lane_gate (
                .clk         (clk),
                .enable      (edge_valid[k]),
                .test_enable (test_enable),
                .gated_clk   (lane_clk[k])
            );

            always_ff @(posedge lane_clk[k] or negedge rst_n) begin
                if (!rst_n) begin
                    lane_addr[k] <= '0;
                    lane_bits[k] <= '0;
                    lane_samples[k] <= '0;
                end else begin
                    lane_addr[k] <= edge_addr[k];
                    lane_bits[k] <= edge_bits[k];
                    lane_samples[k] <= edge_samples[k];
                end
            end
        end

        assign queue_skips = '0;
        assign queue_empty = 1'b1;

    end else begin : g_queue

        // EDGE QUEUE
        // Entry 0 is the oldest edge and entry k feeds lane k, so the lanes read the queue registers
        // directly. Each cycle the lanes take up to LANES entries, the rest move down, and the new
        // edges are written behind them while there is room.
        localparam int DEPTH = 8;

        logic [DEPTH-1:0][65:0] entry;
        logic [3:0]             count;
        logic [3:0][65:0]       arriving_edge;
        logic [2:0]             arriving;
        logic [3:0]             taken;
        logic [3:0]             remaining;
        logic [3:0]             offered;
        logic                   overflow;
        logic [DEPTH-1:0][65:0] entry_next;

        always_comb begin
            for (int j = 0; j < 4; j++) begin
                arriving_edge[j] = {edge_addr[j], edge_bits[j], edge_samples[j]};
            end
        end

        // The classifier fills its slots from slot 0 up, so the valid bits form a thermometer code
        // that gives the number of new edges and locates each of them.
        assign arriving = {edge_valid[3], edge_valid[1] & ~edge_valid[3],
                           (edge_valid[0] & ~edge_valid[1]) | (edge_valid[2] & ~edge_valid[3])};

        assign taken = (count > 4'(LANES)) ? 4'(LANES) : count;
        assign remaining = count - taken;
        assign offered = remaining + {1'b0, arriving};
        assign overflow = offered > 4'(DEPTH);

        always_comb begin
            entry_next = entry;
            for (int i = 0; i < DEPTH; i++) begin
                if (4'(i) < remaining) begin
                    for (int t = 0; t <= LANES; t++) begin
                        if (i + t < DEPTH && taken == 4'(t)) begin
                            entry_next[i] = entry[i + t];
                        end
                    end
                end else begin
                    for (int j = 0; j < 4; j++) begin
                        if (i >= j && remaining == 4'(i - j)) begin
                            entry_next[i] = arriving_edge[j];
                        end
                    end
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
                queue_skips <= '0;
            end else begin
                count <= overflow ? 4'(DEPTH) : offered;
                queue_skips <= overflow ? 3'(offered - 4'(DEPTH)) : 3'd0;
            end
        end

        // An empty queue with no edge arriving keeps no entry that a lane reads, so the entries are
        // clocked only while the queue holds or takes an edge.
        logic queue_clk;

        wsc_clock_gate u_queue_gate (
            .clk         (clk),
            .enable      ((count != 4'd0) | (|edge_valid)),
            .test_enable (test_enable),
            .gated_clk   (queue_clk)
        );

        always_ff @(posedge queue_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= entry_next;
            end
        end

        assign queue_empty = count == 4'd0;

        // LANE OUTPUTS
        always_comb begin
            for (int k = 0; k < LANES; k++) begin
                lane_valid[k] = count > 4'(k);
                lane_addr[k] = entry[k][65:58];
                lane_bits[k] = entry[k][57:48];
                lane_samples[k] = entry[k][47:0];
            end
        end

    end

endmodule
