// Reset synchronizer that samples the reset input for assertion and release alike.
module fap_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    output logic rst_out_n
);

    logic stage_n;

    // Neither flop has a reset pin, so the internal reset changes only right
    // after a clock edge and memory controls fall in time for the next edge.
    always_ff @(posedge clk) begin
        stage_n <= rst_in_n;
        rst_out_n <= stage_n;
    end

endmodule
