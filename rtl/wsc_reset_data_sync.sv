// Reset synchronizer that takes a foreign reset as data. Only arst_n clears it asynchronously; the
// foreign reset data_n is sampled by the first stage, so rst_n enters and leaves that reset on
// clock edges, on the second or third edge after data_n changes.
module wsc_reset_data_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic data_n,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= data_n;
            stage2 <= stage1;
        end
    end

    // Scan shift holds every reset inactive.
    assign rst_n = stage2 | test_mode;

endmodule
