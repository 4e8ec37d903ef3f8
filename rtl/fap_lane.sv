// One lane: window, FFT-256, half-spectrum, peak, sideband, inverse FFT-64, CORDIC, stitch and reorder.
module fap_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             arst_n,            // AXI reset, for the coefficient write acknowledge
  input  logic             scan_en,

  // DISTRIBUTOR FIFO
  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [11:0]      smp_pixel,
  input  logic             smp_first,
  input  logic [7:0]       smp_seq,
  input  logic [5:0]       smp_window,
  input  logic             smp_par,
  input  logic             smp_mark,
  input  logic             smp_last_of_line,

  // LINE SETTINGS
  input  logic [1:0][6:0]  cfg_band_lo,
  input  logic [1:0][6:0]  cfg_band_hi,
  input  logic [1:0][15:0] cfg_threshold,
  input  logic [1:0][6:0]  cfg_ref_bin,

  // TRACKER
  output logic             pk_valid,
  input  logic             pk_ready,
  output logic [6:0]       pk_bin,
  output logic             pk_ok,
  output logic [7:0]       pk_seq,
  output logic             pk_band_done,
  input  logic [6:0]       trk_centre,
  input  logic [7:0]       trk_applied,

  // BACK END
  output logic             col_valid,
  input  logic             col_ready,
  output logic [15:0]      col_phase,
  output logic             col_first,
  output logic             col_last,
  output logic             col_par,
  output logic             col_bad,

  // COEFFICIENT BUS
  input  logic             coef_req,
  input  logic             coef_we,
  input  logic [7:0]       coef_addr,
  input  logic [15:0]      coef_wdata,
  output logic             coef_ack,
  output logic [15:0]      coef_rdata,

  output logic             lane_idle
);

  // EARLY DECLARATIONS
  logic        fft_in_en;
  logic        ifft_in_en;
  logic [5:0]  ifft_in_count;

  // SETTINGS AND TRACKER REGISTERS
  // The shared settings and the tracked centre fan out to every lane, so each lane takes its
  // own copy first.
  logic [1:0][6:0]  band_lo;
  logic [1:0][6:0]  band_hi;
  logic [1:0][15:0] threshold;
  logic [1:0][6:0]  ref_bin;
  logic [6:0]       centre;
  logic [7:0]       applied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_lo   <= '0;
      band_hi   <= '0;
      threshold <= '0;
      ref_bin   <= '0;
      centre    <= '0;
      applied   <= '0;
    end else begin
      band_lo   <= cfg_band_lo;
      band_hi   <= cfg_band_hi;
      threshold <= cfg_threshold;
      ref_bin   <= cfg_ref_bin;
      centre    <= trk_centre;
      applied   <= trk_applied;
    end
  end

  // SAMPLE INTAKE
  // The FFT takes a sample in every cycle and delivers each window without the next, so the
  // lane never holds its FIFO back and never flushes.
  logic       take;
  logic [2:0] windows_in_fft;           // windows taken whose bins are not all stored
  logic       fft_frame_start;
  logic       bins_stored;
  logic [7:0] sample_index;

  assign smp_ready = 1'b1;
  assign take      = smp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_in_fft <= '0;
      sample_index   <= '0;
    end else begin
      windows_in_fft <= windows_in_fft + 3'(take && smp_first) - 3'(bins_stored);
      if (take) sample_index <= smp_first ? 8'd1 : sample_index + 8'd1;
    end
  end

  // WINDOW MULTIPLY
  logic        wm_valid;
  logic        wm_first;
  logic [15:0] wm_x;

  fap_window_mult u_window_mult (
    .clk        (clk),
    .rst_n      (rst_n),
    .arst_n     (arst_n),
    .scan_en    (scan_en),
    .in_valid   (take),
    .in_first   (take && smp_first),
    .in_index   (smp_first ? 8'd0 : sample_index),
    .in_pixel   (smp_pixel),
    .out_valid  (wm_valid),
    .out_first  (wm_first),
    .out_x      (wm_x),
    .coef_req   (coef_req),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack),
    .coef_rdata (coef_rdata)
  );

  // FFT-256 FRAME TAGS
  // One entry per frame entering the FFT, taken off at the frame's first output slot, which
  // comes only once the frame has fully entered.
  localparam int TAG_BITS = 17;         // real, mark, par, window, seq

  logic [TAG_BITS-1:0] fft_tag [4];
  logic [1:0]          fft_tag_head;
  logic [1:0]          fft_tag_tail;
  logic [2:0]          fft_tag_count;
  logic [TAG_BITS-1:0] fft_tag_out;
  logic [TAG_BITS-1:0] fft_tag_held;
  logic                fft_tag_push;
  logic                fft_tag_pop;
  logic [2:0]          fft_tag_entered;
  logic                fft_frame_end;

  assign fft_tag_push = take && smp_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_tag       <= '{default: '0};
      fft_tag_head  <= '0;
      fft_tag_tail  <= '0;
      fft_tag_count   <= '0;
      fft_tag_entered <= '0;
    end else begin
      if (fft_tag_push) begin
        fft_tag[fft_tag_tail] <= {1'b1, smp_mark, smp_par, smp_window, smp_seq};
        fft_tag_tail          <= fft_tag_tail + 2'd1;
      end else if (take && smp_mark) begin
        fft_tag[fft_tag_tail - 2'd1][15] <= 1'b1;
      end
      if (fft_tag_pop) fft_tag_head <= fft_tag_head + 2'd1;
      fft_tag_count   <= fft_tag_count + 3'(fft_tag_push) - 3'(fft_tag_pop);
      fft_tag_entered <= fft_tag_entered + 3'(fft_frame_end) - 3'(fft_tag_pop);
    end
  end

  // FFT-256
  logic [7:0]  fft_in_count;
  logic        fft_out_en;
  logic        fft_out_first;
  logic [15:0] fft_out_re;
  logic [15:0] fft_out_im;
  logic [7:0]  fft_out_slot;

  assign fft_in_en       = wm_valid;
  assign fft_frame_start = fft_in_count == 8'd0;
  assign fft_frame_end   = fft_in_en && fft_in_count == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fft_in_count <= '0;
    else if (fft_in_en) fft_in_count <= fft_in_count + 8'd1;
  end

  fap_fft_elastic #(.N(256)) u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_en     (fft_in_en),
    .in_re     (wm_x),
    .in_im     (16'd0),
    .out_en    (fft_out_en),
    .out_first (fft_out_first),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im),
    .out_slot  (fft_out_slot)
  );

  logic fft_frame_real;
  logic fft_real_held;
  logic fft_real_en;

  assign fft_tag_pop    = fft_out_en && fft_out_first && fft_tag_entered != 3'd0;
  assign fft_tag_out    = fft_tag_pop ? fft_tag[fft_tag_head] : fft_tag_held;
  assign fft_frame_real = fft_tag_pop ? fft_tag[fft_tag_head][16] : fft_real_held;
  assign fft_real_en    = fft_out_en && fft_frame_real;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_tag_held  <= '0;
      fft_real_held <= 1'b0;
    end else if (fft_out_en && fft_out_first) begin
      fft_tag_held  <= fft_tag_out;
      fft_real_held <= fft_tag_pop && fft_tag[fft_tag_head][16];
    end
  end

  // HALF-SPECTRUM STORE
  logic        stored;
  logic        stored_half;
  logic        spectrum_rd_en;
  logic [7:0]  spectrum_rd_addr;
  logic [31:0] spectrum_rd_data;

  assign bins_stored = stored;

  fap_spectrum_store u_spectrum (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (fft_real_en),
    .in_slot     (fft_out_slot),
    .in_re       (fft_out_re),
    .in_im       (fft_out_im),
    .stored      (stored),
    .stored_half (stored_half),
    .rd_en       (spectrum_rd_en),
    .rd_addr     (spectrum_rd_addr),
    .rd_data     (spectrum_rd_data)
  );

  // PEAK SEARCH
  logic [2:0] peaks_owed;
  logic       peak_taken;

  assign peak_taken = pk_valid && pk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) peaks_owed <= '0;
    else peaks_owed <= peaks_owed + 3'(take && smp_first) - 3'(peak_taken);
  end

  fap_peak_search u_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (fft_real_en),
    .in_first      (fft_out_first),
    .in_slot       (fft_out_slot),
    .in_re         (fft_out_re),
    .in_im         (fft_out_im),
    .frame_seq     (fft_tag_out[7:0]),
    .frame_par     (fft_tag_out[14]),
    .frame_mark    (fft_tag_out[15]),
    .cfg_band_lo   (band_lo),
    .cfg_band_hi   (band_hi),
    .cfg_threshold (threshold),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_bin        (pk_bin),
    .pk_ok         (pk_ok),
    .pk_seq        (pk_seq),
    .pk_band_done  (pk_band_done)
  );

  // SIDEBAND READ
  logic        sideband_start;
  logic [5:0]  sideband_window;
  logic        sideband_par;
  logic        sideband_mark;
  logic [6:0]  sideband_centre;
  logic        sideband_valid;
  logic        sideband_first;
  logic        sideband_last;
  logic [15:0] sideband_re;
  logic [15:0] sideband_im;
  logic        sideband_idle;
  logic        ifft_free;

  fap_sideband_read u_sideband (
    .clk           (clk),
    .rst_n         (rst_n),
    .stored        (stored),
    .stored_half   (stored_half),
    .stored_seq    (fft_tag_held[7:0]),
    .stored_window (fft_tag_held[13:8]),
    .stored_par    (fft_tag_held[14]),
    .stored_mark   (fft_tag_held[15]),
    .trk_applied   (applied),
    .trk_centre    (centre),
    .start_ok      (ifft_free),
    .start         (sideband_start),
    .start_window  (sideband_window),
    .start_par     (sideband_par),
    .start_mark    (sideband_mark),
    .start_centre  (sideband_centre),
    .rd_en         (spectrum_rd_en),
    .rd_addr       (spectrum_rd_addr),
    .rd_data       (spectrum_rd_data),
    .out_valid     (sideband_valid),
    .out_first     (sideband_first),
    .out_last      (sideband_last),
    .out_re        (sideband_re),
    .out_im        (sideband_im),
    .idle          (sideband_idle)
  );

  // INVERSE FFT SEQUENCE
  // A real frame at one bin every two cycles, then flush frames of 64 zero steps at one a
  // cycle until the real frame has left. The inverse FFT's step latency of 77 takes two
  // flush frames. The next read may start in the last five steps of the last flush frame,
  // since its first bin reaches the inverse FFT five cycles after its start is decided, so
  // a window holds the inverse FFT for 255 cycles, less than the 256 between a lane's
  // windows.
  typedef enum logic [1:0] {IFFT_IDLE, IFFT_READ, IFFT_FLUSH} ifft_state_t;

  localparam int START_AHEAD = 5;       // cycles from ifft_free to the first bin at the inverse FFT

  ifft_state_t ifft_state;
  logic [5:0]  ifft_flush_step;
  logic        ifft_flushing;
  logic        ifft_ending;             // last steps of the last flush frame, with no read started
  logic        ifft_next_read;          // a read started during the last flush frame
  logic [1:0]  windows_after_read;      // windows started and not yet sent to the back end
  logic        window_sent;
  logic        ifft_real_done;

  assign ifft_flushing = ifft_state == IFFT_FLUSH;
  assign ifft_ending   = ifft_flushing && ifft_real_done && !ifft_next_read &&
                         ifft_flush_step >= 6'(64 - START_AHEAD);
  assign ifft_free     = (ifft_state == IFFT_IDLE || ifft_ending) && ifft_real_done &&
                         windows_after_read != 2'd2 && !sideband_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_state         <= IFFT_IDLE;
      ifft_flush_step    <= '0;
      ifft_next_read     <= 1'b0;
      windows_after_read <= '0;
    end else begin
      windows_after_read <= windows_after_read + 2'(sideband_start) - 2'(window_sent);
      case (ifft_state)
        IFFT_IDLE: begin
          if (sideband_start) ifft_state <= IFFT_READ;
        end
        IFFT_READ: begin
          if (sideband_valid && sideband_last) ifft_state <= IFFT_FLUSH;
        end
        default: begin
          ifft_flush_step <= ifft_flush_step + 6'd1;
          if (sideband_start) ifft_next_read <= 1'b1;
          if (ifft_flush_step == 6'd63 && (ifft_real_done || ifft_next_read)) begin
            ifft_state     <= (ifft_next_read || sideband_start) ? IFFT_READ : IFFT_IDLE;
            ifft_next_read <= 1'b0;
          end
        end
      endcase
    end
  end

  // INVERSE FFT FRAME TAGS
  localparam int IFFT_TAG_BITS = 16;    // real, mark, par, centre, window

  logic [IFFT_TAG_BITS-1:0] ifft_tag [4];
  logic [1:0]               ifft_tag_head;
  logic [1:0]               ifft_tag_tail;
  logic [2:0]               ifft_tag_count;
  logic                     ifft_tag_push;
  logic                     ifft_tag_pop;
  logic [2:0]               ifft_tag_entered;
  logic                     ifft_frame_end;

  assign ifft_tag_push  = sideband_start || (ifft_flushing && ifft_flush_step == 6'd0);
  assign ifft_frame_end = ifft_in_en && ifft_in_count == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_tag       <= '{default: '0};
      ifft_tag_head  <= '0;
      ifft_tag_tail  <= '0;
      ifft_tag_count   <= '0;
      ifft_tag_entered <= '0;
    end else begin
      if (ifft_tag_push) begin
        ifft_tag[ifft_tag_tail] <= {sideband_start, sideband_mark, sideband_par, sideband_centre, sideband_window};
        ifft_tag_tail           <= ifft_tag_tail + 2'd1;
      end
      if (ifft_tag_pop) ifft_tag_head <= ifft_tag_head + 2'd1;
      ifft_tag_count   <= ifft_tag_count + 3'(ifft_tag_push) - 3'(ifft_tag_pop);
      ifft_tag_entered <= ifft_tag_entered + 3'(ifft_frame_end) - 3'(ifft_tag_pop);
    end
  end

  // INVERSE FFT-64
  logic        ifft_out_en;
  logic        ifft_out_first;
  logic [15:0] ifft_out_re;
  logic [15:0] ifft_out_im;
  logic [5:0]  ifft_out_slot;

  assign ifft_in_en = sideband_valid || ifft_flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ifft_in_count <= '0;
    else if (ifft_in_en) ifft_in_count <= ifft_in_count + 6'd1;
  end

  fap_fft_sdf #(.N(64), .INVERSE(1'b1)) u_ifft (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_en     (ifft_in_en),
    .in_first  (ifft_in_count == 6'd0),
    .in_re     (ifft_flushing ? 16'd0 : sideband_re),
    .in_im     (ifft_flushing ? 16'd0 : sideband_im),
    .out_en    (ifft_out_en),
    .out_first (ifft_out_first),
    .out_re    (ifft_out_re),
    .out_im    (ifft_out_im),
    .out_slot  (ifft_out_slot)
  );

  logic                     ifft_frame_real;
  logic                     ifft_real_held;
  logic [IFFT_TAG_BITS-1:0] ifft_tag_out;
  logic [5:0]               ifft_real_count;

  assign ifft_tag_pop    = ifft_out_en && ifft_out_first && ifft_tag_entered != 3'd0;
  assign ifft_tag_out    = ifft_tag[ifft_tag_head];
  assign ifft_frame_real = ifft_tag_pop ? ifft_tag_out[15] : ifft_real_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_real_held  <= 1'b0;
      ifft_real_count <= '0;
      ifft_real_done  <= 1'b1;
    end else begin
      if (ifft_out_en && ifft_out_first) ifft_real_held <= ifft_tag_pop && ifft_tag_out[15];
      if (sideband_start) ifft_real_done <= 1'b0;
      if (ifft_out_en && ifft_frame_real) begin
        ifft_real_count <= ifft_real_count + 6'd1;
        if (ifft_real_count == 6'd63) ifft_real_done <= 1'b1;
      end
    end
  end

  // CORDIC
  logic        cordic_valid;
  logic        cordic_first;
  logic [15:0] cordic_phase;

  fap_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ifft_out_en && ifft_frame_real),
    .in_first  (ifft_out_first),
    .in_re     (ifft_out_re),
    .in_im     (ifft_out_im),
    .out_valid (cordic_valid),
    .out_first (cordic_first),
    .out_phase (cordic_phase)
  );

  // REORDER TAGS, FROM THE INVERSE FFT OUTPUT TO THE CORDIC OUTPUT
  localparam int REORDER_TAG_BITS = 15; // mark, par, centre, window

  logic [REORDER_TAG_BITS-1:0] reorder_tag [2];
  logic                        reorder_tag_head;
  logic                        reorder_tag_tail;
  logic [REORDER_TAG_BITS-1:0] reorder_tag_out;
  logic                        reorder_tag_push;
  logic [1:0]                  reorder_tag_count;

  assign reorder_tag_push = ifft_tag_pop && ifft_tag_out[15];
  assign reorder_tag_out  = reorder_tag[reorder_tag_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reorder_tag       <= '{default: '0};
      reorder_tag_head  <= 1'b0;
      reorder_tag_tail  <= 1'b0;
      reorder_tag_count <= '0;
    end else begin
      if (reorder_tag_push) begin
        reorder_tag[reorder_tag_tail] <= ifft_tag_out[14:0];
        reorder_tag_tail              <= ~reorder_tag_tail;
      end
      if (cordic_valid && cordic_first) reorder_tag_head <= ~reorder_tag_head;
      reorder_tag_count <= reorder_tag_count + 2'(reorder_tag_push) - 2'(cordic_valid && cordic_first);
    end
  end

  // STITCH AND REORDER
  logic reorder_idle;

  fap_reorder u_reorder (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (cordic_valid),
    .in_first      (cordic_first),
    .in_phase      (cordic_phase),
    .frame_window  (reorder_tag_out[5:0]),
    .frame_par     (reorder_tag_out[13]),
    .frame_mark    (reorder_tag_out[14]),
    .frame_centre  (reorder_tag_out[12:6]),
    .frame_ref_bin (ref_bin[reorder_tag_out[13]]),
    .col_valid     (col_valid),
    .col_ready     (col_ready),
    .col_phase     (col_phase),
    .col_first     (col_first),
    .col_last      (col_last),
    .col_par       (col_par),
    .col_bad       (col_bad),
    .window_sent   (window_sent),
    .idle          (reorder_idle)
  );

  // IDLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lane_idle <= 1'b1;
    else lane_idle <= windows_in_fft == 3'd0 && peaks_owed == 3'd0 && sideband_idle &&
                      ifft_state == IFFT_IDLE && windows_after_read == 2'd0 && reorder_idle;
  end

  // CHECKS
  // Frames enter each FFT only at its counter's zero, and every output frame finds its tag
  assert property (@(posedge clk) disable iff (!rst_n) wm_valid |-> wm_first == fft_frame_start);
  assert property (@(posedge clk) disable iff (!rst_n) sideband_valid |-> sideband_first == (ifft_in_count == 6'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(sideband_valid && ifft_flushing));
  assert property (@(posedge clk) disable iff (!rst_n) fft_tag_push |-> fft_tag_count != 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) ifft_tag_push |-> ifft_tag_count != 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) reorder_tag_push |-> reorder_tag_count != 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) cordic_valid && cordic_first |-> reorder_tag_count != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) ifft_out_en && ifft_frame_real |-> ifft_out_slot == ifft_real_count);
  // The last sample of a line closes window 62
  assert property (@(posedge clk) disable iff (!rst_n) take && smp_last_of_line |-> smp_window == 6'd62);
endmodule
