// Unit testbench of the pixel distributor: lane streams, padding and events against a model of the line rules.
`timescale 1ns / 1ps

module fap_distributor_tb;

  parameter int LANES = 2;

  localparam int MAX_LINES = 16;

  // KINDS OF LINE
  typedef enum int {
    NORMAL,
    EARLY_EOL,      // pix_eol on beat `at`
    SOL_INSIDE,     // pix_sol on beat `at`, then `extra` beats of a new line
    MISSING_EOL,    // no pix_eol on beat 4095, then `extra` beats
    OVERRATE,       // beats every cycle from beat `at` for `extra` beats
    DISABLED        // CTRL.enable low at pix_sol
  } kind_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.125 clk = !clk;

  logic                   pix_valid = 1'b0;
  logic                   pix_sol = 1'b0;
  logic                   pix_eol = 1'b0;
  logic [23:0]            pix_data = '0;
  logic                   enable = 1'b1;
  logic [LANES-1:0]       smp_valid;
  logic [LANES-1:0]       smp_ready = '1;
  logic [LANES-1:0][11:0] smp_pixel;
  logic [LANES-1:0]       smp_first;
  logic [LANES-1:0][7:0]  smp_seq;
  logic [LANES-1:0][5:0]  smp_window;
  logic [LANES-1:0]       smp_par;
  logic [LANES-1:0]       smp_mark;
  logic [LANES-1:0]       smp_last_of_line;
  logic                   line_start;
  logic                   line_par;
  logic [31:0]            line_count;
  logic                   line_active;
  logic                   in_overflow;
  logic                   framing;
  logic                   idle;

  fap_distributor #(.LANES(LANES)) dut (.*);

  // BEAT RATE
  // Beats come every second cycle at two lanes, every fourth at one, and in three cycles of four at three.
  int beat_phase = 0;
  function automatic int beat_wait();
    beat_phase++;
    if (LANES == 1) return 4;
    if (LANES == 3) return (beat_phase % 3 == 0) ? 2 : 1;
    return 2;
  endfunction

  // EXPECTED LINES
  logic [11:0] line_pixels [MAX_LINES][8192];
  int          taken_lines = 0;
  int          cut_beat [MAX_LINES];      // first beat that is not a real pixel pair
  bit          bad_line [MAX_LINES];
  int          framing_expected = 0;
  int          overflow_expected = 0;
  int          framing_seen = 0;
  int          overflow_seen = 0;
  int          line_start_seen = 0;
  int          errors = 0;

  // overflow timing: the event rises two edges after the lost beat was sampled
  int beat_tag = -1;
  int tag_delay1 = -1;
  int tag_delay2 = -1;
  int lost_beat = -1;

  always @(posedge clk) begin
    tag_delay1 <= beat_tag;
    tag_delay2 <= tag_delay1;
    if (rst_n) begin
      if (in_overflow) begin
        overflow_seen++;
        lost_beat = tag_delay2;
      end
      if (framing) framing_seen++;
      if (line_start) begin
        if (line_par !== 1'(line_start_seen)) begin
          $display("ERROR line_par %b at line start %0d", line_par, line_start_seen);
          errors++;
        end
        line_start_seen++;
      end
    end
  end

  // LANE MONITORS
  typedef struct packed {
    logic [11:0] pixel;
    logic        first;
    logic [7:0]  seq;
    logic [5:0]  window;
    logic        par;
    logic        mark;
    logic        last;
  } sample_t;

  localparam int MAX_SAMPLES = MAX_LINES * 63 * 256;

  sample_t received [LANES][MAX_SAMPLES];
  int      received_count [LANES];
  int      random_ready = 0;

  initial for (int lane = 0; lane < LANES; lane++) received_count[lane] = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && smp_valid[lane] && smp_ready[lane]) begin
        received[lane][received_count[lane]] = {smp_pixel[lane], smp_first[lane], smp_seq[lane],
                                                smp_window[lane], smp_par[lane], smp_mark[lane],
                                                smp_last_of_line[lane]};
        received_count[lane]++;
      end
    end
    if (random_ready != 0) smp_ready <= LANES'($urandom);
    else smp_ready <= '1;
  end

  // DRIVER
  task automatic idle_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drive_beat(bit sol, bit eol, logic [23:0] data, int tag);
    pix_valid <= 1'b1;
    pix_sol   <= sol;
    pix_eol   <= eol;
    pix_data  <= data;
    beat_tag  <= tag;
    @(posedge clk);
    pix_valid <= 1'b0;
    pix_sol   <= 1'b0;
    pix_eol   <= 1'b0;
    pix_data  <= 24'($urandom);
    beat_tag  <= -1;
  endtask

  task automatic send_line(kind_t kind, int at, int extra, int gap, bit inner_gaps, bit slow = 1'b0);
    logic [11:0] pixels [8192];
    int          spacing;
    bit          taken;
    int          line;
    for (int p = 0; p < 8192; p++) pixels[p] = 12'($urandom);
    taken = (kind != DISABLED);
    line = taken_lines;
    lost_beat = -1;
    enable <= (kind != DISABLED);
    for (int beat = 0; beat < 4096; beat++) begin
      bit sol = (beat == 0) || ((kind == SOL_INSIDE) && (beat == at));
      bit eol = (kind == MISSING_EOL) ? 1'b0 : (kind == EARLY_EOL) ? (beat == at) : (beat == 4095);
      drive_beat(sol, eol, {pixels[2 * beat + 1], pixels[2 * beat]}, beat);
      if (beat == 0) enable <= 1'b1;
      if (beat == enable_drop_beat) enable <= 1'b0;
      if ((kind == EARLY_EOL) && (beat == at)) break;
      if ((kind == SOL_INSIDE) && (beat == at)) break;
      spacing = ((kind == OVERRATE) && (beat >= at) && (beat < at + extra)) ? 1 : beat_wait();
      if (slow) spacing *= 3;
      if (inner_gaps && ($urandom % 16 == 0)) spacing += $urandom % 9;
      idle_cycles(spacing - 1);
    end
    // beats after a cut or after a line without pix_eol are ignored, a pix_sol among them too
    if ((kind == SOL_INSIDE) || (kind == MISSING_EOL)) begin
      for (int beat = 0; beat < extra; beat++) begin
        idle_cycles(1);
        drive_beat((kind == SOL_INSIDE) && (beat == extra / 2), 1'b0, 24'($urandom), -2);
      end
    end
    idle_cycles(3);
    enable <= 1'b1;
    if (taken) begin
      for (int p = 0; p < 8192; p++) line_pixels[line][p] = pixels[p];
      case (kind)
        EARLY_EOL:   cut_beat[line] = at + 1;
        SOL_INSIDE:  cut_beat[line] = at;
        OVERRATE:    cut_beat[line] = (lost_beat >= 0) ? lost_beat : 4096;
        default:     cut_beat[line] = 4096;
      endcase
      bad_line[line] = (kind == EARLY_EOL) || (kind == SOL_INSIDE) || (kind == MISSING_EOL) || (lost_beat >= 0);
      if ((kind == EARLY_EOL) || (kind == SOL_INSIDE) || (kind == MISSING_EOL)) framing_expected++;
      if (kind == OVERRATE) begin
        overflow_expected++;
        if (lost_beat < at || lost_beat >= at + extra) begin
          $display("ERROR line %0d: overflow at beat %0d, outside the over-rate burst", line, lost_beat);
          errors++;
        end
      end
      taken_lines++;
    end
    if (gap > 3) idle_cycles(gap - 3);
  endtask

  task automatic wait_line_end();
    while (line_active) @(posedge clk);
    idle_cycles(2);
  endtask

  // CHECK
  task automatic check_all(string phase);
    check_streams();
    if (!idle || line_active) begin
      $display("ERROR distributor not idle at the end");
      errors++;
    end
    if (line_count != 32'(taken_lines) || line_start_seen != taken_lines) begin
      $display("ERROR line count %0d, line starts %0d, lines taken %0d", line_count, line_start_seen, taken_lines);
      errors++;
    end
    if (framing_seen != framing_expected || overflow_seen != overflow_expected) begin
      $display("ERROR events: framing %0d (expected %0d), overflow %0d (expected %0d)", framing_seen,
               framing_expected, overflow_seen, overflow_expected);
      errors++;
    end
    $display("%s, lanes %0d: %0d lines taken, %0d framing and %0d overflow events", phase, LANES, taken_lines,
             framing_seen, overflow_seen);
    for (int lane = 0; lane < LANES; lane++) $display("lane %0d: %0d samples", lane, received_count[lane]);
  endtask

  task automatic check_streams();
    int index [LANES];
    for (int lane = 0; lane < LANES; lane++) index[lane] = 0;
    for (int line = 0; line < taken_lines; line++) begin
      for (int window = 0; window < 63; window++) begin
        int lane = (63 * line + window) % LANES;
        for (int t = 0; t < 256; t++) begin
          int      p = 128 * window + t;
          bit      padded = (p / 2) >= cut_beat[line];
          sample_t expected;
          sample_t got;
          expected.pixel  = padded ? 12'd2048 : line_pixels[line][p];
          expected.first  = (t == 0);
          expected.seq    = 8'(63 * line + window);
          expected.window = 6'(window);
          expected.par    = line[0];
          expected.mark   = padded || (bad_line[line] && (p == 8191));
          expected.last   = (p == 8191);
          if (index[lane] >= received_count[lane]) begin
            $display("ERROR lane %0d: stream ends at line %0d window %0d sample %0d", lane, line, window, t);
            errors++;
            return;
          end
          got = received[lane][index[lane]];
          index[lane]++;
          if (got !== expected) begin
            $display("ERROR lane %0d line %0d window %0d t %0d: got %h expected %h", lane, line, window, t,
                     got, expected);
            errors++;
            if (errors > 10) return;
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (index[lane] != received_count[lane]) begin
        $display("ERROR lane %0d: %0d samples beyond the expected stream", lane, received_count[lane] - index[lane]);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  int fault = 0;
  int enable_drop_beat = -1;

  initial begin
    void'($value$plusargs("fault=%d", fault));
    idle_cycles(3);
    rst_n <= 1'b1;
    idle_cycles(3);

    // back-to-back lines at the rated input
    send_line(NORMAL, 0, 0, 20, 1'b0);
    send_line(NORMAL, 0, 0, 32, 1'b0);
    send_line(NORMAL, 0, 0, 400, 1'b1);
    send_line(DISABLED, 0, 0, 400, 1'b0);

    // cut lines
    send_line(EARLY_EOL, 1000, 0, 10, 1'b0);
    wait_line_end();
    idle_cycles(400);
    send_line(SOL_INSIDE, 2001, 300, 10, 1'b0);
    wait_line_end();
    idle_cycles(400);
    send_line(MISSING_EOL, 0, 40, 400, 1'b0);
    send_line(OVERRATE, 500, (LANES == 2) ? 100 : 400, 10, 1'b0);
    wait_line_end();
    idle_cycles(400);
    send_line(EARLY_EOL, 0, 0, 10, 1'b0);
    wait_line_end();
    idle_cycles(400);

    // slow lines with random lane backpressure
    random_ready = 1;
    send_line(NORMAL, 0, 0, 20, 1'b1, 1'b1);
    random_ready = 0;
    send_line(NORMAL, 0, 0, 400, 1'b0);

    // CTRL.enable falling inside a line does not stop it
    enable_drop_beat = 100;
    send_line(NORMAL, 0, 0, 400, 1'b0);
    enable_drop_beat = -1;

    idle_cycles(600);
    if (fault == 1) line_pixels[0][300] ^= 12'h001;
    check_all("first run");

    // core reset in the middle of a line, then lines count from zero again
    fork
      send_line(NORMAL, 0, 0, 10, 1'b0);
      begin
        idle_cycles(3000);
        rst_n <= 1'b0;
        idle_cycles(2);
        for (int lane = 0; lane < LANES; lane++) received_count[lane] = 0;
        taken_lines = 0;
        line_start_seen = 0;
        framing_expected = 0;
        overflow_expected = 0;
        framing_seen = 0;
        overflow_seen = 0;
        rst_n <= 1'b1;
      end
    join
    idle_cycles(400);
    // the rest of the interrupted line has no pix_sol and is ignored
    if (line_count != 0 || line_start_seen != 0 || received_count[0] != 0) begin
      $display("ERROR beats after the reset were taken");
      errors++;
    end
    taken_lines = 0;
    send_line(NORMAL, 0, 0, 20, 1'b0);
    send_line(EARLY_EOL, 3000, 0, 10, 1'b0);
    wait_line_end();
    idle_cycles(400);
    send_line(NORMAL, 0, 0, 20, 1'b0);
    idle_cycles(600);
    check_all("after core reset");

    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(6.25 * 2000000);
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
