// Hands the released edges to the edge lanes, through an eight-entry queue when there are fewer than four.
module wsc_dispatch #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic [3:0]             edge_valid,
    input  logic [3:0][7:0]        edge_addr,
    input  logic [3:0][9:0]        edge_bits,
    input  logic [3:0][47:0]       edge_samples,
    output logic [LANES-1:0]       lane_valid,
    output logic [LANES-1:0][7:0]  lane_addr,
    output logic [LANES-1:0][9:0]  lane_bits,
    output logic [LANES-1:0][47:0] lane_samples,
    output logic [2:0]             queue_skips,
    output logic                   queue_empty
);

    if (LANES == 4) begin : g_direct

        // DIRECT LANES
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_valid <= '0;
                lane_addr <= '0;
                lane_bits <= '0;
                lane_samples <= '0;
            end else begin
                lane_valid <= edge_valid;
                lane_addr <= edge_addr;
                lane_bits <= edge_bits;
                lane_samples <= edge_samples;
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
                entry <= '0;
                count <= '0;
                queue_skips <= '0;
            end else begin
                entry <= entry_next;
                count <= overflow ? 4'(DEPTH) : offered;
                queue_skips <= overflow ? 3'(offered - 4'(DEPTH)) : 3'd0;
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
