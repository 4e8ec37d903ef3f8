// Radix-2 butterfly stage of the elastic single-delay-feedback FFT, whose output may run ahead of its input.
module fap_fft_elastic_stage #(
    parameter int N = 256,
    parameter int SPAN = 128,
    parameter int ROTATE = 0,        // 0 none, 1 by -j
    parameter bit MEMORY = 1'b0      // feedback delay in a 64x64 macro, two samples a word
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic                        in_valid,
    input  logic signed [15:0]          in_re,
    input  logic signed [15:0]          in_im,
    output logic                        out_valid,
    output logic [$clog2(N)-1:0]        out_index,    // position of the element in the next stage's frame
    output logic signed [15:0]          out_re,
    output logic signed [15:0]          out_im
);

    localparam int INDEX_BITS = $clog2(N);
    localparam int SPAN_BITS = $clog2(SPAN);
    localparam int ENTRY_BITS = (SPAN > 1) ? SPAN_BITS : 1;

    // POSITIONS
    // The stage produces element out_position and takes element in_position, which is never later. In the first
    // half of a block the output is the difference kept from the previous block, which needs no input, so the
    // output may run ahead by up to SPAN elements and deliver a finished frame while the next one has not arrived.
    // In the second half the output is a sum with the input and moves in step with it.
    logic [INDEX_BITS-1:0] out_position;
    logic [INDEX_BITS-1:0] in_position;
    logic                  second_half;
    logic                  delay_ready;
    logic                  produce;
    logic                  in_step;
    logic [ENTRY_BITS-1:0] read_entry;
    logic [ENTRY_BITS-1:0] write_entry;

    assign second_half = out_position[SPAN_BITS];
    assign in_step = in_valid && in_position == out_position;
    assign produce = delay_ready && (!second_half || in_step);

    generate
        if (SPAN > 1) begin : g_entries
            assign read_entry = out_position[SPAN_BITS-1:0];
            assign write_entry = in_position[SPAN_BITS-1:0];
        end else begin : g_single
            assign read_entry = 1'b0;
            assign write_entry = 1'b0;
        end
    endgenerate

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_position <= INDEX_BITS'(SPAN);
            in_position <= '0;
        end else begin
            if (produce) begin
                out_position <= out_position + 1'b1;
            end
            if (in_valid) begin
                in_position <= in_position + 1'b1;
            end
            assert (!in_step || produce) else $error("fap_fft_elastic_stage: input with no delay word");
        end
    end

    // BUTTERFLY
    logic signed [15:0] delay_re;
    logic signed [15:0] delay_im;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic signed [16:0] difference_re;
    logic signed [16:0] difference_im;
    logic signed [15:0] feed_re;
    logic signed [15:0] feed_im;
    logic signed [15:0] butterfly_re;
    logic signed [15:0] butterfly_im;
    logic               butterfly_valid;
    logic [INDEX_BITS-1:0] butterfly_index;

    assign sum_re = 17'(delay_re) + 17'(in_re);
    assign sum_im = 17'(delay_im) + 17'(in_im);
    assign difference_re = 17'(delay_re) - 17'(in_re);
    assign difference_im = 17'(delay_im) - 17'(in_im);

    // An input taken while the output runs ahead belongs to the first half and is kept as it is.
    assign feed_re = (in_step && second_half) ? difference_re[16:1] : in_re;
    assign feed_im = (in_step && second_half) ? difference_im[16:1] : in_im;

    always_ff @(posedge clk) begin
        if (produce) begin
            butterfly_re <= second_half ? sum_re[16:1] : delay_re;
            butterfly_im <= second_half ? sum_im[16:1] : delay_im;
            butterfly_index <= out_position - INDEX_BITS'(SPAN);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            butterfly_valid <= 1'b0;
        end else begin
            butterfly_valid <= produce;
        end
    end

    // TRIVIAL ROTATION
    // Elements whose bits SPAN and SPAN/2 are both set are multiplied by -j.
    generate
        if (ROTATE != 0) begin : g_rotate
            always_ff @(posedge clk) begin
                if (butterfly_valid) begin
                    out_index <= butterfly_index;
                    if (butterfly_index[SPAN_BITS] && butterfly_index[SPAN_BITS-1]) begin
                        out_re <= butterfly_im;
                        out_im <= negate(butterfly_re);
                    end else begin
                        out_re <= butterfly_re;
                        out_im <= butterfly_im;
                    end
                end
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    out_valid <= 1'b0;
                end else begin
                    out_valid <= butterfly_valid;
                end
            end
        end else begin : g_pass
            assign out_valid = butterfly_valid;
            assign out_index = butterfly_index;
            assign out_re = butterfly_re;
            assign out_im = butterfly_im;
        end
    endgenerate

    // FEEDBACK DELAY
    generate
        if (!MEMORY) begin : g_registers
            logic [31:0] line [SPAN];

            always_ff @(posedge clk) begin
                if (in_valid) begin
                    line[write_entry] <= {feed_re, feed_im};
                end
            end

            assign delay_re = line[read_entry][31:16];
            assign delay_im = line[read_entry][15:0];
            assign delay_ready = 1'b1;
        end else begin : g_memory
            localparam int ADDRESS_BITS = SPAN_BITS - 1;
            localparam int DEPTH = 4;
            localparam int COUNT_BITS = INDEX_BITS + 2;

            // Write side: pairs of samples are collected and written while phase is low.
            logic [31:0]             pair_low;
            logic [63:0]             write_word;
            logic [ADDRESS_BITS-1:0] write_address;
            logic                    write_pending;
            logic                    write_issue;
            logic [COUNT_BITS-1:0]   written;

            // Read side: words are fetched ahead while phase is high into a four-word queue. A word is fetched only
            // once the elements that it must hold are written, since the output may run ahead of the input.
            logic                    phase;
            logic [COUNT_BITS-1:0]   fetch_position;
            logic [COUNT_BITS-1:0]   fetch_margin;
            logic                    fetch_allowed;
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
                if (in_valid && !in_position[0]) begin
                    pair_low <= {feed_re, feed_im};
                end
            end

            always_ff @(posedge clk) begin
                if (in_valid && in_position[0]) begin
                    write_word <= {feed_re, feed_im, pair_low};
                    write_address <= in_position[SPAN_BITS-1:1];
                end
            end

            assign write_issue = ~phase & write_pending;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_pending <= 1'b0;
                    written <= '0;
                end else begin
                    if (in_valid && in_position[0]) begin
                        write_pending <= 1'b1;
                    end else if (write_issue) begin
                        write_pending <= 1'b0;
                    end
                    if (write_issue) begin
                        written <= written + COUNT_BITS'(2);
                    end
                end
            end

            // READ
            // The word of elements p and p + 1 holds what was written for p - SPAN and p + 1 - SPAN.
            assign fetch_margin = written - (fetch_position + COUNT_BITS'(2) - COUNT_BITS'(SPAN));
            assign fetch_allowed = !fetch_margin[COUNT_BITS-1];
            assign outstanding = queue_count + 3'(read_wait_1) + 3'(read_wait_2) + 3'(read_landed);
            assign read_issue = phase & (outstanding < 3'(DEPTH)) & fetch_allowed;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    phase <= 1'b0;
                    fetch_position <= COUNT_BITS'(SPAN);
                    read_wait_1 <= 1'b0;
                    read_wait_2 <= 1'b0;
                    read_landed <= 1'b0;
                end else begin
                    phase <= ~phase;
                    read_wait_1 <= read_issue;
                    read_wait_2 <= read_wait_1;
                    read_landed <= read_wait_2;
                    if (read_issue) begin
                        fetch_position <= fetch_position + COUNT_BITS'(2);
                    end
                end
            end

            // QUEUE
            assign pop = produce & out_position[0];
            assign delay_ready = queue_count != 3'd0;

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
            assign delay_re = out_position[0] ? head_word[63:48] : head_word[31:16];
            assign delay_im = out_position[0] ? head_word[47:32] : head_word[15:0];

            // MACRO
            assign memory_enable = read_issue | write_issue;
            assign memory_address = write_issue ? 6'(write_address) : 6'(fetch_position[SPAN_BITS-1:1]);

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

    function automatic logic signed [15:0] negate(input logic signed [15:0] value);
        logic signed [16:0] negated;
        negated = -17'(value);
        if (negated > 17'sd32767) begin
            return 16'sh7fff;
        end
        return negated[15:0];
    endfunction

endmodule
