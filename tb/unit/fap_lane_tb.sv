// Unit testbench of one lane against windows, peaks and columns from the reference model.
module fap_lane_tb ();

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOWS = 126;
  localparam int SAMPLES = WINDOWS * 256;
  localparam int COLUMNS = 4096;
  localparam int DRAIN_LIMIT = 900;     // the two-lane latency limit, in cycles

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic arst_n = 1'b0;

  always #3.125 clk = ~clk;

  // DUT
  logic             smp_valid = 1'b0;
  logic             smp_ready;
  logic [11:0]      smp_pixel = '0;
  logic             smp_first = 1'b0;
  logic [7:0]       smp_seq = '0;
  logic [5:0]       smp_window = '0;
  logic             smp_par = 1'b0;
  logic             smp_mark = 1'b0;
  logic             smp_last_of_line = 1'b0;
  logic [1:0][6:0]  cfg_band_lo;
  logic [1:0][6:0]  cfg_band_hi;
  logic [1:0][15:0] cfg_threshold;
  logic [1:0][6:0]  cfg_ref_bin;
  logic             pk_valid;
  logic             pk_ready = 1'b0;
  logic [6:0]       pk_bin;
  logic             pk_ok;
  logic [7:0]       pk_seq;
  logic             pk_band_done;
  logic [6:0]       trk_centre;
  logic [7:0]       trk_applied;
  logic             col_valid;
  logic             col_ready = 1'b0;
  logic [15:0]      col_phase;
  logic             col_first;
  logic             col_last;
  logic             col_par;
  logic             col_bad;
  logic             coef_req = 1'b0;
  logic             coef_we = 1'b0;
  logic [7:0]       coef_addr = '0;
  logic [15:0]      coef_wdata = '0;
  logic             coef_ack;
  logic [15:0]      coef_rdata;
  logic             lane_idle;

  fap_lane dut (.*, .scan_en(1'b0));

  // VECTORS
  logic [15:0] coef [256];
  logic [15:0] stimulus [SAMPLES];
  logic [15:0] window_tags [WINDOWS];
  logic [15:0] expected_peaks [WINDOWS];
  logic [23:0] expected_columns [COLUMNS];
  logic [63:0] settings [2];
  string       folder;

  task automatic fail(input string reason);
    $fatal(1, "LANE TB FAIL: %s", reason);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) fail("+vectors=FOLDER missing");
    $readmemh({folder, "/coef.hex"}, coef);
    $readmemh({folder, "/smp.hex"}, stimulus);
    $readmemh({folder, "/win.hex"}, window_tags);
    $readmemh({folder, "/peak.hex"}, expected_peaks);
    $readmemh({folder, "/col.hex"}, expected_columns);
    $readmemh({folder, "/cfg.hex"}, settings);
    if ($isunknown(expected_columns[COLUMNS-1]) || $isunknown(stimulus[SAMPLES-1])) fail("short vector file");
  end

  for (genvar p = 0; p < 2; p++) begin : g_settings
    assign cfg_band_lo[p]   = settings[p][62:56];
    assign cfg_band_hi[p]   = settings[p][54:48];
    assign cfg_threshold[p] = settings[p][47:32];
    assign cfg_ref_bin[p]   = settings[p][14:8];
  end

  // TRACKER
  // Every window of the test runs on this lane, so the tracker applies this lane's peaks in order.
  int         c;
  int         peaks = 0;
  int         band_done_pulses = 0;
  int         errors = 0;

  always_comb begin
    automatic int k = (c + 128) >>> 8;
    trk_centre = 7'((k < 32) ? 32 : (k > 95) ? 95 : k);
  end
  assign trk_applied = 8'(peaks);

  always @(posedge clk) begin
    if (rst_n && pk_band_done) band_done_pulses++;
    if (rst_n && pk_valid && pk_ready) begin
      automatic logic [15:0] expected = expected_peaks[peaks];
      automatic int shift = settings[window_tags[peaks][1]][26:24];
      if (pk_seq != window_tags[peaks][15:8] || pk_ok != expected[8] || (expected[9] && pk_bin != expected[6:0])) begin
        errors++;
        $display("peak %0d: seq %0d bin %0d ok %0d, expected seq %0d bin %0d ok %0d", peaks, pk_seq, pk_bin, pk_ok,
                 window_tags[peaks][15:8], expected[6:0], expected[8]);
      end
      if (pk_ok) c = c + ((((int'(pk_bin)) <<< 8) - c) >>> shift);
      peaks++;
    end
    pk_ready <= $urandom_range(3, 0) != 0;
  end

  // BACK END
  // The last kept column of a window closes it. Every pixel of the window entered before the window's last sample,
  // so a lane that sends this column later than the latency limit after that sample breaks the limit by itself.
  int cycle = 0;
  int columns = 0;
  int windows_out = 0;
  int last_sample_cycle [WINDOWS];
  int worst_drain = 0;
  int ready_low = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && !smp_ready) ready_low++;
    if (rst_n && col_valid && col_ready) begin
      automatic logic [23:0] expected = expected_columns[columns];
      if (col_phase != expected[15:0] || col_first != expected[17] || col_last != expected[18] ||
          col_bad != expected[19] || col_par != expected[20]) begin
        errors++;
        if (errors < 20) $display("column %0d: phase %04h first %0d last %0d bad %0d par %0d, expected %06h", columns,
                                  col_phase, col_first, col_last, col_bad, col_par, expected);
      end
      if (expected[16]) begin
        automatic int drain_cycles = cycle - last_sample_cycle[windows_out];
        if (drain_cycles > DRAIN_LIMIT) begin
          errors++;
          $display("window %0d: last column %0d cycles after its last sample", windows_out, drain_cycles);
        end
        if (drain_cycles > worst_drain) worst_drain = drain_cycles;
        windows_out++;
      end
      columns++;
    end
    col_ready <= $urandom_range(7, 0) != 0;
  end

  // STIMULUS
  // The input stops after the first window, after one in the middle of the first line, after a padded window of
  // the second line and at the end, while the lines follow each other without a gap. Each time every column of the
  // windows taken must leave with no further sample.
  int pauses = 0;

  function automatic bit pause_after(input int window);
    return window == 0 || window == 44 || window == WINDOWS / 2 + 50 || window == WINDOWS - 1;
  endfunction

  task automatic await_drain(input int windows_in);
    automatic int waited = 0;
    while (windows_out < windows_in && waited < 2 * DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (windows_out != windows_in)
      fail($sformatf("%0d of %0d windows out after %0d cycles with no sample", windows_out, windows_in, waited));
    repeat (20) @(negedge clk);
    if (!lane_idle) fail($sformatf("lane not idle after the pause that follows window %0d", windows_in - 1));
    pauses++;
  endtask

  initial begin
    c = 60 <<< 8;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    arst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Coefficients over the four-phase bus, then read back one
    for (int i = 0; i < 257; i++) begin
      @(negedge clk);
      coef_req = 1'b1;
      coef_we = i < 256;
      coef_addr = (i < 256) ? 8'(i) : 8'd77;
      coef_wdata = coef[i % 256];
      do @(negedge clk); while (!coef_ack);
      if (i == 256 && coef_rdata != coef[77]) fail("coefficient read back");
      coef_req = 1'b0;
      do @(negedge clk); while (coef_ack);
    end
    if (!lane_idle) fail("lane not idle before the first window");

    // Stimulus changes at the falling edge, so the lane samples settled values
    @(negedge clk);
    for (int s = 0; s < SAMPLES; s++) begin
      automatic int   window = s / 256;
      automatic logic ready;
      while ($urandom_range(9, 0) == 0) begin
        smp_valid = 1'b0;
        @(negedge clk);
      end
      smp_valid = 1'b1;
      smp_pixel = stimulus[s][11:0];
      smp_mark = stimulus[s][12];
      smp_first = s % 256 == 0;
      smp_seq = window_tags[window][15:8];
      smp_window = window_tags[window][7:2];
      smp_par = window_tags[window][1];
      smp_last_of_line = window_tags[window][7:2] == 6'd62 && s % 256 == 255;
      do begin
        ready = smp_ready;
        @(negedge clk);
      end while (!ready);
      if (s % 256 == 255) last_sample_cycle[window] = cycle;

      if (s % 256 == 255 && pause_after(window)) begin
        smp_valid = 1'b0;
        await_drain(window + 1);
      end
    end
    smp_valid = 1'b0;

    if (columns != COLUMNS) fail($sformatf("%0d of %0d columns", columns, COLUMNS));
    if (peaks != WINDOWS) fail($sformatf("%0d of %0d peaks", peaks, WINDOWS));
    if (band_done_pulses != WINDOWS) fail($sformatf("%0d band-done pulses for %0d windows", band_done_pulses, WINDOWS));
    if (ready_low != 0) fail($sformatf("smp_ready low in %0d cycles", ready_low));
    if (errors != 0) fail($sformatf("%0d mismatches", errors));
    $display("LANE TB PASS: %0d windows, %0d columns bit-exact, %0d pauses drained, worst drain %0d cycles", WINDOWS,
             COLUMNS, pauses, worst_drain);
    $finish;
  end

  initial begin
    #(6.25ns * 200000);
    fail("watchdog");
  end
endmodule
