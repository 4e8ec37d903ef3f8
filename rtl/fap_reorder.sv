// Stitch and reorder: puts each window's phases on the line's common carrier and sends the kept ones in column order.
module fap_reorder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,           // phases in slot order, 64 a window
  input  logic        in_first,
  input  logic [15:0] in_phase,
  input  logic [5:0]  frame_window,       // tags of the window, valid with in_first
  input  logic        frame_par,
  input  logic        frame_mark,
  input  logic [6:0]  frame_centre,
  input  logic [6:0]  frame_ref_bin,

  output logic        col_valid,
  input  logic        col_ready,
  output logic [15:0] col_phase,
  output logic        col_first,
  output logic        col_last,
  output logic        col_par,
  output logic        col_bad,

  output logic        window_sent,        // pulse when the last kept column of a window is taken
  output logic        idle
);
  localparam int DEPTH = 48;              // kept samples of windows 0 and 62

  // WINDOW TAGS
  logic [5:0] slot;
  logic [5:0] slot_count;
  logic [5:0] sample;
  logic [5:0] rate;
  logic [5:0] rate_held;
  logic [5:0] window;
  logic       odd_turn;
  logic       odd_turn_held;
  logic       par_held;
  logic       mark_held;
  logic [5:0] window_held;

  // theta = z + ((k_w - K) n mod 64) 1024 + (K w mod 2) 32768
  assign slot     = in_first ? 6'd0 : slot_count;
  assign rate     = in_first ? 6'(frame_centre - frame_ref_bin) : rate_held;
  assign window   = in_first ? frame_window : window_held;
  assign odd_turn = in_first ? frame_ref_bin[0] & frame_window[0] : odd_turn_held;

  for (genvar i = 0; i < 6; i++) begin : g_bitrev
    assign sample[i] = slot[5-i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count    <= '0;
      rate_held     <= '0;
      window_held   <= '0;
      odd_turn_held <= 1'b0;
      par_held      <= 1'b0;
      mark_held     <= 1'b0;
    end else if (in_valid) begin
      slot_count    <= slot + 6'd1;
      rate_held     <= rate;
      window_held   <= window;
      odd_turn_held <= odd_turn;
      if (in_first) begin
        par_held  <= frame_par;
        mark_held <= frame_mark;
      end
    end
  end

  // STITCH, TWO STAGES
  logic       keep;
  logic [5:0] index;
  logic       stitch_keep;
  logic       stitch_last;
  logic [5:0] stitch_index;
  logic [5:0] stitch_turns;
  logic [15:0] stitch_phase;
  logic       stitch_odd;
  logic       write;
  logic       write_last;
  logic [5:0] write_index;
  logic [15:0] write_phase;

  assign keep  = (sample >= 6'd16 && sample < 6'd48) || (window == 6'd0 && sample < 6'd16) || (window == 6'd62 && sample >= 6'd48);
  assign index = (window == 6'd0) ? sample : sample - 6'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stitch_keep <= 1'b0;
      stitch_last <= 1'b0;
      write       <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      stitch_keep <= in_valid && keep;
      stitch_last <= in_valid && slot == 6'd63;
      write       <= stitch_keep;
      write_last  <= stitch_last;
    end
  end

  always_ff @(posedge clk) begin
    stitch_index <= index;
    stitch_turns <= 6'(rate * sample);
    stitch_phase <= in_phase;
    stitch_odd   <= odd_turn;
    write_index  <= stitch_index;
    write_phase  <= stitch_phase + {stitch_turns, 10'b0} + {stitch_odd, 15'b0};
  end

  // TWO-WINDOW BUFFER
  logic [15:0] buffer [2][DEPTH];
  logic [1:0]  full;
  logic [1:0]  buffer_par;
  logic [1:0]  buffer_mark;
  logic [5:0]  buffer_window [2];
  logic        write_side;
  logic        read_side;
  logic [5:0]  read_index;
  logic [5:0]  read_window;
  logic        read_end;
  logic        load;

  logic [5:0]  read_slot;

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (write && write_side == 1'(side) && write_index == 6'(slot)) buffer[side][slot] <= write_phase;
      end
    end
  end

  // The index never passes DEPTH - 1, and the clamp says so to synthesis instead of leaving it an unknown read.
  assign read_slot = (read_index < 6'(DEPTH)) ? read_index : 6'(DEPTH - 1);

  assign read_window = buffer_window[read_side];
  assign read_end    = read_index == ((read_window == 6'd0 || read_window == 6'd62) ? 6'(DEPTH - 1) : 6'd31);
  assign load        = full[read_side] && (!col_valid || col_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full          <= '0;
      buffer_par    <= '0;
      buffer_mark   <= '0;
      buffer_window <= '{default: '0};
      write_side    <= 1'b0;
      read_side     <= 1'b0;
      read_index    <= '0;
      window_sent   <= 1'b0;
    end else begin
      window_sent <= 1'b0;
      if (write_last) begin
        full[write_side]          <= 1'b1;
        buffer_par[write_side]    <= par_held;
        buffer_mark[write_side]   <= mark_held;
        buffer_window[write_side] <= window_held;
        write_side                <= ~write_side;
      end
      if (load) begin
        read_index <= read_index + 6'd1;
        if (read_end) begin
          full[read_side] <= 1'b0;
          read_side       <= ~read_side;
          read_index      <= '0;
          window_sent     <= 1'b1;
        end
      end
    end
  end

  // COLUMN OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_first <= 1'b0;
      col_last  <= 1'b0;
      col_par   <= 1'b0;
      col_bad   <= 1'b0;
    end else begin
      if (col_valid && col_ready) col_valid <= 1'b0;
      if (load) begin
        col_valid <= 1'b1;
        col_first <= read_window == 6'd0 && read_index == 6'd0;
        col_last  <= read_window == 6'd62 && read_end;
        col_par   <= buffer_par[read_side];
        col_bad   <= read_window == 6'd62 && read_end && buffer_mark[read_side];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) col_phase <= buffer[read_side][read_slot];
  end

  assign idle = full == 2'b00 && !col_valid && !stitch_keep && !stitch_last && !write && !write_last;

  assert property (@(posedge clk) disable iff (!rst_n) write |-> !full[write_side]);
endmodule
