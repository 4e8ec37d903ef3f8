// Carrier tracker that applies the lanes' peaks in window order.
module fap_tracker #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [6:0]             carrier_init,
  input  logic [1:0][2:0]        cfg_shift,

  input  logic [LANES-1:0]       pk_valid,
  output logic [LANES-1:0]       pk_ready,
  input  logic [LANES-1:0][6:0]  pk_bin,
  input  logic [LANES-1:0]       pk_ok,
  input  logic [LANES-1:0][7:0]  pk_seq,
  input  logic [LANES-1:0]       pk_band_done,

  output logic [6:0]             trk_centre,
  output logic [7:0]             trk_applied,
  output logic [14:0]            trk_c
`ifdef FAP_NO_PEAK_IRQ
  ,
  output logic                   trk_no_peak
`endif
);

  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);

  // WINDOW ORDER
  logic       loaded;        // c has been set from carrier_init
  logic [7:0] next_seq;
  logic [5:0] next_window;
  logic       next_par;
  logic [1:0] next_lane;

  logic       diff_valid;
  logic       accept;
  logic       take;
  logic [6:0] take_bin;
  logic       take_ok;

  // The next update waits until the previous one has written c.
  assign accept = loaded && !diff_valid;

  always_comb begin
    take_bin = 7'd0;
    take_ok  = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      pk_ready[lane] = accept && (next_lane == 2'(lane)) && (pk_seq[lane] == next_seq);
      if (next_lane == 2'(lane)) begin
        take_bin = pk_bin[lane];
        take_ok  = pk_ok[lane];
      end
    end
  end

  assign take = |(pk_valid & pk_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_seq    <= 8'd0;
      next_window <= 6'd0;
      next_par    <= 1'b0;
      next_lane   <= 2'd0;
    end else if (take) begin
      next_seq    <= next_seq + 8'd1;
      next_window <= (next_window == 6'd62) ? 6'd0 : next_window + 6'd1;
      next_par    <= (next_window == 6'd62) ? !next_par : next_par;
      next_lane   <= (next_lane == LAST_LANE) ? 2'd0 : next_lane + 2'd1;
    end
  end

  // SUBTRACT
  logic [14:0]        c;
  logic signed [15:0] diff;
  logic [2:0]         diff_shift;
  logic               diff_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff       <= 16'sd0;
      diff_shift <= 3'd0;
      diff_ok    <= 1'b0;
    end else begin
      diff_valid <= take;
      if (take) begin
        diff       <= signed'({1'b0, take_bin, 8'd0}) - signed'({1'b0, c});
        diff_shift <= cfg_shift[next_par];
        diff_ok    <= take_ok;
      end
    end
  end

  // ADD
  logic signed [15:0] step;
  logic [15:0]        c_sum;
  logic [7:0]         applied;

  assign step  = diff >>> diff_shift;
  assign c_sum = {1'b0, c} + step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded  <= 1'b0;
      c       <= 15'd0;
      applied <= 8'd0;
    end else begin
      loaded <= 1'b1;
      if (!loaded) begin
        c <= {carrier_init, 8'd0};
      end else if (diff_valid && diff_ok) begin
        c <= c_sum[14:0];
      end
      if (diff_valid) begin
        applied <= applied + 8'd1;
      end
    end
  end

  assign trk_c = c;

`ifdef FAP_NO_PEAK_IRQ
  // An invalid peak is applied without changing c.
  assign trk_no_peak = diff_valid && !diff_ok;
`endif

  // ROUND AND CLAMP
  logic [7:0]  k_raw;
  logic [6:0]  k_clamped;
  logic [6:0]  centre_q;
  logic [7:0]  applied_q;

  assign k_raw     = 8'(({1'b0, c} + 16'd128) >> 8);
  assign k_clamped = (k_raw < 8'd32) ? 7'd32 : (k_raw > 8'd95) ? 7'd95 : k_raw[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_q  <= 7'd32;
      applied_q <= 8'd0;
    end else begin
      centre_q  <= k_clamped;
      applied_q <= applied;
    end
  end

  // TO THE LANES
  // Two register stages, so that the path to the lanes can be placed across the die.
  logic [6:0] centre_far;
  logic [7:0] applied_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_far  <= 7'd32;
      applied_far <= 8'd0;
      trk_centre  <= 7'd32;
      trk_applied <= 8'd0;
    end else begin
      centre_far  <= centre_q;
      applied_far <= applied_q;
      trk_centre  <= centre_far;
      trk_applied <= applied_far;
    end
  end

  // UPDATE LATENCY CHECK
  // Every update must reach trk_applied within 16 cycles of its window's pk_band_done pulse, or of the
  // previous update where the window had to wait for that one. The wait arises when the search band changes
  // between lines and the new band ends earlier in the FFT output order than the old one, or is empty.
  // The lane of each update is carried beside the pipeline for this check only.
  logic [1:0] lane_diff;
  logic [1:0] lane_added;
  logic [1:0] lane_rounded;
  logic [1:0] lane_far;
  logic [1:0] lane_out;
  logic [3:0] update_pipe;
  logic [4:0] since_update;
  logic [LANES-1:0][1:0]      wait_count;
  logic [LANES-1:0][1:0][4:0] wait_cycles;   // entry 0 is the lane's oldest window

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_diff    <= 2'd0;
      lane_added   <= 2'd0;
      lane_rounded <= 2'd0;
      lane_far     <= 2'd0;
      lane_out     <= 2'd0;
      update_pipe  <= 4'd0;
    end else begin
      if (take) begin
        lane_diff <= next_lane;
      end
      lane_added   <= lane_diff;
      lane_rounded <= lane_added;
      lane_far     <= lane_rounded;
      lane_out     <= lane_far;
      update_pipe  <= {update_pipe[2:0], diff_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_update <= 5'd31;
      wait_count   <= '0;
      wait_cycles  <= '0;
    end else begin
      if (update_pipe[3]) begin
        since_update <= 5'd1;
      end else if (since_update != 5'd31) begin
        since_update <= since_update + 5'd1;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        logic       retire;
        logic [1:0] kept;
        retire = update_pipe[3] && (lane_out == 2'(lane));
        kept   = wait_count[lane] - 2'(retire);

        if (retire) begin
          assert (wait_count[lane] != 2'd0) else $error("tracker update of lane %0d without pk_band_done", lane);
          assert ((wait_cycles[lane][0] <= 5'd16) || (since_update <= 5'd16))
            else $error("tracker update of lane %0d took %0d cycles", lane, wait_cycles[lane][0]);
        end

        for (int entry = 0; entry < 2; entry++) begin
          if (wait_cycles[lane][entry] != 5'd31) begin
            wait_cycles[lane][entry] <= wait_cycles[lane][entry] + 5'd1;
          end
        end
        if (retire) begin
          wait_cycles[lane][0] <= (wait_cycles[lane][1] == 5'd31) ? 5'd31 : wait_cycles[lane][1] + 5'd1;
        end

        if (pk_band_done[lane]) begin
          assert (kept < 2'd2) else $error("lane %0d has a third window waiting for the tracker", lane);
          wait_cycles[lane][kept[0]] <= 5'd1;
        end
        wait_count[lane] <= kept + 2'(pk_band_done[lane]);
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(diff_valid && diff_ok && c_sum[15])) else $error("tracker c out of range");
      for (int lane = 0; lane < LANES; lane++) begin
        if (pk_valid[lane] && accept && (next_lane == 2'(lane))) begin
          assert (pk_seq[lane] == next_seq)
            else $error("lane %0d offers seq %0d, tracker expects %0d", lane, pk_seq[lane], next_seq);
        end
      end
    end
  end

endmodule
