// Wrapper of the 256x64 single-port macro used for the phase, reference and gain memories.
module fap_sram_1p256x64 #(
    parameter bit TWO_CYCLE = 1'b1
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [63:0] din,
    input  logic [63:0] bm,
    output logic [63:0] dout_q
);

    logic        macro_men;
    logic        read;
    logic        read_pending;
    logic        read_due;
    logic [63:0] macro_dout;

    // MEMORY ENABLE
    assign macro_men = men & ~scan_en;
    assign read = macro_men & ren;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // READ CAPTURE
    always_ff @(posedge clk) begin
        read_pending <= read;
    end

    generate
        if (TWO_CYCLE) begin : g_two_cycle
            // DOUT is captured under a two-cycle path, so a read must never follow a read.
            always_ff @(posedge clk) begin
                read_due <= read_pending;
            end

            always_ff @(posedge clk) begin
                assert (!(read && read_pending)) else $error("fap_sram_1p256x64: reads in consecutive cycles");
            end
        end else begin : g_one_cycle
            assign read_due = read_pending;
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (read_due) begin
            dout_q <= macro_dout;
        end
    end

endmodule
