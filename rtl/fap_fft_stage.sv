// Radix-2 butterfly stage of the single-delay-feedback FFT with its feedback delay.
module fap_fft_stage #(
    parameter int N = 256,
    parameter int SPAN = 128,
    parameter bit SCALE = 1'b1,
    parameter int ROTATE = 0,        // 0 none, 1 by -j, 2 by +j
    parameter int INDEX_RESET = 0    // index of the sample that enters at the first step
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               step,
    input  logic signed [15:0] in_re,
    input  logic signed [15:0] in_im,
    output logic signed [15:0] out_re,
    output logic signed [15:0] out_im
);

    localparam int INDEX_BITS = $clog2(N);
    localparam int SPAN_BITS = $clog2(SPAN);

    logic [INDEX_BITS-1:0] index;
    logic                  second_half;
    logic signed [15:0]    delay_re;
    logic signed [15:0]    delay_im;
    logic signed [15:0]    feed_re;
    logic signed [15:0]    feed_im;
    logic signed [16:0]    sum_re;
    logic signed [16:0]    sum_im;
    logic signed [16:0]    difference_re;
    logic signed [16:0]    difference_im;
    logic signed [15:0]    sum_out_re;
    logic signed [15:0]    sum_out_im;
    logic signed [15:0]    difference_out_re;
    logic signed [15:0]    difference_out_im;
    logic signed [15:0]    butterfly_re;
    logic signed [15:0]    butterfly_im;

    // SAMPLE INDEX
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= INDEX_BITS'(INDEX_RESET);
        end else if (step) begin
            index <= index + 1'b1;
        end
    end

    assign second_half = index[SPAN_BITS];

    // BUTTERFLY
    assign sum_re = 17'(delay_re) + 17'(in_re);
    assign sum_im = 17'(delay_im) + 17'(in_im);
    assign difference_re = 17'(delay_re) - 17'(in_re);
    assign difference_im = 17'(delay_im) - 17'(in_im);

    generate
        if (SCALE) begin : g_scale
            assign sum_out_re = sum_re[16:1];
            assign sum_out_im = sum_im[16:1];
            assign difference_out_re = difference_re[16:1];
            assign difference_out_im = difference_im[16:1];
        end else begin : g_saturate
            assign sum_out_re = saturate(sum_re);
            assign sum_out_im = saturate(sum_im);
            assign difference_out_re = saturate(difference_re);
            assign difference_out_im = saturate(difference_im);
        end
    endgenerate

    // The first half of a block fills the delay, the second half sends the sum on and feeds back the difference.
    assign feed_re = second_half ? difference_out_re : in_re;
    assign feed_im = second_half ? difference_out_im : in_im;

    always_ff @(posedge clk) begin
        if (step) begin
            butterfly_re <= second_half ? sum_out_re : delay_re;
            butterfly_im <= second_half ? sum_out_im : delay_im;
        end
    end

    // TRIVIAL ROTATION
    generate
        if (ROTATE != 0) begin : g_rotate
            logic rotate_next;

            // The butterfly register holds the element SPAN below the index, with bits SPAN and SPAN/2 set.
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rotate_next <= 1'b0;
                end else if (step) begin
                    rotate_next <= ~index[SPAN_BITS] & index[SPAN_BITS-1];
                end
            end

            always_ff @(posedge clk) begin
                if (step) begin
                    if (!rotate_next) begin
                        out_re <= butterfly_re;
                        out_im <= butterfly_im;
                    end else if (ROTATE == 1) begin
                        out_re <= butterfly_im;
                        out_im <= negate(butterfly_re);
                    end else begin
                        out_re <= negate(butterfly_im);
                        out_im <= butterfly_re;
                    end
                end
            end
        end else begin : g_pass
            assign out_re = butterfly_re;
            assign out_im = butterfly_im;
        end
    endgenerate

    // FEEDBACK DELAY
    logic [31:0] line [SPAN];

    always_ff @(posedge clk) begin
        if (step) begin
            line[0] <= {feed_re, feed_im};
            for (int position = 1; position < SPAN; position++) begin
                line[position] <= line[position-1];
            end
        end
    end

    assign delay_re = line[SPAN-1][31:16];
    assign delay_im = line[SPAN-1][15:0];

    function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -17'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    function automatic logic signed [15:0] negate(input logic signed [15:0] value);
        return saturate(-17'(value));
    endfunction

endmodule
