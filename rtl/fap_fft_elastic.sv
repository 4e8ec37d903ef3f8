// Radix-2^2 single-delay-feedback FFT whose stages run ahead of their input, so that a frame leaves without the next.
module fap_fft_elastic #(
    parameter int N = 256
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 in_en,
    input  logic signed [15:0]   in_re,
    input  logic signed [15:0]   in_im,
    output logic                 out_en,
    output logic                 out_first,
    output logic signed [15:0]   out_re,
    output logic signed [15:0]   out_im,
    output logic [$clog2(N)-1:0] out_slot
);

    localparam int STAGES = $clog2(N);

    logic                  chain_valid [STAGES+1];
    logic signed [15:0]    chain_re [STAGES+1];
    logic signed [15:0]    chain_im [STAGES+1];

    // STAGES
    // Odd stages rotate by -j, even stages before the last multiply by the twiddle factors.
    assign chain_valid[0] = in_en;
    assign chain_re[0] = in_re;
    assign chain_im[0] = in_im;

    generate
        for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
            localparam int SPAN = N >> stage;
            logic               stage_valid;
            logic [STAGES-1:0]  stage_index;
            logic signed [15:0] stage_re;
            logic signed [15:0] stage_im;

            fap_fft_elastic_stage #(
                .N      (N),
                .SPAN   (SPAN),
                .ROTATE ((stage % 2 == 1 && stage < STAGES) ? 1 : 0),
                .MEMORY (N == 256 && stage <= 2)
            ) u_stage (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .in_valid  (chain_valid[stage-1]),
                .in_re     (chain_re[stage-1]),
                .in_im     (chain_im[stage-1]),
                .out_valid (stage_valid),
                .out_index (stage_index),
                .out_re    (stage_re),
                .out_im    (stage_im)
            );

            if (stage % 2 == 0 && stage < STAGES) begin : g_twiddle
                fap_twiddle #(
                    .N       (N),
                    .BLOCK   (4 * SPAN),
                    .INVERSE (1'b0),
                    .ELASTIC (1'b1)
                ) u_twiddle (
                    .clk       (clk),
                    .rst_n     (rst_n),
                    .step      (stage_valid),
                    .in_re     (stage_re),
                    .in_im     (stage_im),
                    .out_valid (chain_valid[stage]),
                    .out_re    (chain_re[stage]),
                    .out_im    (chain_im[stage])
                );
            end else begin : g_direct
                assign chain_valid[stage] = stage_valid;
                assign chain_re[stage] = stage_re;
                assign chain_im[stage] = stage_im;
            end
        end
    endgenerate

    // OUTPUT
    // The last stage gives each element's slot, so the first slot of a frame is its slot 0.
    assign out_en = chain_valid[STAGES];
    assign out_slot = g_stage[STAGES].stage_index;
    assign out_first = out_slot == '0;
    assign out_re = chain_re[STAGES];
    assign out_im = chain_im[STAGES];

endmodule
