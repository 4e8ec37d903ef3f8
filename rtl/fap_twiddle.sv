// Twiddle multiplier between two butterfly stages of the FFT pipeline.
module fap_twiddle #(
    parameter int N = 256,
    parameter int BLOCK = 256,
    parameter bit INVERSE = 1'b0,
    parameter int INDEX_RESET = 0,
    parameter bit ELASTIC = 1'b0     // samples move on by valid bits, not by common steps
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               step,            // elastic: a sample enters
    input  logic signed [15:0] in_re,
    input  logic signed [15:0] in_im,
    output logic               out_valid,
    output logic signed [15:0] out_re,
    output logic signed [15:0] out_im
);

    localparam int INDEX_BITS = $clog2(N);
    localparam int BLOCK_BITS = $clog2(BLOCK);

    // Index of the sample that enters at the next step, so that the table output is registered.
    logic [INDEX_BITS-1:0] next_index;
    logic [INDEX_BITS-1:0] table_index;
    logic                  scale_enable;
    logic                  out_enable;
    logic signed [15:0]    table_cosine;
    logic signed [15:0]    table_sine;
    logic signed [15:0]    cosine;
    logic signed [15:0]    sine;

    // PARTIAL PRODUCTS
    logic signed [24:0] re_cos_low;
    logic signed [23:0] re_cos_high;
    logic signed [24:0] im_sin_low;
    logic signed [23:0] im_sin_high;
    logic signed [24:0] im_cos_low;
    logic signed [23:0] im_cos_high;
    logic signed [24:0] re_sin_low;
    logic signed [23:0] re_sin_high;

    // SUMS
    logic signed [32:0] re_sum;
    logic signed [32:0] im_sum;
    logic signed [18:0] re_scaled;
    logic signed [18:0] im_scaled;

    // TABLE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index <= ELASTIC ? '0 : INDEX_BITS'((INDEX_RESET + 1) % N);
        end else if (step) begin
            next_index <= next_index + 1'b1;
        end
    end

    // VALID BITS
    // An elastic twiddle keeps the table output of the next sample to enter, which is loaded in every cycle, and
    // each register stage loads when the one before it holds a sample.
    generate
        if (ELASTIC) begin : g_elastic
            logic multiply_valid;
            logic scale_valid;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    multiply_valid <= 1'b0;
                    scale_valid <= 1'b0;
                    out_valid <= 1'b0;
                end else begin
                    multiply_valid <= step;
                    scale_valid <= multiply_valid;
                    out_valid <= scale_valid;
                end
            end

            assign table_index = next_index + INDEX_BITS'(step);
            assign scale_enable = multiply_valid;
            assign out_enable = scale_valid;
        end else begin : g_lockstep
            assign table_index = next_index;
            assign scale_enable = step;
            assign out_enable = step;
            assign out_valid = step;
        end
    endgenerate

    generate
        if (BLOCK == 256) begin : g_table256
            fap_twiddle_rom256 u_table (
                .index  (table_index[BLOCK_BITS-1:0]),
                .cosine (table_cosine),
                .sine   (table_sine)
            );
        end else if (BLOCK == 64) begin : g_table64
            fap_twiddle_rom64 u_table (
                .index  (table_index[BLOCK_BITS-1:0]),
                .cosine (table_cosine),
                .sine   (table_sine)
            );
        end else begin : g_table16
            fap_twiddle_rom16 u_table (
                .index  (table_index[BLOCK_BITS-1:0]),
                .cosine (table_cosine),
                .sine   (table_sine)
            );
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (step || ELASTIC) begin
            cosine <= table_cosine;
            sine <= table_sine;
        end
    end

    // MULTIPLY, FIRST STAGE
    // Each 16x16 product is split at the coefficient's low byte, which is taken as unsigned.
    always_ff @(posedge clk) begin
        if (step) begin
            re_cos_low <= in_re * $signed({1'b0, cosine[7:0]});
            re_cos_high <= in_re * $signed(cosine[15:8]);
            im_sin_low <= in_im * $signed({1'b0, sine[7:0]});
            im_sin_high <= in_im * $signed(sine[15:8]);
            im_cos_low <= in_im * $signed({1'b0, cosine[7:0]});
            im_cos_high <= in_im * $signed(cosine[15:8]);
            re_sin_low <= in_re * $signed({1'b0, sine[7:0]});
            re_sin_high <= in_re * $signed(sine[15:8]);
        end
    end

    // MULTIPLY, SECOND STAGE
    // Each sum is one four-operand expression so that synthesis builds a single carry-save tree.
    generate
        if (INVERSE) begin : g_conjugate
            assign re_sum = 33'(re_cos_low) + (33'(re_cos_high) <<< 8) - 33'(im_sin_low) - (33'(im_sin_high) <<< 8);
            assign im_sum = 33'(im_cos_low) + (33'(im_cos_high) <<< 8) + 33'(re_sin_low) + (33'(re_sin_high) <<< 8);
        end else begin : g_forward
            assign re_sum = 33'(re_cos_low) + (33'(re_cos_high) <<< 8) + 33'(im_sin_low) + (33'(im_sin_high) <<< 8);
            assign im_sum = 33'(im_cos_low) + (33'(im_cos_high) <<< 8) - 33'(re_sin_low) - (33'(re_sin_high) <<< 8);
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (scale_enable) begin
            re_scaled <= re_sum[32:14];
            im_scaled <= im_sum[32:14];
        end
    end

    // SATURATE

    always_ff @(posedge clk) begin
        if (out_enable) begin
            out_re <= fap_saturate(re_scaled);
            out_im <= fap_saturate(im_scaled);
        end
    end

    function automatic logic signed [15:0] fap_saturate(input logic signed [18:0] value);
        if (value > 19'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -19'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

endmodule
