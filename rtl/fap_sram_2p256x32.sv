// Wrapper of the 256x32 two-port macro that holds the half spectra.
module fap_sram_2p256x32 #(
    parameter bit TWO_CYCLE = 1'b1
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        a_men,
    input  logic        a_wen,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_din,
    input  logic        b_men,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    output logic [31:0] b_dout_q
);

    logic        macro_a_men;
    logic        macro_b_men;
    logic        read;
    logic        read_pending;
    logic        read_due;
    logic [31:0] macro_a_dout;
    logic [31:0] macro_b_dout;

    // MEMORY ENABLES
    assign macro_a_men = a_men & ~scan_en;
    assign macro_b_men = b_men & ~scan_en;
    assign read = macro_b_men & b_ren;

    // Port A only writes and port B only reads.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_a_men),
        .A_WEN       (a_wen),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (macro_b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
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
                assert (!(read && read_pending)) else $error("fap_sram_2p256x32: reads in consecutive cycles");
            end
        end else begin : g_one_cycle
            assign read_due = read_pending;
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (read_due) begin
            b_dout_q <= macro_b_dout;
        end
    end

endmodule
