// Unit testbench of the FFT core against frames from the array algorithm.
module fap_fft_tb #(
    parameter int N = 256,
    parameter bit INVERSE = 1'b0,
    parameter int FRAMES = 12,
    parameter bit ELASTIC = 1'b0
) ();

    timeunit 1ns;
    timeprecision 1ps;

    localparam int SLOT_BITS = $clog2(N);
    localparam int SAMPLES = FRAMES * N;
    localparam int EXPECTED_LATENCY = ELASTIC ? 0 : (N == 256) ? 275 : 77;

    logic                 clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic                 in_en = 1'b0;
    logic                 in_first = 1'b0;
    logic                 scan_en = 1'b0;
    logic signed [15:0]   in_re = '0;
    logic signed [15:0]   in_im = '0;
    logic                 out_en;
    logic                 out_first;
    logic signed [15:0]   out_re;
    logic signed [15:0]   out_im;
    logic [SLOT_BITS-1:0] out_slot;

    logic [31:0] stimulus [SAMPLES];
    logic [31:0] expected [SAMPLES];
    string       folder;
    int          seed;
    int          settle;
    int          outputs = 0;
    int          compared = 0;
    int          errors = 0;
    int          gaps = 0;

    always #3.125 clk = ~clk;

    generate
        if (ELASTIC) begin : g_elastic
            fap_fft_elastic #(
                .N (N)
            ) dut (.*);
        end else begin : g_lockstep
            fap_fft_sdf #(
                .N       (N),
                .INVERSE (INVERSE)
            ) dut (.*);

            initial begin
                if (dut.LATENCY != EXPECTED_LATENCY) begin
                    $fatal(1, "FFT TB FAIL: latency %0d, expected %0d", dut.LATENCY, EXPECTED_LATENCY);
                end
            end
        end
    endgenerate

    // VECTORS
    // Every file must hold exactly one word for each sample, so a missing or short file fails the run.
    task automatic load(input string path, output logic [31:0] words [SAMPLES]);
        int    file;
        int    count;
        string line;
        logic [31:0] value;
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "FFT TB FAIL: cannot open %s", path);
        end
        count = 0;
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "%h", value) != 1) begin
                $fatal(1, "FFT TB FAIL: unreadable line %0d of %s", count + 1, path);
            end
            if (count < SAMPLES) begin
                words[count] = value;
            end
            count++;
        end
        $fclose(file);
        if (count != SAMPLES) begin
            $fatal(1, "FFT TB FAIL: %s holds %0d words, expected %0d", path, count, SAMPLES);
        end
    endtask

    // STIMULUS
    // Frames alternate between full rate, random gaps and long pauses inside bursts.
    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "FFT TB FAIL: +vectors=FOLDER missing");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("settle=%d", settle)) begin
            settle = 8;
        end
        void'($urandom(seed));
        load({folder, "/in.hex"}, stimulus);
        load({folder, "/exp.hex"}, expected);

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (settle) @(posedge clk);

        for (int step = 0; step < (FRAMES + (ELASTIC ? 0 : 2)) * N; step++) begin
            int mode;
            mode = (step / N) % 3;
            // An elastic FFT delivers every complete frame during a long pause, wherever the pause falls.
            if (ELASTIC && step > 0 && $urandom_range(99, 0) == 0) begin
                in_en <= 1'b0;
                repeat (2 * N) begin
                    @(posedge clk);
                    gaps++;
                end
                if (outputs != (step / N) * N) begin
                    errors++;
                    $display("pause at step %0d: %0d outputs, expected %0d", step, outputs, (step / N) * N);
                end
            end
            if (mode == 1) begin
                while ($urandom_range(1, 0) == 0) begin
                    in_en <= 1'b0;
                    gaps++;
                    @(posedge clk);
                end
            end else if (mode == 2 && $urandom_range(15, 0) == 0) begin
                repeat ($urandom_range(40, 1)) begin
                    in_en <= 1'b0;
                    gaps++;
                    @(posedge clk);
                end
            end
            in_en <= 1'b1;
            in_first <= (step % N == 0);
            if (step < SAMPLES) begin
                in_re <= stimulus[step][31:16];
                in_im <= stimulus[step][15:0];
            end else begin
                in_re <= '0;
                in_im <= '0;
            end
            @(posedge clk);
        end
        in_en <= 1'b0;
        repeat (ELASTIC ? 2 * N : 4) @(posedge clk);

        if (compared != SAMPLES || errors != 0) begin
            $fatal(1, "FFT TB FAIL: N=%0d INVERSE=%0d compared %0d of %0d, %0d errors", N, INVERSE, compared, SAMPLES, errors);
        end
        $display("FFT TB PASS: N=%0d INVERSE=%0d ELASTIC=%0d, %0d slots bit-exact, %0d idle cycles", N, INVERSE, ELASTIC, compared, gaps);
        $finish;
    end

    // CHECK
    always @(posedge clk) begin
        if (out_en) begin
            int position;
            logic [SLOT_BITS-1:0] slot;
            position = outputs - EXPECTED_LATENCY;
            slot = SLOT_BITS'(position);
            if (out_slot != slot || out_first != (slot == '0)) begin
                errors++;
                if (errors <= 10) begin
                    $display("output %0d: slot %0d first %0d, expected slot %0d", outputs, out_slot, out_first, slot);
                end
            end
            if (position >= 0 && position < SAMPLES) begin
                compared++;
                if ({out_re, out_im} != expected[position]) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("frame %0d slot %0d: got %04h %04h, expected %08h", position / N, slot, out_re, out_im, expected[position]);
                    end
                end
            end
            outputs++;
        end
    end

    // WATCHDOG
    initial begin
        #(6.25 * 40 * (FRAMES + 3) * N);
        $fatal(1, "FFT TB FAIL: watchdog");
    end

endmodule
