// Unit testbench of the carrier tracker: update order, loop arithmetic, centre clamp and update latency, and with
// revision C's macro the invalid-peak pulse.
`timescale 1ns / 1ps

module fap_tracker_tb;

  parameter int LANES = 2;

  localparam int WINDOWS = 63 * 5 + 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.125 clk = !clk;

  logic [6:0]             carrier_init = 7'd70;
  logic [1:0][2:0]        cfg_shift = '0;
  logic [LANES-1:0]       pk_valid = '0;
  logic [LANES-1:0]       pk_ready;
  logic [LANES-1:0][6:0]  pk_bin = '0;
  logic [LANES-1:0]       pk_ok = '0;
  logic [LANES-1:0][7:0]  pk_seq = '0;
  logic [LANES-1:0]       pk_band_done = '0;
  logic [6:0]             trk_centre;
  logic [7:0]             trk_applied;
  logic [14:0]            trk_c;
`ifdef FAP_NO_PEAK_IRQ
  logic                   trk_no_peak;
`endif

  fap_tracker #(.LANES(LANES)) dut (.*);

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // WINDOW PLAN
  // Windows of a lane come every 256 cycles, spread evenly over the lanes. In a squeezed pair the second
  // window's band ends one cycle after the first's and its peak comes first, from the other lane. At a band
  // change the lane's next window ends its band four cycles after the current one, as an empty band after a
  // band that ends late in the output order does, and waits for the windows of the other lanes.
  int          band_done_at [WINDOWS];
  int          peak_delay [WINDOWS];
  logic [6:0]  peak_bin [WINDOWS];
  bit          peak_ok [WINDOWS];
  int          line_shift [WINDOWS / 63 + 1];
  int          late = 0;

  function automatic bit squeezed(int window);
    return (LANES > 1) && (window % 50 == 20);
  endfunction

  function automatic bit band_change(int window);
    return (LANES > 1) && (window % 100 == 60);
  endfunction

  initial begin
    int time_at = 40;
    void'($value$plusargs("late=%d", late));
    for (int line = 0; line <= WINDOWS / 63; line++) line_shift[line] = $urandom % 8;
    for (int window = 0; window < WINDOWS; window++) begin
      band_done_at[window] = time_at;
      if (squeezed(window)) begin
        time_at += 1;
        peak_delay[window] = 8;
      end else begin
        time_at += 256 / LANES;
        peak_delay[window] = squeezed(window - 1) ? 1 : 5;
      end
      peak_bin[window] = 7'($urandom);
      peak_ok[window] = ($urandom % 4) != 0;
    end
    for (int window = 0; window + LANES < WINDOWS; window++) begin
      if (band_change(window)) band_done_at[window + LANES] = band_done_at[window] + 4;
    end
    if (late != 0) peak_delay[30] = 13;
  end

  // LANE MODELS
  // The lanes drive at the falling edge, and a monitor notes each handshake at the rising edge.
  logic [LANES-1:0] handshake = '0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (pk_valid[lane] && pk_ready[lane]) handshake[lane] = 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      for (int window = lane; window < WINDOWS; window += LANES) begin
        while (cycle < band_done_at[window]) @(negedge clk);
        pk_band_done[lane] <= 1'b1;
        @(negedge clk);
        pk_band_done[lane] <= 1'b0;
        repeat (peak_delay[window] - 1) @(negedge clk);
        pk_valid[lane] <= 1'b1;
        pk_bin[lane]   <= peak_bin[window];
        pk_ok[lane]    <= peak_ok[window];
        pk_seq[lane]   <= 8'(window);
        handshake[lane] = 1'b0;
        do @(negedge clk); while (!handshake[lane]);
        pk_valid[lane] <= 1'b0;
        pk_bin[lane]   <= 7'($urandom);
        pk_seq[lane]   <= 8'($urandom);
      end
    end
  end

  // SETTINGS PER LINE
  // The shift of line n+1 is written while line n is applied, into the other parity entry.
  initial begin
    cfg_shift[0] = 3'(line_shift[0]);
    cfg_shift[1] = 3'(line_shift[1]);
    for (int line = 1; line < WINDOWS / 63; line++) begin
      while (cycle < band_done_at[63 * line + 10]) @(negedge clk);
      cfg_shift[(line + 1) % 2] <= 3'(line_shift[line + 1]);
    end
  end

  // MODEL AND CHECK
  int model_c;
  int applied_count = 0;
  int errors = 0;
  int worst_latency = 0;
  int worst_squeezed_latency = 0;
  int worst_waiting_latency = 0;
  int last_update = 0;
  logic [7:0] applied_before = 8'd0;
`ifdef FAP_NO_PEAK_IRQ
  // Revision C: trk_no_peak is high for one cycle, four cycles before trk_applied counts a window whose peak is not
  // valid (the cycle before c takes the window), and at no other time.
  logic [3:0] no_peak_history = '0;
  int   no_peak_count = 0;
`endif

  function automatic int centre_of(int c);
    int k = (c + 128) >> 8;
    return (k < 32) ? 32 : (k > 95) ? 95 : k;
  endfunction

  // cycles are counted between the edges that sample pk_band_done and the new trk_applied
  int done_seen [WINDOWS];
  int lane_window [LANES];

  initial for (int lane = 0; lane < LANES; lane++) lane_window[lane] = lane;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (pk_band_done[lane]) begin
        done_seen[lane_window[lane]] = cycle;
        lane_window[lane] += LANES;
      end
    end
  end

  // trk_c shows c three cycles ahead of trk_applied and trk_centre
  logic [14:0] c_history [3];

  always @(negedge clk) begin
    logic [14:0] c_aligned;
    c_aligned = c_history[2];
    c_history[2] = c_history[1];
    c_history[1] = c_history[0];
    c_history[0] = trk_c;
    if (rst_n && (cycle > 8)) begin
`ifdef FAP_NO_PEAK_IRQ
      if (trk_applied != applied_before) begin
        if (no_peak_history[3] !== !peak_ok[applied_count]) begin
          $display("ERROR window %0d: trk_no_peak %b four cycles before it was applied, peak valid %0d",
                   applied_count, no_peak_history[3], peak_ok[applied_count]);
          errors++;
        end
        if (no_peak_history[3] === 1'b1) no_peak_count++;
      end else if (no_peak_history[3] !== 1'b0) begin
        $display("ERROR cycle %0d: trk_no_peak %b four cycles before, and no window applied", cycle,
                 no_peak_history[3]);
        errors++;
      end
`endif
      if (trk_applied != applied_before) begin
        int window;
        int latency;
        window = applied_count;
        latency = cycle - done_seen[window];
        if (trk_applied != 8'(applied_before + 1)) begin
          $display("ERROR trk_applied went from %0d to %0d", applied_before, trk_applied);
          errors++;
        end
        if (peak_ok[window]) begin
          model_c = model_c + ((((int'(peak_bin[window]) << 8) - model_c)) >>> line_shift[window / 63]);
        end
        if (trk_centre != 7'(centre_of(model_c))) begin
          $display("ERROR window %0d: centre %0d, expected %0d (c %0d)", window, trk_centre, centre_of(model_c),
                   model_c);
          errors++;
        end
        if ((window >= LANES) && band_change(window - LANES)) begin
          if (cycle - last_update > worst_waiting_latency) worst_waiting_latency = cycle - last_update;
        end else if (squeezed(window) || squeezed(window - 1)) begin
          if (latency > worst_squeezed_latency) worst_squeezed_latency = latency;
        end else if (latency > worst_latency) begin
          worst_latency = latency;
        end
        last_update = cycle;
        applied_count++;
        applied_before = trk_applied;
      end
      if (c_aligned != 15'(model_c)) begin
        $display("ERROR cycle %0d: trk_c %0d, model c %0d", cycle, c_aligned, model_c);
        errors++;
      end
    end
`ifdef FAP_NO_PEAK_IRQ
    no_peak_history = {no_peak_history[2:0], trk_no_peak};
`endif
    if (errors > 10) begin
      $display("TEST FAIL (%0d errors)", errors);
      $finish;
    end
  end

  // SEQUENCE
  initial begin
    model_c = int'(carrier_init) << 8;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    carrier_init <= 7'd5;   // read only when the core leaves reset
    while (applied_count < WINDOWS) @(posedge clk);
    repeat (20) @(posedge clk);
    if (trk_applied != 8'(WINDOWS)) begin
      $display("ERROR trk_applied %0d at the end, expected %0d", trk_applied, 8'(WINDOWS));
      errors++;
    end
    if (worst_latency > 10) begin
      $display("ERROR update latency %0d cycles, more than 10", worst_latency);
      errors++;
    end
    if (worst_waiting_latency > 4) begin
      $display("ERROR a waiting window was applied %0d cycles after the window before it", worst_waiting_latency);
      errors++;
    end
`ifdef FAP_NO_PEAK_IRQ
    begin
      int invalid;
      invalid = 0;
      for (int window = 0; window < WINDOWS; window++) invalid += int'(!peak_ok[window]);
      if (no_peak_count != invalid) begin
        $display("ERROR %0d trk_no_peak pulses for %0d invalid peaks", no_peak_count, invalid);
        errors++;
      end
      $display("revision C: %0d trk_no_peak pulses for %0d invalid peaks", no_peak_count, invalid);
    end
`endif
    $display("lanes %0d: %0d windows applied, worst latency %0d cycles (%0d with late peaks, %0d after a wait)",
             LANES, applied_count, worst_latency, worst_squeezed_latency, worst_waiting_latency);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(6.25 * 200000);
    $display("TEST FAIL (watchdog, %0d windows applied)", applied_count);
    $finish;
  end

endmodule
