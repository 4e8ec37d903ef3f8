// Radix-2^2 single-delay-feedback FFT, natural order in and bit-reversed order out.
module fap_fft_sdf #(
    parameter int N = 256,
    parameter bit INVERSE = 1'b0
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 in_en,
    input  logic                 in_first,
    input  logic signed [15:0]   in_re,
    input  logic signed [15:0]   in_im,
    output logic                 out_en,
    output logic                 out_first,
    output logic signed [15:0]   out_re,
    output logic signed [15:0]   out_im,
    output logic [$clog2(N)-1:0] out_slot
);

    localparam int STAGES = $clog2(N);

    // Steps from input sample i of a frame to the step that loads output slot i (275 at N=256, 77 at N=64).
    localparam int LATENCY = stage_offset(STAGES + 1) - 1;

    logic [STAGES-1:0]  input_index;
    logic signed [15:0] chain_re [STAGES+1];
    logic signed [15:0] chain_im [STAGES+1];

    // PIPELINE OFFSETS
    function automatic bit rotates(input int stage);
        return (stage % 2 == 1) && (stage < STAGES);
    endfunction

    function automatic bit twiddles(input int stage);
        return (stage % 2 == 0) && (stage < STAGES);
    endfunction

    // Steps between the first input and the input of a stage (stage STAGES + 1 is the output).
    function automatic int stage_offset(input int stage);
        int offset;
        offset = 0;
        for (int s = 1; s < stage; s++) begin
            offset += (N >> s) + 1;
            if (rotates(s)) begin
                offset += 1;
            end
            if (twiddles(s)) begin
                offset += 3;
            end
        end
        return offset;
    endfunction

    function automatic int index_reset(input int offset);
        return (N - (offset % N)) % N;
    endfunction

    // FRAME ALIGNMENT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_index <= '0;
        end else begin
            if (in_en) begin
                input_index <= input_index + 1'b1;
            end
            assert (!(in_en && in_first) || input_index == '0) else $error("fap_fft_sdf: frame start off the frame grid");
        end
    end

    // STAGES
    assign chain_re[0] = in_re;
    assign chain_im[0] = in_im;

    generate
        for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
            localparam int SPAN = N >> stage;
            localparam int OFFSET = stage_offset(stage);
            localparam int ROTATE = rotates(stage) ? (INVERSE ? 2 : 1) : 0;
            logic signed [15:0] stage_re;
            logic signed [15:0] stage_im;

            fap_fft_stage #(
                .N           (N),
                .SPAN        (SPAN),
                .SCALE       (!INVERSE || (stage % 2 == 1)),
                .ROTATE      (ROTATE),
                .INDEX_RESET (index_reset(OFFSET))
            ) u_stage (
                .clk     (clk),
                .rst_n   (rst_n),
                .step    (in_en),
                .in_re   (chain_re[stage-1]),
                .in_im   (chain_im[stage-1]),
                .out_re  (stage_re),
                .out_im  (stage_im)
            );

            if (twiddles(stage)) begin : g_twiddle
                fap_twiddle #(
                    .N           (N),
                    .BLOCK       (4 * SPAN),
                    .INVERSE     (INVERSE),
                    .INDEX_RESET (index_reset(OFFSET + SPAN + 1))
                ) u_twiddle (
                    .clk       (clk),
                    .rst_n     (rst_n),
                    .step      (in_en),
                    .in_re     (stage_re),
                    .in_im     (stage_im),
                    .out_valid (),
                    .out_re    (chain_re[stage]),
                    .out_im    (chain_im[stage])
                );
            end else begin : g_direct
                assign chain_re[stage] = stage_re;
                assign chain_im[stage] = stage_im;
            end
        end
    endgenerate

    // OUTPUT
    assign out_re = chain_re[STAGES];
    assign out_im = chain_im[STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_en <= 1'b0;
            out_first <= 1'b0;
            out_slot <= STAGES'(index_reset(LATENCY + 1));
        end else begin
            out_en <= in_en;
            if (in_en) begin
                out_first <= (out_slot == STAGES'(N - 1));
                out_slot <= out_slot + 1'b1;
            end
        end
    end

endmodule
