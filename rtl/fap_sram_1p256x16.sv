// Wrapper of the 256x16 single-port macro that holds the window coefficients.
module fap_sram_1p256x16 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [15:0] din,
    output logic [15:0] dout_q
);

    logic        macro_men;
    logic        read_pending;
    logic [15:0] macro_dout;

    // MEMORY ENABLE
    assign macro_men = men & ~scan_en;

    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

    // READ CAPTURE
    always_ff @(posedge clk) begin
        read_pending <= macro_men & ren;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            dout_q <= macro_dout;
        end
    end

endmodule
