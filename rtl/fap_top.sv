// Patuxent-FAP fringe-analysis processor.
module fap_top #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic        aclken,

  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic        pix_eol,
  input  logic [23:0] pix_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_eol,
  output logic [31:0] res_data,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        irq,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic aclk;
  logic core_rst_n;
  logic axi_rst_n;
  logic core_in_reset;

  fap_clock_gate u_aclk_gate (
    .clk_in  (clk),
    .enable  (aclken),
    .scan_en (scan_en),
    .clk_out (aclk)
  );

  fap_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  fap_reset_sync u_axi_reset_sync (
    .clk       (aclk),
    .rst_in_n  (aresetn),
    .rst_out_n (axi_rst_n)
  );

  assign core_in_reset = !core_rst_n;

  // REGISTER OUTPUTS
  logic        enable;
  logic [6:0]  band_lo;
  logic [6:0]  band_hi;
  logic [15:0] threshold;
  logic [2:0]  track_shift;
  logic [6:0]  carrier_init;
  logic [6:0]  ref_bin;

  // DISTRIBUTOR
  logic [LANES-1:0]       smp_valid;
  logic [LANES-1:0]       smp_ready;
  logic [LANES-1:0][11:0] smp_pixel;
  logic [LANES-1:0]       smp_first;
  logic [LANES-1:0][7:0]  smp_seq;
  logic [LANES-1:0][5:0]  smp_window;
  logic [LANES-1:0]       smp_par;
  logic [LANES-1:0]       smp_mark;
  logic [LANES-1:0]       smp_last_of_line;
  logic                   line_start;
  logic                   line_par;
  logic [31:0]            line_count;
  logic                   line_active;
  logic                   in_overflow;
  logic                   framing;
  logic                   distributor_idle;

  fap_distributor #(
    .LANES (LANES)
  ) u_distributor (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pix_valid        (pix_valid),
    .pix_sol          (pix_sol),
    .pix_eol          (pix_eol),
    .pix_data         (pix_data),
    .enable           (enable),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_pixel        (smp_pixel),
    .smp_first        (smp_first),
    .smp_seq          (smp_seq),
    .smp_window       (smp_window),
    .smp_par          (smp_par),
    .smp_mark         (smp_mark),
    .smp_last_of_line (smp_last_of_line),
    .line_start       (line_start),
    .line_par         (line_par),
    .line_count       (line_count),
    .line_active      (line_active),
    .in_overflow      (in_overflow),
    .framing          (framing),
    .idle             (distributor_idle)
  );

  // LINE SETTINGS
  logic [1:0][6:0]  cfg_band_lo;
  logic [1:0][6:0]  cfg_band_hi;
  logic [1:0][15:0] cfg_threshold;
  logic [1:0][2:0]  cfg_shift;
  logic [1:0][6:0]  cfg_ref_bin;

  fap_line_config u_line_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .capture       (line_start),
    .par_new       (line_par),
    .band_lo       (band_lo),
    .band_hi       (band_hi),
    .threshold     (threshold),
    .track_shift   (track_shift),
    .ref_bin       (ref_bin),
    .cfg_band_lo   (cfg_band_lo),
    .cfg_band_hi   (cfg_band_hi),
    .cfg_threshold (cfg_threshold),
    .cfg_shift     (cfg_shift),
    .cfg_ref_bin   (cfg_ref_bin)
  );

  // TRACKER
  logic [LANES-1:0]      pk_valid;
  logic [LANES-1:0]      pk_ready;
  logic [LANES-1:0][6:0] pk_bin;
  logic [LANES-1:0]      pk_ok;
  logic [LANES-1:0][7:0] pk_seq;
  logic [LANES-1:0]      pk_band_done;
  logic [6:0]            trk_centre;
  logic [7:0]            trk_applied;
  logic [14:0]           trk_c;
`ifdef FAP_NO_PEAK_IRQ
  logic                  trk_no_peak;
`endif

  fap_tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .carrier_init (carrier_init),
    .cfg_shift    (cfg_shift),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready),
    .pk_bin       (pk_bin),
    .pk_ok        (pk_ok),
    .pk_seq       (pk_seq),
    .pk_band_done (pk_band_done),
    .trk_centre   (trk_centre),
    .trk_applied  (trk_applied),
    .trk_c        (trk_c)
`ifdef FAP_NO_PEAK_IRQ
    ,
    .trk_no_peak  (trk_no_peak)
`endif
  );

  // LANES
  logic [LANES-1:0]       col_valid;
  logic [LANES-1:0]       col_ready;
  logic [LANES-1:0][15:0] col_phase;
  logic [LANES-1:0]       col_first;
  logic [LANES-1:0]       col_last;
  logic [LANES-1:0]       col_par;
  logic [LANES-1:0]       col_bad;
  logic                   coef_req;
  logic                   coef_we;
  logic [7:0]             coef_addr;
  logic [15:0]            coef_wdata;
  logic [LANES-1:0]       coef_ack;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][15:0] coef_rdata;     // lane 0 answers reads
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]       lane_idle;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    fap_lane u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .arst_n           (axi_rst_n),
      .scan_en          (scan_en),
      .smp_valid        (smp_valid[i]),
      .smp_ready        (smp_ready[i]),
      .smp_pixel        (smp_pixel[i]),
      .smp_first        (smp_first[i]),
      .smp_seq          (smp_seq[i]),
      .smp_window       (smp_window[i]),
      .smp_par          (smp_par[i]),
      .smp_mark         (smp_mark[i]),
      .smp_last_of_line (smp_last_of_line[i]),
      .cfg_band_lo      (cfg_band_lo),
      .cfg_band_hi      (cfg_band_hi),
      .cfg_threshold    (cfg_threshold),
      .cfg_ref_bin      (cfg_ref_bin),
      .pk_valid         (pk_valid[i]),
      .pk_ready         (pk_ready[i]),
      .pk_bin           (pk_bin[i]),
      .pk_ok            (pk_ok[i]),
      .pk_seq           (pk_seq[i]),
      .pk_band_done     (pk_band_done[i]),
      .trk_centre       (trk_centre),
      .trk_applied      (trk_applied),
      .col_valid        (col_valid[i]),
      .col_ready        (col_ready[i]),
      .col_phase        (col_phase[i]),
      .col_first        (col_first[i]),
      .col_last         (col_last[i]),
      .col_par          (col_par[i]),
      .col_bad          (col_bad[i]),
      .coef_req         (coef_req),
      .coef_we          (coef_we),
      .coef_addr        (coef_addr),
      .coef_wdata       (coef_wdata),
      .coef_ack         (coef_ack[i]),
      .coef_rdata       (coef_rdata[i]),
      .lane_idle        (lane_idle[i])
    );
  end

  // BACK END
  logic        wd_valid;
  logic [31:0] wd_data;
  logic        wd_eol;
  logic        col_mem_req;
  logic        col_mem_we;
  logic        col_mem_sel;
  logic [10:0] col_mem_addr;
  logic [15:0] col_mem_wdata;
  logic        col_mem_ack;
  logic [15:0] col_mem_rdata;
  logic        backend_idle;

  fap_backend #(
    .LANES (LANES)
  ) u_backend (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .arst_n        (axi_rst_n),
    .scan_en       (scan_en),
    .col_valid     (col_valid),
    .col_ready     (col_ready),
    .col_phase     (col_phase),
    .col_first     (col_first),
    .col_last      (col_last),
    .col_par       (col_par),
    .col_bad       (col_bad),
    .wd_valid      (wd_valid),
    .wd_data       (wd_data),
    .wd_eol        (wd_eol),
    .col_mem_req   (col_mem_req),
    .col_mem_we    (col_mem_we),
    .col_mem_sel   (col_mem_sel),
    .col_mem_addr  (col_mem_addr),
    .col_mem_wdata (col_mem_wdata),
    .col_mem_ack   (col_mem_ack),
    .col_mem_rdata (col_mem_rdata),
    .idle          (backend_idle)
  );

  // OUTPUT
  logic        pop_ok;
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_eol;
  logic [31:0] drop_count;
  logic        out_overflow;

  fap_out_fifo u_out_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wd_valid     (wd_valid),
    .wd_data      (wd_data),
    .wd_eol       (wd_eol),
    .pop_ok       (pop_ok),
    .out_valid    (fifo_valid),
    .out_data     (fifo_data),
    .out_eol      (fifo_eol),
    .drop_count   (drop_count),
    .out_overflow (out_overflow)
  );

  fap_res_port u_res_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (fifo_valid),
    .in_data   (fifo_data),
    .in_eol    (fifo_eol),
    .pop_ok    (pop_ok),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_eol   (res_eol),
    .res_ready (res_ready)
  );

  // AXI SLAVE AND REGISTERS
  logic        idle;
  logic        reg_write;
  logic [9:0]  reg_offset;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_hit;
  logic        mem_start;
  logic        mem_we;
  logic [1:0]  mem_space;
  logic [10:0] mem_index;
  logic [15:0] mem_wdata;
  logic        mem_done;
  logic        mem_error;
  logic [15:0] mem_rdata;

  assign idle = distributor_idle && (&lane_idle) && backend_idle;

  fap_axi_slave u_axi_slave (
    .aclk          (aclk),
    .arst_n        (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .reg_write     (reg_write),
    .reg_offset    (reg_offset),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_hit       (reg_hit),
    .mem_start     (mem_start),
    .mem_we        (mem_we),
    .mem_space     (mem_space),
    .mem_index     (mem_index),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done),
    .mem_error     (mem_error),
    .mem_rdata     (mem_rdata)
  );

  fap_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .aclk          (aclk),
    .arst_n        (axi_rst_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .aclken        (aclken),
    .write         (reg_write),
    .offset        (reg_offset),
    .wdata         (reg_wdata),
    .rdata         (reg_rdata),
    .hit           (reg_hit),
    .core_in_reset (core_in_reset),
    .idle          (idle),
    .line_active   (line_active),
    .drop_count    (drop_count),
    .centre        (trk_c),
    .line_count    (line_count),
    .in_overflow   (in_overflow),
    .framing       (framing),
    .out_overflow  (out_overflow),
`ifdef FAP_NO_PEAK_IRQ
    .no_peak       (trk_no_peak),
`endif
    .enable        (enable),
    .band_lo       (band_lo),
    .band_hi       (band_hi),
    .threshold     (threshold),
    .track_shift   (track_shift),
    .carrier_init  (carrier_init),
    .ref_bin       (ref_bin),
    .irq           (irq)
  );

  fap_mem_access #(
    .LANES (LANES)
  ) u_mem_access (
    .aclk          (aclk),
    .arst_n        (axi_rst_n),
    .start         (mem_start),
    .we            (mem_we),
    .space         (mem_space),
    .index         (mem_index),
    .wdata         (mem_wdata),
    .done          (mem_done),
    .error         (mem_error),
    .rdata         (mem_rdata),
    .core_in_reset (core_in_reset),
    .enable        (enable),
    .idle          (idle),
    .coef_req      (coef_req),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    (coef_rdata[0]),
    .col_mem_req   (col_mem_req),
    .col_mem_we    (col_mem_we),
    .col_mem_sel   (col_mem_sel),
    .col_mem_addr  (col_mem_addr),
    .col_mem_wdata (col_mem_wdata),
    .col_mem_ack   (col_mem_ack),
    .col_mem_rdata (col_mem_rdata)
  );

endmodule
