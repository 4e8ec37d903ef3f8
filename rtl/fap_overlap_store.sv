// Overlap store that replays the previous window's last 128 pixels to a single lane.
module fap_overlap_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_pixel,
  input  logic        in_mark,
  input  logic        in_par,

  output logic        smp_valid,
  input  logic        smp_ready,
  output logic [11:0] smp_pixel,
  output logic        smp_first,
  output logic [7:0]  smp_seq,
  output logic [5:0]  smp_window,
  output logic        smp_par,
  output logic        smp_mark,
  output logic        smp_last_of_line,
  output logic        idle
);

  // WINDOW POSITION
  logic [5:0] window;
  logic [7:0] step;
  logic [7:0] seq;
  logic       line_par;   // parity of the pixels last taken from the FIFO

  logic replay;
  logic out_free;
  logic advance;

  // The first half of every window but window 0 comes from the store.
  assign replay   = (window != 6'd0) && !step[7];
  assign out_free = !smp_valid || smp_ready;
  assign advance  = out_free && (replay || in_valid);
  assign in_ready = out_free && !replay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window   <= 6'd0;
      step     <= 8'd0;
      seq      <= 8'd0;
      line_par <= 1'b0;
    end else if (advance) begin
      step <= step + 8'd1;
      if (step == 8'd255) begin
        seq    <= seq + 8'd1;
        window <= (window == 6'd62) ? 6'd0 : window + 6'd1;
      end
      if (!replay) begin
        line_par <= in_par;
      end
    end
  end

  // STORE
  logic [11:0] stored_pixel [128];
  logic        stored_mark  [128];

  always_ff @(posedge clk) begin
    if (advance && !replay) begin
      stored_pixel[step[6:0]] <= in_pixel;
      stored_mark[step[6:0]]  <= in_mark;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid        <= 1'b0;
      smp_pixel        <= 12'd0;
      smp_first        <= 1'b0;
      smp_seq          <= 8'd0;
      smp_window       <= 6'd0;
      smp_par          <= 1'b0;
      smp_mark         <= 1'b0;
      smp_last_of_line <= 1'b0;
    end else if (advance) begin
      smp_valid        <= 1'b1;
      smp_pixel        <= replay ? stored_pixel[step[6:0]] : in_pixel;
      smp_mark         <= replay ? stored_mark[step[6:0]] : in_mark;
      smp_par          <= replay ? line_par : in_par;
      smp_first        <= step == 8'd0;
      smp_seq          <= seq;
      smp_window       <= window;
      smp_last_of_line <= (window == 6'd62) && (step == 8'd255);
    end else if (smp_ready) begin
      smp_valid        <= 1'b0;
    end
  end

  assign idle = !smp_valid && (window == 6'd0) && (step == 8'd0);

endmodule
