// Carrier peak search over the configured band as the bins of a window leave the FFT.
module fap_peak_search (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,          // a step of a real frame
  input  logic             in_first,
  input  logic [7:0]       in_slot,
  input  logic [15:0]      in_re,
  input  logic [15:0]      in_im,
  input  logic [7:0]       frame_seq,         // tags of the frame, valid with in_first
  input  logic             frame_par,
  input  logic             frame_mark,

  input  logic [1:0][6:0]  cfg_band_lo,
  input  logic [1:0][6:0]  cfg_band_hi,
  input  logic [1:0][15:0] cfg_threshold,

  output logic             pk_valid,
  input  logic             pk_ready,
  output logic [6:0]       pk_bin,
  output logic             pk_ok,
  output logic [7:0]       pk_seq,
  output logic             pk_band_done
);
  // LAST BAND BIN IN OUTPUT ORDER
  // Bins leave in bit-reversed order, so the band ends at the band bin with the largest
  // reversed index. A free-running search builds that bin bit by bit from bit 0, alternating
  // between the two line settings, and refreshes both within 16 cycles of a settings change.
  logic [2:0]      search_bit;
  logic            search_par;
  logic [6:0]      search_residue;
  logic [6:0]      search_lo;
  logic [6:0]      search_hi;
  logic [6:0]      trial_residue;
  logic [6:0]      trial_mask;
  logic [6:0]      trial_offset;
  logic [7:0]      trial_bin;
  logic [1:0][6:0] last_bin;
  logic [1:0]      band_empty;

  assign search_lo     = cfg_band_lo[search_par];
  assign search_hi     = cfg_band_hi[search_par];
  assign trial_residue = search_residue | (7'd1 << search_bit);
  assign trial_mask    = 7'((8'd2 << search_bit) - 8'd1);
  assign trial_offset  = (trial_residue - search_lo) & trial_mask;
  assign trial_bin     = {1'b0, search_lo} + {1'b0, trial_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_bit     <= '0;
      search_par     <= 1'b0;
      search_residue <= '0;
      last_bin       <= '0;
      band_empty     <= 2'b11;
    end else begin
      if (search_bit == 3'd6) begin
        last_bin[search_par]   <= (trial_bin <= {1'b0, search_hi}) ? trial_residue : search_residue;
        band_empty[search_par] <= search_lo > search_hi;
        search_residue         <= '0;
        search_bit             <= '0;
        search_par             <= ~search_par;
      end else begin
        if (trial_bin <= {1'b0, search_hi}) search_residue <= trial_residue;
        search_bit <= search_bit + 3'd1;
      end
    end
  end

  // BAND MEMBERSHIP
  logic       par_held;
  logic       frame_par_in;
  logic [7:0] seq_in;
  logic       mark_in;
  logic [6:0] bin;
  logic [6:0] band_lo;
  logic [6:0] band_hi;
  logic       in_band;
  logic       band_last;
  logic       empty_done;

  for (genvar i = 0; i < 7; i++) begin : g_bitrev
    assign bin[i] = in_slot[7-i];
  end

  assign band_lo    = cfg_band_lo[frame_par_in];
  assign band_hi    = cfg_band_hi[frame_par_in];
  assign in_band    = in_valid && !in_slot[0] && !band_empty[frame_par_in] && bin >= band_lo && bin <= band_hi;
  assign band_last  = in_band && bin == last_bin[frame_par_in];
  assign empty_done = in_valid && in_first && band_empty[frame_par_in];

  // FRAME TAGS
  // The input copy follows the frame entering the search. The tags of a finished band travel
  // down the pipeline beside its last-bin mark, because the next frame can finish its own
  // band (an empty one at its first slot) before that mark reaches the compare.
  logic [7:0] seq_done;
  logic       mark_done;

  assign frame_par_in = in_first ? frame_par : par_held;
  assign seq_done     = (in_first || empty_done) ? frame_seq : seq_in;
  assign mark_done    = (in_first || empty_done) ? frame_mark : mark_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      par_held <= 1'b0;
      seq_in   <= '0;
      mark_in  <= 1'b0;
    end else begin
      if (in_valid && in_first) begin
        par_held <= frame_par;
        seq_in   <= frame_seq;
        mark_in  <= frame_mark;
      end
    end
  end

  // POWER, FOUR STAGES
  // Each square is split into signed high and unsigned low bytes so that every stage holds
  // one 8x8 product or one adder of at most 25 bits.
  logic signed [7:0]  re_high;
  logic signed [7:0]  im_high;
  logic        [7:0]  re_low;
  logic        [7:0]  im_low;
  logic        [14:0] re_hh;
  logic        [14:0] im_hh;
  logic signed [16:0] re_hl;
  logic signed [16:0] im_hl;
  logic        [15:0] re_ll;
  logic        [15:0] im_ll;
  logic        [15:0] sum_hh;
  logic signed [17:0] sum_hl;
  logic        [16:0] sum_ll;
  logic        [22:0] partial;          // modulo 2^23, enough once shifted by 9
  logic        [16:0] sum_ll_d;
  logic        [31:0] power;

  assign re_high = in_re[15:8];
  assign im_high = in_im[15:8];
  assign re_low  = in_re[7:0];
  assign im_low  = in_im[7:0];

  always_ff @(posedge clk) begin
    re_hh    <= 15'(re_high * re_high);
    im_hh    <= 15'(im_high * im_high);
    re_hl    <= re_high * signed'({1'b0, re_low});
    im_hl    <= im_high * signed'({1'b0, im_low});
    re_ll    <= re_low * re_low;
    im_ll    <= im_low * im_low;

    sum_hh   <= {1'b0, re_hh} + {1'b0, im_hh};
    sum_hl   <= 18'(re_hl) + 18'(im_hl);
    sum_ll   <= {1'b0, re_ll} + {1'b0, im_ll};

    partial  <= {sum_hh, 7'b0} + 23'(sum_hl);
    sum_ll_d <= sum_ll;

    power    <= {partial[22:0], 9'b0} + {15'b0, sum_ll_d};
  end

  // PIPELINE MARKS
  localparam int DEPTH = 4;

  logic [DEPTH-1:0] band_pipe;
  logic [DEPTH-1:0] last_pipe;
  logic [DEPTH-1:0] first_pipe;
  logic [DEPTH-1:0] par_pipe;
  logic [6:0]       bin_pipe [DEPTH];
  logic [7:0]       seq_pipe [DEPTH+1];
  logic [DEPTH:0]   mark_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_pipe  <= '0;
      last_pipe  <= '0;
      first_pipe <= '0;
      par_pipe   <= '0;
    end else begin
      band_pipe  <= {band_pipe[DEPTH-2:0], in_band};
      last_pipe  <= {last_pipe[DEPTH-2:0], band_last | empty_done};
      first_pipe <= {first_pipe[DEPTH-2:0], in_valid & in_first};
      par_pipe   <= {par_pipe[DEPTH-2:0], frame_par_in};
    end
  end

  always_ff @(posedge clk) begin
    bin_pipe[0] <= bin;
    for (int i = 1; i < DEPTH; i++) bin_pipe[i] <= bin_pipe[i-1];
    seq_pipe[0]  <= seq_done;
    mark_pipe[0] <= mark_done;
    for (int i = 1; i <= DEPTH; i++) seq_pipe[i] <= seq_pipe[i-1];
    for (int i = 1; i <= DEPTH; i++) mark_pipe[i] <= mark_pipe[i-1];
  end

  // COMPARE, TWO STAGES
  // Band bins sit in even slots, so two of them are at least two cycles apart and the split
  // compare sees the best power of the bin before.
  logic [31:0] best_power;
  logic [6:0]  best_bin;
  logic        best_above;
  logic        have_best;

  logic [31:0] cmp_power;
  logic [6:0]  cmp_bin;
  logic        cmp_band;
  logic        cmp_last;
  logic        cmp_first;
  logic        cmp_high_gt;
  logic        cmp_high_eq;
  logic        cmp_low_gt;
  logic        cmp_low_eq;
  logic        cmp_bin_lt;
  logic        cmp_above;
  logic        take;
  logic        have_now;

  always_ff @(posedge clk) begin
    cmp_power   <= power;
    cmp_bin     <= bin_pipe[DEPTH-1];
    cmp_high_gt <= power[31:16] > best_power[31:16];
    cmp_high_eq <= power[31:16] == best_power[31:16];
    cmp_low_gt  <= power[15:0] > best_power[15:0];
    cmp_low_eq  <= power[15:0] == best_power[15:0];
    cmp_bin_lt  <= bin_pipe[DEPTH-1] < best_bin;
    cmp_above   <= power[31:16] >= cfg_threshold[par_pipe[DEPTH-1]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_band  <= 1'b0;
      cmp_last  <= 1'b0;
      cmp_first <= 1'b0;
    end else begin
      cmp_band  <= band_pipe[DEPTH-1];
      cmp_last  <= last_pipe[DEPTH-1];
      cmp_first <= first_pipe[DEPTH-1];
    end
  end

  assign have_now = have_best && !cmp_first;
  assign take     = cmp_band && (!have_now || cmp_high_gt || (cmp_high_eq && (cmp_low_gt || (cmp_low_eq && cmp_bin_lt))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_power <= '0;
      best_bin   <= '0;
      best_above <= 1'b0;
      have_best  <= 1'b0;
    end else begin
      if (take) begin
        best_power <= cmp_power;
        best_bin   <= cmp_bin;
        best_above <= cmp_above;
      end
      have_best <= have_now | cmp_band;
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid     <= 1'b0;
      pk_bin       <= '0;
      pk_ok        <= 1'b0;
      pk_seq       <= '0;
      pk_band_done <= 1'b0;
    end else begin
      pk_band_done <= band_last | empty_done;
      if (pk_valid && pk_ready) pk_valid <= 1'b0;
      if (cmp_last) begin
        pk_valid <= 1'b1;
        pk_seq   <= seq_pipe[DEPTH];
        pk_bin   <= take ? cmp_bin : best_bin;
        pk_ok    <= (take ? cmp_above : best_above) && cmp_band && !mark_pipe[DEPTH];
      end
    end
  end

  // A peak still waiting for the tracker when the next one is final would be lost
  assert property (@(posedge clk) disable iff (!rst_n) cmp_last |-> !pk_valid || pk_ready);
endmodule
