// Pixel distributor that frames lines and writes each window's pixels into its lane FIFO.
module fap_distributor #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pix_valid,
  input  logic                   pix_sol,
  input  logic                   pix_eol,
  input  logic [23:0]            pix_data,
  input  logic                   enable,

  output logic [LANES-1:0]       smp_valid,
  input  logic [LANES-1:0]       smp_ready,
  output logic [LANES-1:0][11:0] smp_pixel,
  output logic [LANES-1:0]       smp_first,
  output logic [LANES-1:0][7:0]  smp_seq,
  output logic [LANES-1:0][5:0]  smp_window,
  output logic [LANES-1:0]       smp_par,
  output logic [LANES-1:0]       smp_mark,
  output logic [LANES-1:0]       smp_last_of_line,

  output logic                   line_start,
  output logic                   line_par,
  output logic [31:0]            line_count,
  output logic                   line_active,
  output logic                   in_overflow,
  output logic                   framing,
  output logic                   idle
);

  // At one and three lanes a lane FIFO must hold up to 85 pixels at the rated input, so it has 64 pairs there.
  localparam int FIFO_ADDR_WIDTH = (LANES == 2) ? 3 : 6;
  localparam int COMMON_WIDTH    = 15;
  localparam int SAMPLE_WIDTH    = 14;
  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);
  localparam logic [11:0] PAD_PIXEL = 12'd2048;

  // INPUT REGISTER
  logic        in_valid;
  logic        in_sol;
  logic        in_eol;
  logic        in_enable;
  logic [23:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_sol    <= 1'b0;
      in_eol    <= 1'b0;
      in_enable <= 1'b0;
    end else begin
      in_valid  <= pix_valid;
      in_sol    <= pix_sol;
      in_eol    <= pix_eol;
      in_enable <= enable;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_data;
  end

  // LINE STATE
  typedef enum logic [1:0] {
    IDLE,
    TAKE,
    PAD
  } state_t;

  state_t      state;
  logic [11:0] beat;      // index of the line's next beat
  logic [1:0]  lane_a;    // lane of the window that starts in the current block
  logic [7:0]  seq_a;     // its seq
  logic        par;       // parity of the current line, or of the next one while idle

  logic [5:0]  block;
  logic        has_a;
  logic        has_b;
  logic [1:0]  lane_b;
  logic        last_beat;
  logic        block_end;

  assign block     = beat[11:6];
  assign has_a     = block != 6'd63;
  assign has_b     = block != 6'd0;
  assign lane_b    = (lane_a == 2'd0) ? LAST_LANE : lane_a - 2'd1;
  assign last_beat = beat == 12'd4095;
  assign block_end = beat[5:0] == 6'd63;

  // TARGET LANES
  logic [LANES-1:0] use_a;
  logic [LANES-1:0] target;
  logic [LANES-1:0] fifo_full;
  logic             any_full;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      use_a[lane]  = has_a && (lane_a == 2'(lane));
      target[lane] = use_a[lane] || (has_b && (lane_b == 2'(lane)));
    end
  end

  assign any_full = |(target & fifo_full);

  // BEAT DECISION
  logic start_beat;
  logic sol_inside;
  logic line_beat;
  logic lost;
  logic real_write;
  logic pad_write;
  logic write;
  logic finish;
  logic cut;
  logic missing_eol;
  logic early_eol;

  assign start_beat  = (state == IDLE) && in_valid && in_sol && in_enable;
  assign sol_inside  = (state == TAKE) && in_valid && in_sol;
  assign line_beat   = start_beat || ((state == TAKE) && in_valid && !in_sol);
  assign lost        = line_beat && any_full;
  assign real_write  = line_beat && !any_full;
  assign pad_write   = (state == PAD) && !any_full;
  assign write       = real_write || pad_write;
  assign finish      = write && last_beat;
  assign early_eol   = line_beat && in_eol && !last_beat;
  assign missing_eol = line_beat && !in_eol && last_beat;
  assign cut         = sol_inside || lost || early_eol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      beat       <= 12'd0;
      lane_a     <= 2'd0;
      seq_a      <= 8'd0;
      par        <= 1'b0;
      line_count <= 32'd0;
    end else begin
      if (finish) begin
        state <= IDLE;
      end else if (cut) begin
        state <= PAD;
      end else if (start_beat) begin
        state <= TAKE;
      end

      if (write) begin
        beat <= finish ? 12'd0 : beat + 12'd1;
      end

      // After the 63rd block step lane_a and seq_a hold the next line's window 0.
      if (write && block_end && has_a) begin
        lane_a <= (lane_a == LAST_LANE) ? 2'd0 : lane_a + 2'd1;
        seq_a  <= seq_a + 8'd1;
      end

      if (finish) begin
        par <= !par;
      end

      if (start_beat) begin
        line_count <= line_count + 32'd1;
      end
    end
  end

  assign line_start  = start_beat;
  assign line_par    = par;
  assign line_active = state != IDLE;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_overflow <= 1'b0;
      framing     <= 1'b0;
    end else begin
      in_overflow <= lost;
      framing     <= sol_inside || early_eol || missing_eol;
    end
  end

  // FIFO ENTRIES
  logic [SAMPLE_WIDTH-1:0] sample0_a;
  logic [SAMPLE_WIDTH-1:0] sample1_a;
  logic [SAMPLE_WIDTH-1:0] sample0_b;
  logic [SAMPLE_WIDTH-1:0] sample1_b;
  logic [COMMON_WIDTH-1:0] common_a;
  logic [COMMON_WIDTH-1:0] common_b;
  logic [11:0]             pixel0;
  logic [11:0]             pixel1;
  logic                    mark0;
  logic                    mark1;

  // The last pixel of a line without its pix_eol is marked although it is real.
  assign pixel0 = pad_write ? PAD_PIXEL : in_data[11:0];
  assign pixel1 = pad_write ? PAD_PIXEL : in_data[23:12];
  assign mark0  = pad_write;
  assign mark1  = pad_write || missing_eol;

  assign sample0_a = {beat[5:0] == 6'd0, mark0, pixel0};
  assign sample1_a = {1'b0, mark1, pixel1};
  assign sample0_b = {1'b0, mark0, pixel0};
  assign sample1_b = {last_beat, mark1, pixel1};
  assign common_a  = {par, block, seq_a};
  assign common_b  = {par, block - 6'd1, seq_a - 8'd1};

  // LANE FIFOS
  logic [LANES-1:0]                   fifo_valid;
  logic [LANES-1:0]                   fifo_ready;
  logic [LANES-1:0][COMMON_WIDTH-1:0] fifo_common;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] fifo_sample;
  logic [LANES-1:0]                   fifo_second;
  logic [LANES-1:0]                   fifo_empty;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fap_lane_fifo #(
      .ADDR_WIDTH   (FIFO_ADDR_WIDTH),
      .COMMON_WIDTH (COMMON_WIDTH),
      .SAMPLE_WIDTH (SAMPLE_WIDTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .wr_en      (write && target[lane]),
      .wr_common  (use_a[lane] ? common_a : common_b),
      .wr_sample0 (use_a[lane] ? sample0_a : sample0_b),
      .wr_sample1 (use_a[lane] ? sample1_a : sample1_b),
      .full       (fifo_full[lane]),
      .rd_valid   (fifo_valid[lane]),
      .rd_ready   (fifo_ready[lane]),
      .rd_common  (fifo_common[lane]),
      .rd_sample  (fifo_sample[lane]),
      .rd_second  (fifo_second[lane]),
      .empty      (fifo_empty[lane])
    );
  end

  // LANE OUTPUTS
  logic store_idle;

  if (LANES == 1) begin : g_single
    fap_overlap_store u_overlap (
      .clk              (clk),
      .rst_n            (rst_n),
      .in_valid         (fifo_valid[0]),
      .in_ready         (fifo_ready[0]),
      .in_pixel         (fifo_sample[0][11:0]),
      .in_mark          (fifo_sample[0][12]),
      .in_par           (fifo_common[0][14]),
      .smp_valid        (smp_valid[0]),
      .smp_ready        (smp_ready[0]),
      .smp_pixel        (smp_pixel[0]),
      .smp_first        (smp_first[0]),
      .smp_seq          (smp_seq[0]),
      .smp_window       (smp_window[0]),
      .smp_par          (smp_par[0]),
      .smp_mark         (smp_mark[0]),
      .smp_last_of_line (smp_last_of_line[0]),
      .idle             (store_idle)
    );
  end else begin : g_multi
    assign store_idle = 1'b1;
    for (genvar lane = 0; lane < LANES; lane++) begin : g_out
      assign smp_valid[lane]        = fifo_valid[lane];
      assign fifo_ready[lane]       = smp_ready[lane];
      assign smp_pixel[lane]        = fifo_sample[lane][11:0];
      assign smp_mark[lane]         = fifo_sample[lane][12];
      assign smp_first[lane]        = fifo_sample[lane][13] && !fifo_second[lane];
      assign smp_last_of_line[lane] = fifo_sample[lane][13] && fifo_second[lane];
      assign smp_seq[lane]          = fifo_common[lane][7:0];
      assign smp_window[lane]       = fifo_common[lane][13:8];
      assign smp_par[lane]          = fifo_common[lane][14];
    end
  end

  assign idle = (state == IDLE) && !(in_valid && in_sol && in_enable) && (&fifo_empty) && store_idle;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (lane_a <= LAST_LANE) else $error("lane index out of range");
      assert (!(write && (target == '0))) else $error("beat without a lane");
    end
  end

endmodule
