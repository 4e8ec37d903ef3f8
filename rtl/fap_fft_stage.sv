// Radix-2 butterfly stage of the single-delay-feedback FFT with its feedback delay.
module fap_fft_stage #(
    parameter int N = 256,
    parameter int SPAN = 128,
    parameter bit SCALE = 1'b1,
    parameter int ROTATE = 0,        // 0 none, 1 by -j, 2 by +j
    parameter int INDEX_RESET = 0,   // index of the sample that enters at the first step
    parameter bit MEMORY = 1'b0      // feedback delay in a 64x64 macro, two samples a word
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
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
    generate
        if (!MEMORY) begin : g_registers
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
        end else begin : g_memory
            localparam int ADDRESS_BITS = SPAN_BITS - 1;
            localparam int DEPTH = 4;

            // Write side: pairs of samples are collected and written while phase is low.
            logic [31:0]             pair_low;
            logic [63:0]             write_word;
            logic [ADDRESS_BITS-1:0] write_address;
            logic                    write_pending;
            logic                    write_issue;

            // Read side: words are fetched ahead while phase is high into a four-word queue, because
            // the macro's two-cycle read returns on a cycle count while steps may pause at any time.
            logic                    phase;
            logic [ADDRESS_BITS-1:0] read_address;
            logic                    read_issue;
            logic                    read_wait_1;
            logic                    read_wait_2;
            logic                    read_landed;
            logic [2:0]              queue_count;
            logic [2:0]              outstanding;
            logic [1:0]              queue_head;
            logic [1:0]              queue_tail;
            logic [63:0]             queue [DEPTH];
            logic [63:0]             head_word;
            logic                    pop;
            logic                    memory_enable;
            logic [5:0]              memory_address;
            logic [63:0]             memory_dout;

            // WRITE
            always_ff @(posedge clk) begin
                if (step && !index[0]) begin
                    pair_low <= {feed_re, feed_im};
                end
            end

            always_ff @(posedge clk) begin
                if (step && index[0]) begin
                    write_word <= {feed_re, feed_im, pair_low};
                    write_address <= index[SPAN_BITS-1:1];
                end
            end

            assign write_issue = ~phase & write_pending;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_pending <= 1'b0;
                end else if (step && index[0]) begin
                    write_pending <= 1'b1;
                end else if (write_issue) begin
                    write_pending <= 1'b0;
                end
            end

            // READ
            assign outstanding = queue_count + 3'(read_wait_1) + 3'(read_wait_2) + 3'(read_landed);
            assign read_issue = phase & (outstanding < 3'(DEPTH));

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    phase <= 1'b0;
                    read_address <= ADDRESS_BITS'((INDEX_RESET % SPAN) / 2);
                    read_wait_1 <= 1'b0;
                    read_wait_2 <= 1'b0;
                    read_landed <= 1'b0;
                end else begin
                    phase <= ~phase;
                    read_wait_1 <= read_issue;
                    read_wait_2 <= read_wait_1;
                    read_landed <= read_wait_2;
                    if (read_issue) begin
                        read_address <= read_address + 1'b1;
                    end
                end
            end

            // QUEUE
            assign pop = step & index[0];

            always_ff @(posedge clk) begin
                if (read_landed) begin
                    queue[queue_tail] <= memory_dout;
                end
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_count <= 3'd0;
                    queue_head <= 2'd0;
                    queue_tail <= 2'd0;
                end else begin
                    assert (!step || queue_count != 3'd0) else $error("fap_fft_stage: delay queue empty at a step");
                    queue_count <= queue_count + 3'(read_landed) - 3'(pop);
                    if (read_landed) begin
                        queue_tail <= queue_tail + 1'b1;
                    end
                    if (pop) begin
                        queue_head <= queue_head + 1'b1;
                    end
                end
            end

            assign head_word = queue[queue_head];
            assign delay_re = index[0] ? head_word[63:48] : head_word[31:16];
            assign delay_im = index[0] ? head_word[47:32] : head_word[15:0];

            // MACRO
            assign memory_enable = read_issue | write_issue;
            assign memory_address = write_issue ? 6'(write_address) : 6'(read_address);

            fap_sram_1p64x64 #(
                .TWO_CYCLE (1'b1)
            ) u_memory (
                .clk     (clk),
                .scan_en (scan_en),
                .men     (memory_enable),
                .wen     (write_issue),
                .ren     (read_issue),
                .addr    (memory_address),
                .din     (write_word),
                .dout_q  (memory_dout)
            );
        end
    endgenerate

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
