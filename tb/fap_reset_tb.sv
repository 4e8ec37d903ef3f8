module fap_reset_tb;

  localparam int RESET_CYCLES = 8;     // four aclk cycles, so both synchronizers pass their reset
  localparam int EFFECT_CYCLES = 6;    // clk edges until the AXI reset has reached its registers
  localparam int AFTER_CYCLES = 200;
  localparam real PERIOD = 6.25;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic aclken = 1'b0;

  logic res_valid;
  logic res_eol;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] res_data;
  logic [1:0] s_axi_bresp;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  /* verilator lint_on UNUSEDSIGNAL */
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic irq;
  logic [15:0] scan_out;

  // Data and address inputs stay unknown, so that no control output can lean on them.
  fap_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .aclken        (aclken),
    .pix_valid     (1'b0),
    .pix_sol       (1'b0),
    .pix_eol       (1'b0),
    .pix_data      ('x),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_eol       (res_eol),
    .res_data      (res_data),
    .s_axi_awaddr  ('x),
    .s_axi_awprot  ('x),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('x),
    .s_axi_wstrb   ('x),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  ('x),
    .s_axi_arprot  ('x),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  // aclken is high in every second cycle
  always @(posedge clk) aclken <= !aclken;

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 9;
  string names [OUTPUTS] = '{"res_valid", "res_eol", "s_axi_awready", "s_axi_wready", "s_axi_arready",
                             "s_axi_bvalid", "s_axi_rvalid", "irq", "scan_out"};
  int unknown [OUTPUTS];
  int first [OUTPUTS];
  logic checking = 1'b0;
  int checked = 0;

  function automatic logic [OUTPUTS-1:0] unknown_now();
    return {$isunknown(scan_out), $isunknown(irq), $isunknown(s_axi_rvalid), $isunknown(s_axi_bvalid),
            $isunknown(s_axi_arready), $isunknown(s_axi_wready), $isunknown(s_axi_awready),
            $isunknown(res_eol), $isunknown(res_valid)};
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] now;
      now = unknown_now();
      for (int i = 0; i < OUTPUTS; i++) begin
        if (now[i]) begin
          if (unknown[i] == 0) first[i] = checked;
          unknown[i]++;
        end
      end
      checked++;
    end
  end

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first[i] = -1;
    end

    // RESET
    // The design's assertions see unknown state until the synchronized resets arrive, so they start after that.
    $assertoff(0, dut);
    repeat (EFFECT_CYCLES) @(posedge clk);
    $asserton(0, dut);
    checking = 1'b1;
    repeat (RESET_CYCLES - EFFECT_CYCLES) @(posedge clk);

    // RELEASE
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (AFTER_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    // RESULT
    begin
      int failed;
      failed = 0;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i] != 0) begin
          $display("%s unknown in %0d of %0d cycles, first in cycle %0d", names[i], unknown[i], checked, first[i]);
          failed++;
        end
      end
      if (failed != 0) $display("reset check: FAIL (%0d of %0d control outputs unknown)", failed, OUTPUTS);
      else $display("reset check: PASS (%0d control outputs known in %0d cycles)", OUTPUTS, checked);
      $finish;
    end
  end

endmodule
