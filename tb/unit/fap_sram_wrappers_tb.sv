// Unit testbench of the read timing, bit mask and scan gating of the two-cycle macro wrappers.
module fap_sram_wrappers_tb ();

    timeunit 1ns;
    timeprecision 1ps;

    logic        clk = 1'b0;
    logic        scan_en = 1'b0;
    int          errors = 0;

    // 256x64 port
    logic        wide_men = 1'b0;
    logic        wide_wen = 1'b0;
    logic        wide_ren = 1'b0;
    logic [7:0]  wide_addr = '0;
    logic [63:0] wide_din = '0;
    logic [63:0] wide_bm = '1;
    logic [63:0] wide_dout;

    // 256x32 two-port
    logic        a_men = 1'b0;
    logic        a_wen = 1'b0;
    logic [7:0]  a_addr = '0;
    logic [31:0] a_din = '0;
    logic        b_men = 1'b0;
    logic        b_ren = 1'b0;
    logic [7:0]  b_addr = '0;
    logic [31:0] b_dout;

    always #3.125 clk = ~clk;

    fap_sram_1p256x64 u_wide (
        .clk     (clk),
        .scan_en (scan_en),
        .men     (wide_men),
        .wen     (wide_wen),
        .ren     (wide_ren),
        .addr    (wide_addr),
        .din     (wide_din),
        .bm      (wide_bm),
        .dout_q  (wide_dout)
    );

    fap_sram_2p256x32 u_two_port (
        .clk      (clk),
        .scan_en  (scan_en),
        .a_men    (a_men),
        .a_wen    (a_wen),
        .a_addr   (a_addr),
        .a_din    (a_din),
        .b_men    (b_men),
        .b_ren    (b_ren),
        .b_addr   (b_addr),
        .b_dout_q (b_dout)
    );

    task automatic expect_equal(input string what, input logic [63:0] got, input logic [63:0] want);
        if (got !== want) begin
            errors++;
            $display("%s: got %h, expected %h", what, got, want);
        end
    endtask

    task automatic wide_write(input logic [7:0] address, input logic [63:0] data, input logic [63:0] mask);
        wide_men <= 1'b1;
        wide_wen <= 1'b1;
        wide_addr <= address;
        wide_din <= data;
        wide_bm <= mask;
        @(negedge clk);
        wide_men <= 1'b0;
        wide_wen <= 1'b0;
        @(negedge clk);
    endtask

    // Inputs change and outputs are checked at falling edges. The read is taken at the first
    // rising edge and dout_q must change exactly at the second rising edge after it.
    task automatic wide_read(input logic [7:0] address, input logic [63:0] want);
        logic [63:0] previous;
        previous = wide_dout;
        wide_men <= 1'b1;
        wide_ren <= 1'b1;
        wide_addr <= address;
        @(negedge clk);
        wide_men <= 1'b0;
        wide_ren <= 1'b0;
        @(negedge clk);
        expect_equal("256x64 one edge after the read", wide_dout, previous);
        @(negedge clk);
        expect_equal("256x64 two edges after the read", wide_dout, want);
    endtask

    task automatic two_port_read(input logic [7:0] address, input logic [31:0] want);
        logic [31:0] previous;
        previous = b_dout;
        b_men <= 1'b1;
        b_ren <= 1'b1;
        b_addr <= address;
        @(negedge clk);
        b_men <= 1'b0;
        b_ren <= 1'b0;
        @(negedge clk);
        expect_equal("256x32 one edge after the read", 64'(b_dout), 64'(previous));
        @(negedge clk);
        expect_equal("256x32 two edges after the read", 64'(b_dout), 64'(want));
    endtask

    initial begin
        repeat (2) @(negedge clk);

        // WIDE MACRO
        wide_write(8'd3, 64'h0123_4567_89ab_cdef, '1);
        wide_write(8'd200, 64'hfedc_ba98_7654_3210, '1);
        wide_read(8'd3, 64'h0123_4567_89ab_cdef);
        wide_read(8'd200, 64'hfedc_ba98_7654_3210);
        wide_write(8'd3, 64'h1111_2222_3333_4444, 64'h0000_ffff_0000_ffff);
        repeat (3) @(negedge clk);
        expect_equal("256x64 held after a write", wide_dout, 64'hfedc_ba98_7654_3210);
        wide_read(8'd3, 64'h0123_2222_89ab_4444);
        scan_en <= 1'b1;
        wide_write(8'd3, 64'h0, '1);
        scan_en <= 1'b0;
        wide_read(8'd3, 64'h0123_2222_89ab_4444);

        // TWO-PORT MACRO
        for (int address = 0; address < 4; address++) begin
            a_men <= 1'b1;
            a_wen <= 1'b1;
            a_addr <= 8'(address + 126);
            a_din <= 32'h5a5a_0000 + 32'(address);
            @(negedge clk);
        end
        a_men <= 1'b0;
        a_wen <= 1'b0;
        two_port_read(8'd127, 32'h5a5a_0001);
        two_port_read(8'd129, 32'h5a5a_0003);

        if (errors != 0) begin
            $fatal(1, "SRAM TB FAIL: %0d errors", errors);
        end
        $display("SRAM TB PASS: read at the second edge, held between reads, bit mask and scan gating");
        $finish;
    end

endmodule
