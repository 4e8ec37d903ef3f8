// Unit testbench of the window multiply and its coefficient bus.
module fap_window_mult_tb ();

    timeunit 1ns;
    timeprecision 1ps;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               arst_n = 1'b0;
    logic               in_valid = 1'b0;
    logic               in_first = 1'b0;
    logic [7:0]         in_index = '0;
    logic [11:0]        in_pixel = '0;
    logic               out_valid;
    logic               out_first;
    logic signed [15:0] out_x;
    logic               coef_req = 1'b0;
    logic               coef_we = 1'b0;
    logic [7:0]         coef_addr = '0;
    logic [15:0]        coef_wdata = '0;
    logic               coef_ack;
    logic [15:0]        coef_rdata;

    logic [15:0]        coefficients [256];
    logic signed [15:0] expected_x [$];
    logic               expected_first [$];
    int                 checked = 0;
    int                 errors = 0;

    always #3.125 clk = ~clk;

    fap_window_mult dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .arst_n     (arst_n),
        .scan_en    (1'b0),
        .in_valid   (in_valid),
        .in_first   (in_first),
        .in_index   (in_index),
        .in_pixel   (in_pixel),
        .out_valid  (out_valid),
        .out_first  (out_first),
        .out_x      (out_x),
        .coef_req   (coef_req),
        .coef_we    (coef_we),
        .coef_addr  (coef_addr),
        .coef_wdata (coef_wdata),
        .coef_ack   (coef_ack),
        .coef_rdata (coef_rdata)
    );

    // FOUR-PHASE ACCESS
    task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data, output logic [15:0] read_data);
        coef_req <= 1'b1;
        coef_we <= write;
        coef_addr <= address;
        coef_wdata <= data;
        do @(posedge clk); while (!coef_ack);
        read_data = coef_rdata;
        repeat ($urandom_range(2, 0)) @(posedge clk);
        coef_req <= 1'b0;
        do @(posedge clk); while (coef_ack);
    endtask

    initial begin
        logic [15:0] data;
        int          extreme;
        void'($urandom(7));
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        arst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // LOAD AND READ BACK
        for (int address = 0; address < 256; address++) begin
            coefficients[address] = (address < 4) ? 16'hffff : 16'($urandom);
            access(1'b1, 8'(address), coefficients[address], data);
        end
        for (int address = 0; address < 256; address += 17) begin
            access(1'b0, 8'(address), 16'h0, data);
            if (data != coefficients[address]) begin
                errors++;
                $display("read back %0d: %04h, expected %04h", address, data, coefficients[address]);
            end
        end

        // SAMPLES
        // The first samples take the pixel extremes against the largest coefficient.
        for (int sample = 0; sample < 3000; sample++) begin
            logic [11:0] pixel;
            logic [7:0]  index;
            index = (sample < 4) ? 8'(sample) : 8'($urandom);
            extreme = sample % 2;
            pixel = (sample < 4) ? (extreme ? 12'hfff : 12'h000) : 12'($urandom);
            in_valid <= 1'b1;
            in_first <= (index == 0);
            in_index <= index;
            in_pixel <= pixel;
            expected_x.push_back(16'((($signed({20'd0, pixel}) - 2048) * $signed({16'd0, coefficients[index]})) >>> 12));
            expected_first.push_back(index == 0);
            @(posedge clk);
            if ($urandom_range(3, 0) == 0) begin
                in_valid <= 1'b0;
                @(posedge clk);
            end
        end
        in_valid <= 1'b0;
        repeat (8) @(posedge clk);

        if (checked != 3000 || errors != 0 || expected_x.size() != 0) begin
            $fatal(1, "WINDOW TB FAIL: %0d checked, %0d errors", checked, errors);
        end
        $display("WINDOW TB PASS: %0d samples bit-exact, coefficient bus read back", checked);
        $finish;
    end

    // CHECK
    always @(posedge clk) begin
        if (out_valid) begin
            if (expected_x.size() == 0) begin
                $fatal(1, "WINDOW TB FAIL: output without input");
            end
            if (out_x != expected_x[0] || out_first != expected_first[0]) begin
                errors++;
                if (errors <= 10) begin
                    $display("sample %0d: got %0d, expected %0d", checked, out_x, expected_x[0]);
                end
            end
            void'(expected_x.pop_front());
            void'(expected_first.pop_front());
            checked++;
        end
    end

    initial begin
        #200000;
        $fatal(1, "WINDOW TB FAIL: watchdog");
    end

endmodule
