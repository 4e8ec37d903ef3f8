module fap_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 300;          // cycles checked after the longest chain has filled
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  /* verilator lint_off UNUSEDSIGNAL */
  logic res_valid;
  logic res_eol;
  logic [31:0] res_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic irq;
  /* verilator lint_on UNUSEDSIGNAL */

  fap_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .aclken        (1'b0),
    .pix_valid     (1'b0),
    .pix_sol       (1'b0),
    .pix_eol       (1'b0),
    .pix_data      (24'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_eol       (res_eol),
    .res_data      (res_data),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  // CHAIN LENGTHS
  // Each line of the file holds a chain's length and a 1 where it inverts.
  logic [31:0] chain_table [2*CHAINS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int longest;

  // PATTERN
  // Every chain gets its own maximal-length sequence, so a chain joined to another or shifted by one flop
  // disagrees within a few bits.
  logic [15:0] lfsr [CHAINS];
  logic sent [CHAINS][MAX_LENGTH + EXTRA];

  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];
  string path;

  initial begin
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE");
    $readmemh(path, chain_table);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(chain_table[2*c]);
      inverted[c] = chain_table[2*c+1][0];
      if (length[c] < 1 || length[c] > MAX_LENGTH) $fatal(1, "chain %0d: length %0d out of range", c, length[c]);
      if (length[c] > longest) longest = length[c];
      lfsr[c] = 16'h1 + 16'(c * 7919);
      errors[c] = 0;
      checked[c] = 0;
    end

    // Two edges with both resets high take the synchronizers out of reset from any start.
    repeat (4) @(posedge clk);

    // SHIFT
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          logic expect_bit;
          expect_bit = sent[c][cycle - length[c]] ^ inverted[c];
          checked[c]++;
          if (scan_out[c] !== expect_bit) begin
            if (errors[c] < 3)
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", c, cycle, scan_out[c], expect_bit);
            errors[c]++;
          end
        end
        if (cycle < MAX_LENGTH + EXTRA) sent[c][cycle] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
        lfsr[c] = step(lfsr[c]);
      end
    end

    // RESULT
    begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", c, length[c], checked[c], errors[c]);
        if (errors[c] != 0 || checked[c] < EXTRA) failed++;
      end
      if (failed != 0) $display("scan flush: FAIL (%0d of %0d chains)", failed, CHAINS);
      else $display("scan flush: PASS (%0d chains)", CHAINS);
      $finish;
    end
  end

endmodule
