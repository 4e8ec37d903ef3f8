// Sideband read: 64 bins around the tracked centre from the half-spectrum store, one every two cycles.
module fap_sideband_read (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stored,             // a window's bins are in the store
  input  logic        stored_half,
  input  logic [7:0]  stored_seq,
  input  logic [5:0]  stored_window,
  input  logic        stored_par,
  input  logic        stored_mark,

  input  logic [7:0]  trk_applied,
  input  logic [6:0]  trk_centre,
  input  logic        start_ok,           // the inverse FFT and the reorder buffer can take a window

  output logic        start,              // pulse, with the window's tags below
  output logic [5:0]  start_window,
  output logic        start_par,
  output logic        start_mark,
  output logic [6:0]  start_centre,

  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [15:0] out_re,
  output logic [15:0] out_im,

  output logic        idle
);
  // Cycles from rd_en to rd_data under the wrapper's two-cycle read
  localparam int READ_DELAY = 3;

  // STORED WINDOWS, ONE PER HALF
  logic [1:0]      queue_valid;
  logic [1:0]      queue_half;
  logic [1:0][7:0] queue_seq;
  logic [1:0][5:0] queue_window;
  logic [1:0]      queue_par;
  logic [1:0]      queue_mark;
  logic            queue_head;
  logic            queue_tail;
  logic            ready_to_start;
  logic            reading;

  // CENTRE HISTORY
  // The tracker can apply a window's own peak before the window's last bins are stored, so
  // the centre of every applied count is kept for a few windows. The read of a window starts
  // once the count has reached its sequence number and uses the centre of that count.
  logic [7:0]      head_seq;
  logic [7:0]      applied_since;
  logic            centre_known;
  logic [6:0]      head_centre;
  logic [6:0]      history [8];

  assign head_seq       = queue_seq[queue_head];
  assign applied_since  = trk_applied - head_seq;
  assign centre_known   = !applied_since[7];
  assign head_centre    = applied_since == 8'd0 ? trk_centre : history[head_seq[2:0]];
  assign ready_to_start = queue_valid[queue_head] && !reading && start_ok && centre_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) history <= '{default: '0};
    else history[trk_applied[2:0]] <= trk_centre;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid  <= '0;
      queue_half   <= '0;
      queue_seq    <= '0;
      queue_window <= '0;
      queue_par    <= '0;
      queue_mark   <= '0;
      queue_head   <= 1'b0;
      queue_tail   <= 1'b0;
    end else begin
      if (stored) begin
        queue_valid[queue_tail]  <= 1'b1;
        queue_half[queue_tail]   <= stored_half;
        queue_seq[queue_tail]    <= stored_seq;
        queue_window[queue_tail] <= stored_window;
        queue_par[queue_tail]    <= stored_par;
        queue_mark[queue_tail]   <= stored_mark;
        queue_tail               <= ~queue_tail;
      end
      if (ready_to_start) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= ~queue_head;
      end
    end
  end

  // READ SEQUENCE
  logic [5:0] bin_index;
  logic       read_phase;
  logic       read_half;
  logic [6:0] offset;

  // Y[m] is X[k + m] for m < 32 and X[k + m - 64] above, which is m read as a 6-bit signed offset
  assign offset = {bin_index[5], bin_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_phase   <= 1'b0;
      read_half    <= 1'b0;
      bin_index    <= '0;
      rd_en        <= 1'b0;
      rd_addr      <= '0;
      start        <= 1'b0;
      start_window <= '0;
      start_par    <= 1'b0;
      start_mark   <= 1'b0;
      start_centre <= '0;
    end else begin
      start <= ready_to_start;
      rd_en <= 1'b0;
      if (ready_to_start) begin
        reading      <= 1'b1;
        read_phase   <= 1'b0;
        read_half    <= queue_half[queue_head];
        bin_index    <= '0;
        start_window <= queue_window[queue_head];
        start_par    <= queue_par[queue_head];
        start_mark   <= queue_mark[queue_head];
        start_centre <= head_centre;
      end else if (reading) begin
        read_phase <= ~read_phase;
        if (!read_phase) begin
          rd_en     <= 1'b1;
          rd_addr   <= {read_half, start_centre + offset};
          bin_index <= bin_index + 6'd1;
          if (bin_index == 6'd63) reading <= 1'b0;
        end
      end
    end
  end

  // READ DATA
  logic [READ_DELAY-1:0] data_valid;
  logic [READ_DELAY-1:0] data_first;
  logic [READ_DELAY-1:0] data_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
      data_first <= '0;
      data_last  <= '0;
    end else begin
      data_valid <= {data_valid[READ_DELAY-2:0], rd_en};
      data_first <= {data_first[READ_DELAY-2:0], rd_en && rd_addr[6:0] == start_centre};
      data_last  <= {data_last[READ_DELAY-2:0], rd_en && !reading};
    end
  end

  assign out_valid = data_valid[READ_DELAY-1];
  assign out_first = data_first[READ_DELAY-1];
  assign out_last  = data_last[READ_DELAY-1];
  assign out_re    = rd_data[31:16];
  assign out_im    = rd_data[15:0];

  assign idle = queue_valid == 2'b00 && !reading && data_valid == '0;

  assert property (@(posedge clk) disable iff (!rst_n) stored |-> !queue_valid[queue_tail]);
  // The history covers the centres of the last eight counts
  assert property (@(posedge clk) disable iff (!rst_n) ready_to_start |-> applied_since < 8'd8);
endmodule
