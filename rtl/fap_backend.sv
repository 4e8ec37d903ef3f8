// Back end: unwrap along and across lines, reference, gain and the two gradients.
module fap_backend #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   arst_n,          // AXI reset, for the memory acknowledge
  input  logic                   scan_en,

  input  logic [LANES-1:0]       col_valid,
  output logic [LANES-1:0]       col_ready,
  input  logic [LANES-1:0][15:0] col_phase,
  input  logic [LANES-1:0]       col_first,
  input  logic [LANES-1:0]       col_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]       col_par,         // no per-line setting in the back end
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]       col_bad,

  output logic                   wd_valid,
  output logic [31:0]            wd_data,
  output logic                   wd_eol,

  input  logic                   col_mem_req,
  input  logic                   col_mem_we,
  input  logic                   col_mem_sel,
  input  logic [10:0]            col_mem_addr,
  input  logic [15:0]            col_mem_wdata,
  output logic                   col_mem_ack,
  output logic [15:0]            col_mem_rdata,

  output logic                   idle
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int STAGES = 14;

  // INPUT SELECT
  logic [LANE_BITS-1:0] lane;
  logic [10:0]          column;         // next column to take
  logic                 take;
  logic [11:0]          in_phase;
  logic                 in_first;
  logic                 in_last;
  logic                 in_bad;
  logic                 window_end;
  logic                 line_ok;        // previous-line-valid flag
  logic                 line_prev;      // flag in force for the line being taken
  logic                 bank;           // phase-line bank read as v_prev

  always_comb begin
    col_ready = '0;
    col_ready[lane] = 1'b1;
  end

  assign take = col_valid[lane];
  assign in_phase = col_phase[lane][15:4];
  assign in_first = col_first[lane];
  assign in_last = col_last[lane];
  assign in_bad = col_bad[lane];

  // Windows keep 32 columns, 48 for the first and last, so a window ends on column 47, 79, ... 1999 and 2047.
  assign window_end = (column[4:0] == 5'd15 && column != 11'd15 && column != 11'd2031) || column == 11'd2047;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      column <= '0;
      line_ok <= 1'b0;
      line_prev <= 1'b0;
      bank <= 1'b0;
    end else if (take) begin
      column <= column + 11'd1;
      if (window_end) begin
        lane <= (lane == LANE_BITS'(LANES - 1)) ? '0 : lane + 1'b1;
      end
      if (column == 11'd0) begin
        line_prev <= line_ok;
      end
      if (column == 11'd2047) begin
        line_ok <= !in_bad;
        bank <= !bank;
      end
    end
  end

  // PIPELINE CONTROL
  logic [STAGES-1:0] valid;
  logic [STAGES-2:0] first;
  logic [STAGES-1:0] last;
  logic [STAGES-3:0] prev;
  logic [10:0]       index [8];
  logic [11:0]       q0;
  logic [7:0]        line_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last <= '0;
      prev <= '0;
      line_bank <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], take};
      first <= {first[STAGES-3:0], column == 11'd0};
      last <= {last[STAGES-2:0], column == 11'd2047};
      prev <= {prev[STAGES-4:0], (column == 11'd0) ? line_ok : line_prev};
      line_bank <= {line_bank[6:0], bank};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      q0 <= in_phase;
    end
  end

  always_ff @(posedge clk) begin
    index[0] <= column;
    for (int s = 1; s < 8; s++) begin
      index[s] <= index[s-1];
    end
  end

  // MEMORY READS
  // Columns 4k to 4k+3 share one word of every memory, read when column 4k is in stage 0.
  logic        word_read;
  logic [63:0] ref_word_data;
  logic [63:0] gain_word_data;
  logic [63:0] line_word_data;
  logic [63:0] ref_word;
  logic [63:0] gain_word;
  logic [63:0] line_word;
  logic        line_write;
  logic [47:0] line_collect;
  logic [15:0] v7;

  assign word_read = valid[0] && index[0][1:0] == 2'd0;

  fap_column_memories u_column_memories (
    .clk         (clk),
    .rst_n       (rst_n),
    .arst_n      (arst_n),
    .scan_en     (scan_en),
    .read        (word_read),
    .read_next   (take && column[1:0] == 2'd0),
    .read_word   (index[0][10:2]),
    .ref_data    (ref_word_data),
    .gain_data   (gain_word_data),
    .mem_req     (col_mem_req),
    .mem_we      (col_mem_we),
    .mem_sel     (col_mem_sel),
    .mem_addr    (col_mem_addr),
    .mem_wdata   (col_mem_wdata),
    .mem_ack     (col_mem_ack),
    .mem_rdata   (col_mem_rdata)
  );

  fap_phase_lines u_phase_lines (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read         (word_read && prev[0]),
    .read_bank    (line_bank[0]),
    .read_word    (index[0][10:2]),
    .read_data    (line_word_data),
    .write        (line_write),
    .write_bank   (!line_bank[7]),
    .write_word   (index[7][10:2]),
    .write_data   ({v7, line_collect})
  );

  // The words are in dout_q while column 4k is in stage 4, and are held for the three columns behind it.
  always_ff @(posedge clk) begin
    if (valid[4] && index[4][1:0] == 2'd0) begin
      ref_word <= ref_word_data;
      gain_word <= gain_word_data;
      line_word <= line_word_data;
    end
  end

  // ALONG THE LINE
  logic [11:0] q1;
  logic [11:0] dq1;
  logic [15:0] u2;
  logic [15:0] u3;
  logic [15:0] u4;
  logic [15:0] u5;
  logic [15:0] u6;
  logic [15:0] um3;
  logic [15:0] um4;
  logic [15:0] um5;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      q1 <= q0;
      dq1 <= q0 - q1;
    end
    if (valid[1]) begin
      u2 <= first[1] ? {4'd0, q1} : u2 + {{4{dq1[11]}}, dq1};
    end
    if (valid[2]) begin
      u3 <= u2;
      um3 <= u2 - 16'd2048;
    end
    if (valid[3]) begin
      u4 <= u3;
      um4 <= um3;
    end
    if (valid[4]) begin
      u5 <= u4;
      um5 <= um4;
    end
  end

  // ACROSS LINES
  logic [3:0]  offset;         // whole turns added across lines
  logic [15:0] ref6;
  logic [15:0] gain6;
  logic [15:0] vp6;
  logic [15:0] ref7;
  logic [15:0] gain7;
  logic [15:0] vp7;
  logic [3:0]  line_difference;

  assign line_difference = 4'((line_word[15:0] - um5) >> 12);

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      u6 <= u5;
      ref6 <= ref_word[16*index[5][1:0] +: 16];
      gain6 <= gain_word[16*index[5][1:0] +: 16];
      vp6 <= line_word[16*index[5][1:0] +: 16];
    end
    if (valid[5] && first[5]) begin
      offset <= prev[5] ? line_difference : 4'd0;
    end
    if (valid[6]) begin
      v7 <= {u6[15:12] + offset, u6[11:0]};
      ref7 <= ref6;
      gain7 <= gain6;
      vp7 <= vp6;
    end
  end

  // PHASE-LINE WRITE
  assign line_write = valid[7] && index[7][1:0] == 2'd3;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (valid[7] && index[7][1:0] == 2'(lane)) begin
        line_collect[16*lane +: 16] <= v7;
      end
    end
  end

  // REFERENCE AND DIFFERENCES
  logic [15:0]        gain8;
  logic signed [15:0] error8 [2];

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      gain8 <= gain7;
      error8[0] <= v7 - ref7;
      error8[1] <= v7 - vp7;
    end
  end

  // GAIN MULTIPLY
  // Four 16x4 partial products, two 24-bit sums and one 34-bit sum, one register stage each.
  logic [19:0]        part0 [2];
  logic [19:0]        part1 [2];
  logic [19:0]        part2 [2];
  logic signed [20:0] part3 [2];
  logic [23:0]        sum_low [2];
  logic signed [25:0] sum_high [2];
  logic signed [33:0] product [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (valid[8]) begin
        part0[k] <= gain8 * error8[k][3:0];
        part1[k] <= gain8 * error8[k][7:4];
        part2[k] <= gain8 * error8[k][11:8];
        part3[k] <= $signed({5'd0, gain8}) * $signed({{17{error8[k][15]}}, error8[k][15:12]});
      end
      if (valid[9]) begin
        sum_low[k] <= {4'd0, part0[k]} + {part1[k], 4'd0};
        sum_high[k] <= $signed({6'd0, part2[k]}) + $signed({part3[k][20], part3[k], 4'd0});
      end
      if (valid[10]) begin
        product[k] <= $signed({10'd0, sum_low[k]}) + $signed({sum_high[k], 8'd0});
      end
    end
  end

  // SCALE AND GRADIENTS
  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sd32767;
    end else if (value < -20'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [15:0] r12;
  logic signed [15:0] r_last;
  logic signed [15:0] gy12;
  logic signed [15:0] gx13;
  logic signed [15:0] gy13;
  logic signed [16:0] r_step;

  always_ff @(posedge clk) begin
    if (valid[11]) begin
      r12 <= saturate(product[0][33:14]);
      gy12 <= prev[11] ? saturate(product[1][33:14]) : 16'sd0;
    end
    if (valid[12]) begin
      r_last <= r12;
      gx13 <= first[12] ? 16'sd0 : saturate(20'(r_step));
      gy13 <= gy12;
    end
  end

  assign r_step = r12 - r_last;

  assign wd_valid = valid[13];
  assign wd_data = {gy13, gx13};
  assign wd_eol = last[13];

  assign idle = !(|valid);

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) take |-> in_first == (column == 11'd0))
    else $error("fap_backend: col_first out of place");
  assert property (@(posedge clk) disable iff (!rst_n) take |-> in_last == (column == 11'd2047))
    else $error("fap_backend: col_last out of place");

endmodule
