module fap_tb;

  // SIZES
  localparam int MAX_LINES = 8;
  localparam int BEATS = 4096;
  localparam int PIXELS = 8192;
  localparam int WORDS = 2048;
  localparam int WINDOWS = 63;
  localparam int MAX_ERRORS = 20;
  localparam int LONGEST_STALL = 29;     // 33 places (FIFO, skid, port) less 4 words let in by the registered ready

  // register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] A_BAND = 16'h0014;
  localparam logic [15:0] A_TRACK = 16'h0018;
  localparam logic [15:0] A_THRESHOLD = 16'h001C;
  localparam logic [15:0] A_DROP_COUNT = 16'h0020;
  localparam logic [15:0] A_CENTRE = 16'h0024;
  localparam logic [15:0] A_LINE_COUNT = 16'h0028;
  localparam logic [15:0] A_COEF = 16'h1000;
  localparam logic [15:0] A_REF = 16'h4000;
  localparam logic [15:0] A_GAIN = 16'h6000;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // STATUS and IRQ bits
  localparam int S_CORE_RESET = 0;
  localparam int S_IDLE = 1;
  localparam int S_LINE_ACTIVE = 2;
  localparam logic [31:0] STATUS_IN_CORE_RESET = 32'h3;   // core_reset and idle, from the first aclk edge on
  localparam logic [2:0] IRQ_IN_OVERFLOW = 3'b001;
  localparam logic [2:0] IRQ_FRAMING = 3'b010;
  localparam logic [2:0] IRQ_OUT_OVERFLOW = 3'b100;

  // IRQ_STATUS.no_peak and IRQ_ENABLE bit 3 exist in revision C only, and read 0 in every other layout
`ifdef FAP_NO_PEAK_IRQ
  localparam bit REVISION_C = 1'b1;
`else
  localparam bit REVISION_C = 1'b0;
`endif
  localparam logic [31:0] IRQ_NO_PEAK = REVISION_C ? 32'h8 : 32'h0;

  // line kinds of the descriptors
  localparam int K_NORMAL = 0;
  localparam int K_EARLY_EOL = 1;
  localparam int K_NO_EOL = 2;
  localparam int K_INNER_SOL = 3;
  localparam int K_OVER_RATE = 4;
  localparam int K_SLOW_START = 5;
  localparam int K_PAUSE = 6;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic aclken = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_sol = 1'b0;
  logic pix_eol = 1'b0;
  logic [23:0] pix_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic res_eol;
  logic [31:0] res_data;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // A project check builds the block with another lane count, which sign-off's bench never overrides.
`ifdef FAP_TB_LANES
  fap_top #(.LANES(`FAP_TB_LANES)) dut (
`else
  fap_top dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .aclken(aclken),
    .pix_valid(pix_valid),
    .pix_sol(pix_sol),
    .pix_eol(pix_eol),
    .pix_data(pix_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_eol(res_eol),
    .res_data(res_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SCENARIO DATA
  // The stores are wider than the data so that an entry the files left out keeps a marker.
  logic [15:0] pix_mem [MAX_LINES * PIXELS];
  logic [35:0] exp_mem [MAX_LINES * WORDS];
  logic [63:0] line_mem [MAX_LINES];
  logic [63:0] cfg_mem [MAX_LINES];
  logic [19:0] coef_mem [256];
  logic [19:0] ref_mem [WORDS];
  logic [19:0] gain_mem [WORDS];
  logic [31:0] expn_mem [1];
  logic [19:0] centre_mem [MAX_LINES];
  logic [67:0] no_peak_mem [MAX_LINES];  // invalid windows of a line, bit w for window w, read in revision C
  int exp_base [MAX_LINES];            // first word of a line in exp.hex, -1 for a line lost to core reset

  string test_name;
  string case_dir;
  real period_ns;
  int seed;
  int lines;

  // scenario options
  typedef enum int {READY_HIGH, READY_MOSTLY, READY_RANDOM, READY_STALL, READY_BY_LINE} ready_mode_t;
  ready_mode_t ready_mode;
  bit overflow_allowed;
  bit measure;
  bit inline_gaps;
  int gap_longest;
  int longest_stall;
  bit collide;
  bit clean_run;
  bit no_peak_poll;
  bit no_peak_resets;
  bit memory_reset;                    // memory writes met by core resets, before the first line
  int lanes_built = 2;

  // options of single lines, for the run of the interface's extremes
  ready_mode_t line_ready [MAX_LINES];
  int first_word_stall [MAX_LINES];    // res_ready low for this many cycles from the line's first word
  bit loss_allowed [MAX_LINES];
  bit loss_expected [MAX_LINES];
  bit line_gaps [MAX_LINES];           // random idle cycles between the line's beats
  int words_lost [MAX_LINES];

  // line descriptor fields
  function automatic int kind_of(int n);
    return int'(line_mem[n][63:60]);
  endfunction
  function automatic int at_of(int n);
    return int'(line_mem[n][59:48]);
  endfunction
  function automatic int extra_of(int n);
    return int'(line_mem[n][47:32]);
  endfunction
  function automatic int gap_of(int n);
    return int'(line_mem[n][31:16]);
  endfunction
  function automatic bit core_reset_before(int n);
    return line_mem[n][8];
  endfunction
  function automatic bit axi_reset_before(int n);
    return line_mem[n][9];
  endfunction
  function automatic bit write_in_line(int n);
    return line_mem[n][10];
  endfunction
  function automatic bit core_reset_inside(int n);
    return line_mem[n][11];
  endfunction
  function automatic bit axi_reset_inside(int n);
    return line_mem[n][12];
  endfunction

  // a line that the pixel port cuts short
  function automatic bit cut_line(int n);
    return kind_of(n) != K_NORMAL && kind_of(n) != K_SLOW_START && kind_of(n) != K_PAUSE;
  endfunction

  // settings of a line as register values
  function automatic logic [31:0] band_of(int n);
    return {9'd0, cfg_mem[n][54:48], 9'd0, cfg_mem[n][62:56]};
  endfunction
  function automatic logic [31:0] track_of(int n);
    return {9'd0, cfg_mem[n][14:8], 1'b0, cfg_mem[n][22:16], 5'd0, cfg_mem[n][26:24]};
  endfunction
  function automatic logic [31:0] threshold_of(int n);
    return {16'd0, cfg_mem[n][47:32]};
  endfunction
  function automatic logic [14:0] carrier_init_of(int n);
    return {cfg_mem[n][22:16], 8'd0};
  endfunction

  // ERRORS AND END OF RUN
  int errors = 0;
  string first_error = "";
  longint cycle = 0;                   // index of the next clk edge, stable between edges

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR at edge %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  function automatic void abort(string message);
    fail(message);
    $display("BENCH FAIL: %s", first_error);
    $finish;
  endfunction

  // CLOCK AND AXI PHASE
  // aclk edges are the odd clk edges: aclken is high in the cycles that end on them.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    aclken = cycle[0];

  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  // just after an aclk edge, where the master changes its signals
  task automatic axi_drive_point();
    do @(negedge clk); while (cycle[0]);
  endtask

  // at an aclk edge, where the master samples
  task automatic axi_sample_point();
    do @(posedge clk); while (!cycle[0]);
  endtask

  // RESET STATE SEEN BY THE CHECKERS
  // Counted at edges: the logic is in reset from right after the second edge that samples
  // the reset low until right after the second edge that samples it high.
  // Nothing is judged before the power-up resets have acted, since a netlist starts from any state.
  bit settled = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      if (core_high_edges >= 2)
        core_low_edges <= 0;
    end
  end

  always @(posedge clk) begin
    if (cycle[0]) begin
      if (!aresetn) begin
        axi_low_edges <= axi_low_edges + 1;
        axi_high_edges <= 0;
      end else begin
        axi_high_edges <= axi_high_edges + 1;
        if (axi_high_edges >= 2)
          axi_low_edges <= 0;
      end
    end
  end

  // in reset at this edge: at least two earlier edges sampled low, and fewer than two sampled high since
  function automatic bit core_in_reset();
    return core_low_edges >= 2 && core_high_edges < 2;
  endfunction
  function automatic bit axi_in_reset();
    return axi_low_edges >= 2 && axi_high_edges < 2;
  endfunction

  // AXI MASTER
  bit axi_busy = 0;
  bit axi_slow_ready = 0;              // random delays on bready and rready
  int axi_timeout = 200;               // aclk cycles

  task automatic axi_lock();
    while (axi_busy)
      @(negedge clk);
    axi_busy = 1;
  endtask

  task automatic axi_unlock();
    axi_busy = 0;
  endtask

  // bready and rready stay high unless the run asks for random delays
  task automatic responses_ready();
    s_axi_bready = !axi_slow_ready;
    s_axi_rready = !axi_slow_ready;
  endtask

  // One write; both channels are presented in the same cycle and must be taken together.
  task automatic axi_write_raw(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response);
    bit taken;
    longint taken_edge;
    axi_write_take(address, data, strobe, taken, taken_edge);
    response = 2'bxx;
    if (taken)
      axi_write_response(address, response);
  endtask

  // Presents a write until it is taken, at aclk edge taken_edge, and returns right after that edge.
  task automatic axi_write_take(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output bit taken, output longint taken_edge);
    int waited;
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_awprot = 3'($urandom);
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    taken = 0;
    waited = 0;
    while (!taken) begin
      axi_sample_point();
      if (s_axi_awready != s_axi_wready)
        fail($sformatf("AXI awready %0b and wready %0b differ for the write to %h", s_axi_awready, s_axi_wready,
                       address));
      taken = s_axi_awready && s_axi_wready;
      taken_edge = cycle;
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("AXI write to %h not taken", address));
        break;
      end
    end
    axi_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 16'($urandom);
    s_axi_wdata = $urandom;
  endtask

  // the response of a write that was taken
  task automatic axi_write_response(input logic [15:0] address, output logic [1:0] response);
    bit done;
    int waited;
    if (axi_slow_ready) begin
      repeat ($urandom_range(0, 3)) axi_drive_point();
      s_axi_bready = 1'b1;
    end
    done = 0;
    waited = 0;
    while (!done) begin
      axi_sample_point();
      done = s_axi_bvalid && s_axi_bready;
      response = s_axi_bresp;
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("AXI write to %h gets no response", address));
        break;
      end
    end
    if (axi_slow_ready) begin
      axi_drive_point();
      s_axi_bready = 1'b0;
    end
  endtask

  task automatic axi_read_raw(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    longint taken_edge;
    axi_drive_point();
    axi_read_present(address);
    axi_read_finish(address, data, response, taken_edge);
  endtask

  task automatic axi_read_present(input logic [15:0] address);
    s_axi_araddr = address;
    s_axi_arprot = 3'($urandom);
    s_axi_arvalid = 1'b1;
  endtask

  // Completes a read whose address is presented: waits for the address to be taken, then for the response.
  task automatic axi_read_finish(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                                 output longint taken_edge);
    bit taken;
    bit done;
    int waited;
    taken = 0;
    taken_edge = -1;
    waited = 0;
    while (!taken) begin
      axi_sample_point();
      taken = s_axi_arready;
      taken_edge = cycle;
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("AXI read of %h not taken", address));
        break;
      end
    end
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'($urandom);
    data = 'x;
    response = 2'bxx;
    if (!taken)
      return;
    if (axi_slow_ready) begin
      repeat ($urandom_range(0, 3)) axi_drive_point();
      s_axi_rready = 1'b1;
    end
    done = 0;
    waited = 0;
    while (!done) begin
      axi_sample_point();
      done = s_axi_rvalid && s_axi_rready;
      data = s_axi_rdata;
      response = s_axi_rresp;
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("AXI read of %h gets no response", address));
        break;
      end
    end
    if (axi_slow_ready) begin
      axi_drive_point();
      s_axi_rready = 1'b0;
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_lock();
    axi_write_raw(address, data, 4'hF, response);
    axi_unlock();
    if (response !== expected)
      fail($sformatf("AXI write %h to %h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_lock();
    axi_read_raw(address, data, response);
    axi_unlock();
    if (response !== expected)
      fail($sformatf("AXI read of %h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic axi_check(input logic [15:0] address, input logic [31:0] expected_data, input string name,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected_data & mask))
      fail($sformatf("%s (%h) reads %h, expected %h (mask %h)", name, address, data, expected_data, mask));
  endtask

  // refused or unmapped accesses: the read returns 0
  task automatic axi_check_refused(input logic [15:0] address, input logic [1:0] expected, input string why);
    logic [31:0] data;
    axi_read(address, data, expected);
    if (data !== 32'd0)
      fail($sformatf("refused read of %h (%s) returns %h, expected 0", address, why, data));
  endtask

  // AXI PROTOCOL MONITOR
  // Responses stay until taken, come only for requests taken, and no channel moves while the slave is in reset.
  int writes_open = 0;
  int reads_open = 0;
  bit b_waiting = 0;
  bit r_waiting = 0;
  logic [1:0] b_held;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;

  always @(posedge clk) begin
    if (cycle[0] && settled) begin
      if (axi_in_reset()) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail($sformatf("AXI slave in reset shows awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        if (irq !== 1'b0)
          fail($sformatf("irq %b while the registers are in reset", irq));
        writes_open = 0;
        reads_open = 0;
        b_waiting = 0;
        r_waiting = 0;
      end else begin
        if (b_waiting && (!s_axi_bvalid || s_axi_bresp !== b_held))
          fail("AXI bvalid or bresp changed before bready");
        if (r_waiting && (!s_axi_rvalid || s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data))
          fail("AXI rvalid, rresp or rdata changed before rready");
        if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready)
          writes_open = writes_open + 1;
        if (s_axi_arvalid && s_axi_arready)
          reads_open = reads_open + 1;
        if (s_axi_bvalid && writes_open == 0)
          fail("AXI bvalid with no write taken");
        if (s_axi_rvalid && reads_open == 0)
          fail("AXI rvalid with no read taken");
        if (s_axi_bvalid && s_axi_bready)
          writes_open = writes_open - 1;
        if (s_axi_rvalid && s_axi_rready)
          reads_open = reads_open - 1;
        if (writes_open + reads_open > 1)
          fail("AXI slave took a second request before answering the first");
        b_waiting = s_axi_bvalid && !s_axi_bready;
        b_held = s_axi_bresp;
        r_waiting = s_axi_rvalid && !s_axi_rready;
        r_held_resp = s_axi_rresp;
        r_held_data = s_axi_rdata;
      end
    end
  end

  // RESULTS CHECKER
  // A line's words are its expected words 0..k-1 in order, then its line end: the expected last
  // word, or 0 for a line end that was pending. k is 2047 unless output overflow is allowed.
  int current_line = 0;
  int column = 0;
  longint eol_edge [MAX_LINES];
  longint done_edge [MAX_LINES];       // edge of the res_eol transfer, or of the core reset that lost the line
  int beat_edge [MAX_LINES * BEATS];
  int compare_words [MAX_LINES];       // leading words of a line compared with exp.hex
  int drops_low = 0;               // words missing since the last core reset, both readings of a 0 line end
  int drops_high = 0;
  int drops_total = 0;
  int words_total = 0;
  longint latency_worst = 0;
  int latency_column = 0;
  int latency_line = 0;
  longint line_latency_worst [MAX_LINES];
  bit pending_seen = 0;
  bit show_held = 0;
  longint show_edge = 0;
  logic [31:0] held_data;
  logic held_eol;
  bit discard_armed = 0;

  // LATENCY AT THE RATED INPUT
  // Every column of a window whose beats all came at the rated input must leave within the limit, whatever
  // follows the window.
  bit judge_latency;
  int rated_columns [MAX_LINES];
  int late_columns [MAX_LINES];
  int late_first [MAX_LINES];
  longint rated_worst [MAX_LINES];
  int rated_worst_column [MAX_LINES];

  function automatic longint latency_limit();
    return (lanes_built == 1) ? 1800 : 900;
  endfunction

  function automatic int window_of_column(int c);
    return (c < 48) ? 0 : (c >= 2000) ? WINDOWS - 1 : (c - 16) / 32;
  endfunction

  // lanes/2 pixels a cycle, and never more than the pixel port's beat every second cycle
  function automatic bit window_at_rate(int n, int w);
    int spacing;
    int first;
    spacing = (lanes_built == 1) ? 4 : 2;
    first = n * BEATS + 64 * w;
    for (int beat = first; beat < first + 127; beat++)
      if (beat_edge[beat + 1] == 32'h7FFF_FFFF || beat_edge[beat + 1] - beat_edge[beat] > spacing)
        return 0;
    return 1;
  endfunction

  function automatic void judge_word_latency(longint latency);
    if (!window_at_rate(current_line, window_of_column(column)))
      return;
    rated_columns[current_line]++;
    if (latency > rated_worst[current_line]) begin
      rated_worst[current_line] = latency;
      rated_worst_column[current_line] = column;
    end
    if (latency > latency_limit()) begin
      if (late_columns[current_line] == 0)
        late_first[current_line] = column;
      late_columns[current_line]++;
    end
  endfunction

  function automatic void take_word(logic [31:0] data, logic eol);
    logic [31:0] expected;
    logic [31:0] expected_last;
    longint latency;
    if (current_line >= lines) begin
      fail($sformatf("result word %h (eol %0b) after the last line", data, eol));
      return;
    end
    if (exp_base[current_line] < 0) begin
      if (eol)
        fail($sformatf("line %0d, lost to core reset, ends with res_eol", current_line));
      column++;
      return;
    end
    expected = exp_mem[exp_base[current_line] + column][31:0];
    expected_last = exp_mem[exp_base[current_line] + WORDS - 1][31:0];
    latency = show_edge - longint'(beat_edge[current_line * BEATS + 2 * column]);
    if (judge_latency)
      judge_word_latency(latency);
    if (measure) begin
      if (latency > latency_worst) begin
        latency_worst = latency;
        latency_column = column;
        latency_line = current_line;
      end
      if (latency > line_latency_worst[current_line])
        line_latency_worst[current_line] = latency;
    end
    if (!eol) begin
      if (column == WORDS - 1)
        fail($sformatf("line %0d: word %0d has no res_eol", current_line, column));
      else if (column < compare_words[current_line] && data !== expected)
        fail($sformatf("line %0d column %0d: got %h, expected %h", current_line, column, data, expected));
      column++;
      return;
    end
    if (column == WORDS - 1) begin
      if (compare_words[current_line] == WORDS && data !== expected)
        fail($sformatf("line %0d column %0d (last): got %h, expected %h", current_line, column, data, expected));
    end else if (!overflow_allowed && !loss_allowed[current_line]) begin
      fail($sformatf("line %0d: res_eol on word %0d", current_line, column));
    end else if (data === expected_last && data !== 32'd0) begin
      drops_low += WORDS - 1 - column;
      drops_high += WORDS - 1 - column;
      drops_total += WORDS - 1 - column;
    end else if (data === 32'd0) begin
      drops_low += (expected_last === 32'd0) ? WORDS - 1 - column : WORDS - column;
      drops_high += WORDS - column;
      drops_total += WORDS - column;
      pending_seen = pending_seen || expected_last !== 32'd0;
    end else begin
      fail($sformatf("line %0d: line end after %0d words is %h, expected %h or 0", current_line, column, data,
                     expected_last));
    end
    if (column != WORDS - 1) begin
      words_lost[current_line] = (data === 32'd0 && expected_last !== 32'd0) ? WORDS - column : WORDS - 1 - column;
      $display("NOTE line %0d: %0d words, then line end %h, %0d words lost", current_line, column, data,
               words_lost[current_line]);
    end
    if (loss_expected[current_line] && column == WORDS - 1)
      fail($sformatf("line %0d: a res_ready stall of %0d cycles lost no word", current_line,
                     first_word_stall[current_line]));
    words_total += column + 1;
    eol_edge[current_line] = show_edge;
    done_edge[current_line] = cycle;
    current_line++;
    column = 0;
  endfunction

  always @(posedge clk) begin
    if (!settled) begin
      show_held = 0;
    end else if (core_in_reset()) begin
      if (res_valid)
        fail("res_valid high while the core is in reset");
      // the line in progress is lost with its results
      if (discard_armed) begin
        if (current_line < lines && exp_base[current_line] < 0) begin
          $display("NOTE line %0d: %0d words before the core reset discarded", current_line, column);
          done_edge[current_line] = cycle;
          current_line++;
        end else if (column != 0) begin
          fail($sformatf("line %0d cut by a core reset that no descriptor asks for", current_line));
        end
        column = 0;
        drops_low = 0;
        drops_high = 0;
        discard_armed = 0;
      end
      show_held = 0;
    end else begin
      if (show_held && (!res_valid || res_data !== held_data || res_eol !== held_eol) && core_low_edges == 0)
        fail($sformatf("result word %h changed to %h (valid %0b) before it was taken", held_data, res_data,
                       res_valid));
      if (res_valid && !show_held)
        show_edge = cycle;
      if (res_valid && res_ready)
        take_word(res_data, res_eol);
      show_held = res_valid && !res_ready;
      held_data = res_data;
      held_eol = res_eol;
    end
  end

  // RESULTS READY
  int stall_at [MAX_LINES];
  int stall_length [MAX_LINES];
  bit stall_started [MAX_LINES];
  int stall_left = 0;

  longint last_line_sent = -1;         // edge after the last beat of the last line

  // A stall length of -1 lasts until 1,500 cycles after the last line is sent, so that the
  // last line end finds the FIFO full whatever the latency.
  always @(negedge clk) begin
    if (!settled)
      res_ready = 1'b0;
    else case (ready_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_MOSTLY: res_ready = ($urandom_range(0, 7) != 0);
      READY_RANDOM: res_ready = 1'($urandom);
      READY_BY_LINE: begin
        if (stall_left > 0) begin
          stall_left--;
          res_ready = 1'b0;
        end else if (current_line < lines && first_word_stall[current_line] > 0 && !stall_started[current_line] &&
                     column == 0 && res_valid) begin
          stall_started[current_line] = 1;
          stall_left = first_word_stall[current_line] - 1;
          res_ready = 1'b0;
          $display("NOTE res_ready low for %0d cycles from the first word of line %0d", first_word_stall[current_line],
                   current_line);
        end else begin
          res_ready = (current_line < lines && line_ready[current_line] == READY_RANDOM) ? 1'($urandom) : 1'b1;
        end
      end
      default: begin
        if (stall_left < 0 && last_line_sent >= 0 && cycle > last_line_sent + 1500)
          stall_left = 0;
        if (stall_left != 0) begin
          if (stall_left > 0)
            stall_left--;
          res_ready = 1'b0;
        end else begin
          res_ready = 1'b1;
          if (current_line < lines && !stall_started[current_line] && stall_length[current_line] != 0 &&
              (column >= stall_at[current_line] || (current_line > 0 && stall_length[current_line - 1] < 0 &&
                                                    !stall_started[current_line - 1]))) begin
            stall_started[current_line] = 1;
            stall_left = stall_length[current_line];
            if (stall_left > 0)
              $display("NOTE res_ready low for %0d cycles from line %0d word %0d", stall_left, current_line, column);
            else
              $display("NOTE res_ready low from line %0d word %0d until after the last line", current_line, column);
            res_ready = 1'b0;
          end
        end
      end
    endcase
  end

  // IRQ
  logic [2:0] sticky_expected = '0;
  logic [3:0] irq_enable = '0;

  bit irq_seen = 0;

  // In revision C the end of a run enables no_peak into irq on purpose.
  always @(posedge clk) begin
    if (cycle[0] && settled && clean_run && !axi_in_reset() && irq === 1'b1 && !irq_seen &&
        !(REVISION_C && irq_enable[3])) begin
      irq_seen = 1;
      fail($sformatf("irq high in a run without errors, while line %0d is sent", current_sent));
    end
  end

  task automatic check_irq_within(input logic expected, input string why);
    bit seen;
    seen = 0;
    repeat (3) begin
      axi_sample_point();
      if (irq === expected)
        seen = 1;
    end
    if (!seen || irq !== expected)
      fail($sformatf("irq is %b two aclk cycles after %s, expected %b", irq, why, expected));
  endtask

  // SETTINGS
  int settings_line = 0;                // line whose settings are in the registers
  int current_sent = 0;                // line being sent

  task automatic write_settings(int n);
    settings_line = n;
    $display("NOTE settings of line %0d written from edge %0d", n, cycle);
    axi_write(A_BAND, band_of(n));
    axi_write(A_TRACK, track_of(n));
    axi_write(A_THRESHOLD, threshold_of(n));
    axi_check(A_BAND, band_of(n), "BAND");
    axi_check(A_TRACK, track_of(n), "TRACK");
    axi_check(A_THRESHOLD, threshold_of(n), "THRESHOLD");
  endtask

  task automatic enable_block();
    axi_write(A_IRQ_ENABLE, 32'h7);
    irq_enable = 4'h7;
    axi_write(A_CTRL, 32'h1);
    axi_check(A_CTRL, 32'h1, "CTRL");
  endtask

  // MEMORIES
  task automatic load_memories();
    for (int i = 0; i < 256; i++)
      axi_write(A_COEF + 16'(4 * i), {16'd0, coef_mem[i][15:0]});
    for (int i = 0; i < WORDS; i++)
      axi_write(A_REF + 16'(4 * i), {16'd0, ref_mem[i][15:0]});
    for (int i = 0; i < WORDS; i++)
      axi_write(A_GAIN + 16'(4 * i), {16'd0, gain_mem[i][15:0]});
  endtask

  // a few words of each memory, the ends included
  task automatic check_memories(bit with_coefficients);
    int index;
    for (int k = 0; k < 6; k++) begin
      index = (k == 0) ? 0 : (k == 1) ? WORDS - 1 : $urandom_range(0, WORDS - 1);
      axi_check(A_REF + 16'(4 * index), {16'd0, ref_mem[index][15:0]}, $sformatf("ref[%0d]", index));
      axi_check(A_GAIN + 16'(4 * index), {16'd0, gain_mem[index][15:0]}, $sformatf("gain[%0d]", index));
      index = index % 256;
      if (with_coefficients)
        axi_check(A_COEF + 16'(4 * index), {16'd0, coef_mem[index][15:0]}, $sformatf("h[%0d]", index));
    end
  endtask

  // PIXEL DRIVER
  int lines_taken = 0;                 // since the last core reset
  int mid_line_work = 0;

  task automatic pixel_idle(int count);
    repeat (count) begin
      @(negedge clk);
      pix_valid = 1'b0;
      pix_sol = 1'($urandom);
      pix_eol = 1'($urandom);
      pix_data = 24'($urandom);
    end
  endtask

  task automatic pixel_beat(bit sol, bit eol, int n, int beat);
    @(negedge clk);
    pixel_beat_now(sol, eol, n, beat);
  endtask

  task automatic pixel_beat_now(bit sol, bit eol, int n, int beat);
    pix_valid = 1'b1;
    pix_sol = sol;
    pix_eol = eol;
    pix_data = {pix_mem[n * PIXELS + 2 * beat + 1][11:0], pix_mem[n * PIXELS + 2 * beat][11:0]};
    beat_edge[n * BEATS + beat] = int'(cycle);
  endtask

  task automatic send_line(int n);
    int kind;
    int at;
    int extra;
    int final_beat;
    int spacing;
    bit sol;
    bit eol;
    kind = kind_of(n);
    at = at_of(n);
    extra = extra_of(n);
    final_beat = (kind == K_EARLY_EOL) ? at : BEATS - 1;
    for (int beat = 0; beat <= final_beat; beat++) begin
      sol = (beat == 0) || (kind == K_INNER_SOL && beat == at);
      eol = (beat == final_beat) && kind != K_NO_EOL;
      pixel_beat(sol, eol, n, beat);

      // mid-line work
      if (beat == 175 && write_in_line(n) && n + 1 < lines)
        fork_settings(n + 1);
      if (beat == 3800 && !write_in_line(n) && n + 1 < lines && !core_reset_before(n + 1))
        fork_settings(n + 1);
      if (beat == at && axi_reset_inside(n))
        fork_axi_reset();
      if (beat == at && core_reset_inside(n))
        fork_core_reset(n);
      if (beat == 300 && collide)
        fork_collide();

      if (beat < final_beat) begin
        spacing = 1;
        if (kind == K_OVER_RATE && beat >= at && beat < at + extra - 1)
          spacing = 0;
        if (kind == K_SLOW_START && beat < at)
          spacing = extra;
        if (kind == K_PAUSE && beat == at)
          spacing = extra;
        if ((inline_gaps || line_gaps[n]) && $urandom_range(0, 63) == 0)
          spacing += $urandom_range(1, gap_longest);
        pixel_idle(spacing);
      end
    end
    if (kind == K_NO_EOL)
      for (int k = 0; k < extra; k++) begin
        pixel_idle(1);
        pixel_beat(0, 0, n, k % BEATS);
      end
  endtask

  task automatic fork_settings(int n);
    mid_line_work++;
    fork
      begin
        write_settings(n);
        mid_line_work--;
      end
    join_none
  endtask

  task automatic fork_axi_reset();
    mid_line_work++;
    fork
      begin
        axi_reset_pulse(1);
        mid_line_work--;
      end
    join_none
  endtask

  task automatic fork_core_reset(int n);
    mid_line_work++;
    fork
      begin
        core_reset_inside_line(n);
        mid_line_work--;
      end
    join_none
  endtask

  task automatic fork_collide();
    mid_line_work++;
    fork
      begin
        collide_work();
        mid_line_work--;
      end
    join_none
  endtask

  // INVALID PEAKS
  // A window's peak is applied after its last pixel, or the cut that pads it, and before its line's res_eol
  // is transferred, and no_peak shows it at most four clk edges later. A read must therefore show no_peak
  // after an invalid window of a finished line that came in after the last clear, and may show it only if
  // some invalid window can have been applied since that clear began. Both bounds are 0 outside revision C.
  longint no_peak_clear_start = 0;     // first edge at which the last clear or AXI reset can act
  longint no_peak_clear_end = 0;       // edge by which it has acted
  int no_peak_reads = 0;
  int no_peak_set_reads = 0;
  int no_peak_open_reads = 0;          // reads whose bounds allowed either value
  int no_peak_clears = 0;

  // edge at which window w of line n has all its pixels, the padding of a cut line from the cut on
  function automatic longint window_ready_edge(int n, int w);
    int last_beat;
    last_beat = 64 * w + 127;
    if (cut_line(n) && kind_of(n) != K_NO_EOL && last_beat > at_of(n))
      last_beat = at_of(n);
    return longint'(beat_edge[n * BEATS + last_beat]);
  endfunction

  // Over rate, the cut falls somewhere after beat `at`, so the windows from there on are known only to be
  // padded or not. The last window is padded wherever the cut falls.
  function automatic bit window_known(int n, int w);
    return kind_of(n) != K_OVER_RATE || 64 * w + 127 < at_of(n) || w == WINDOWS - 1;
  endfunction

  // bounds for a read whose address is taken at edge `asked` and whose data is sampled by edge `answered`
  function automatic void no_peak_bounds(input longint asked, input longint answered, output bit must,
                                         output bit may);
    longint ready;
    bit lost;
    bit invalid;
    must = 0;
    may = 0;
    if (!REVISION_C)
      return;
    for (int n = 0; n < lines; n++) begin
      lost = exp_base[n] < 0;
      for (int w = 0; w < WINDOWS; w++) begin
        invalid = no_peak_mem[n][w];
        if (!invalid && window_known(n, w))
          continue;
        ready = window_ready_edge(n, w);
        if (ready < answered && (done_edge[n] < 0 || done_edge[n] + 4 >= no_peak_clear_start) &&
            !(lost && done_edge[n] >= 0 && ready >= done_edge[n]))
          may = 1;
        if (invalid && window_known(n, w) && !lost && done_edge[n] >= 0 && done_edge[n] + 4 <= asked &&
            ready > no_peak_clear_end)
          must = 1;
      end
    end
  endfunction

  // reads IRQ_STATUS and holds no_peak to its bounds
  task automatic no_peak_read(output logic [31:0] status, input string when);
    logic [1:0] response;
    longint asked;
    bit must;
    bit may;
    axi_lock();
    axi_drive_point();
    axi_read_present(A_IRQ_STATUS);
    axi_read_finish(A_IRQ_STATUS, status, response, asked);
    axi_unlock();
    if (response !== OKAY)
      fail($sformatf("AXI read of IRQ_STATUS %s: response %0d", when, response));
    no_peak_bounds(asked, cycle, must, may);
    no_peak_reads++;
    no_peak_set_reads += status[3];
    no_peak_open_reads += may && !must;
    if (must && status[3] !== 1'b1)
      fail($sformatf("IRQ_STATUS %h %s: no_peak clear after an invalid peak of a finished line", status, when));
    if (!may && status[3] !== 1'b0)
      fail($sformatf("IRQ_STATUS %h %s: no_peak set with no invalid peak since it was cleared", status, when));
  endtask

  // a write to IRQ_STATUS; one with bit 3 bounds the clear of no_peak
  task automatic irq_status_write(input logic [31:0] data);
    longint start;
    start = cycle;
    axi_write(A_IRQ_STATUS, data);
    if (data[3]) begin
      no_peak_clears++;
      no_peak_clear_start = start;
      no_peak_clear_end = cycle;
    end
  endtask

  // While the lines stream, IRQ_STATUS is read at random times and no_peak cleared after a read that shows
  // it, up to the last line, so that each line must set it anew. These clears fall at random against the
  // tracker's updates. The ports do not show in which cycle the tracker applies a peak, so a clear in that
  // very cycle, which must leave the bit set, cannot be aimed at, and a clear that wrongly wins there would
  // pass unseen.
  bit polling = 0;
  bit poll_stop = 0;

  task automatic fork_no_peak_poll();
    polling = 1;
    fork
      begin
        logic [31:0] status;
        while (current_line < lines && !poll_stop) begin
          clocks($urandom_range(40, 400));
          if (current_line < lines && !poll_stop) begin
            no_peak_read(status, $sformatf("while line %0d is sent", current_sent));
            if (status[3] && current_sent + 1 < lines)
              irq_status_write(32'h8);
          end
        end
        polling = 0;
      end
    join_none
  endtask

  // AXI RESET
  // A read of BAND is held from inside the reset through its release: it must not be taken
  // before the third aclk edge after the release, and must then be served with the default.
  task automatic axi_reset_release_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    int waited;
    bit taken;
    longint release_edge;
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    repeat (3) axi_sample_point();
    axi_drive_point();
    aresetn = 1'b1;
    release_edge = cycle;              // first aclk edge that samples the release is release_edge + 1
    taken = 0;
    waited = 0;
    while (!taken && waited < axi_timeout) begin
      axi_sample_point();
      waited++;
      taken = s_axi_arready;
    end
    if (!taken)
      fail($sformatf("read of %s held over the AXI reset release is not taken", name));
    else if (cycle < release_edge + 5)
      fail($sformatf("read of %s taken at aclk edge %0d after the AXI reset release, before edge 3", name,
                     (cycle - release_edge + 1) / 2));
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      axi_sample_point();
      waited++;
    end while (!s_axi_rvalid && waited < axi_timeout);
    if (!s_axi_rvalid)
      fail($sformatf("read of %s after the AXI reset gets no response", name));
    else if (s_axi_rresp !== OKAY || s_axi_rdata !== expected)
      fail($sformatf("read of %s after the AXI reset: response %0d data %h, expected 0 and %h", name,
                     s_axi_rresp, s_axi_rdata, expected));
    axi_drive_point();
    responses_ready();
  endtask

  task automatic check_register_defaults();
    axi_check(A_CTRL, 32'h0, "CTRL after reset");
    axi_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    axi_check(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    axi_check(A_BAND, 32'h0078_0008, "BAND after reset");
    axi_check(A_TRACK, 32'h0040_4002, "TRACK after reset");
    axi_check(A_THRESHOLD, 32'h0, "THRESHOLD after reset");
    if (irq !== 1'b0)
      fail("irq high after the AXI reset");
  endtask

  // aresetn alone, while a line streams in
  task automatic axi_reset_pulse(bit inside_line);
    logic [31:0] count_before;
    logic [31:0] status;
    axi_read(A_LINE_COUNT, count_before);
    axi_lock();
    axi_drive_point();
    aresetn = 1'b0;
    no_peak_clear_start = cycle;
    $display("NOTE aresetn low at edge %0d, line %0d sent", cycle, current_sent);
    repeat (2) axi_sample_point();
    axi_reset_release_check(A_BAND, 32'h0078_0008, "BAND");
    no_peak_clear_end = cycle;
    axi_unlock();
    sticky_expected = '0;
    irq_enable = '0;
    check_register_defaults();
    axi_check(A_LINE_COUNT, count_before, "LINE_COUNT across the AXI reset");

    // STATUS belongs to the core, which goes on with the line it was taking
    axi_read(A_STATUS, status);
    if (status[S_CORE_RESET] || status[S_LINE_ACTIVE] != inside_line)
      fail($sformatf("STATUS %h after an AXI reset %0s a line", status, inside_line ? "inside" : "between"));
  endtask

  // CORE RESET
  int refused_index = 0;

  // rst_n falls so that clk edge 1 and edge 3 are aclk edges, with a read of STATUS presented before edge 1.
  // The slave takes it at edge 3, the first aclk edge at which the core is in reset, and returns what
  // STATUS shows there.
  task automatic core_reset_assert();
    logic [31:0] status;
    logic [1:0] response;
    longint first_edge;
    longint taken_edge;
    axi_lock();
    axi_drive_point();
    axi_read_present(A_STATUS);
    @(negedge clk);
    rst_n = 1'b0;
    first_edge = cycle;
    $display("NOTE rst_n low at edge %0d, line %0d sent", cycle, current_sent);
    discard_armed = 1;
    axi_read_finish(A_STATUS, status, response, taken_edge);
    axi_unlock();
    if (taken_edge != first_edge + 2)
      fail($sformatf("STATUS read at rst_n's fall taken at edge %0d, expected edge 3 (%0d)", taken_edge,
                     first_edge + 2));
    if (response !== OKAY || status !== STATUS_IN_CORE_RESET)
      fail($sformatf("STATUS at the first aclk edge of a core reset: response %0d, %h, expected %h", response,
                     status, STATUS_IN_CORE_RESET));
    clocks(1);
  endtask

  // what the AXI side shows while the core is in reset
  task automatic check_in_core_reset();
    logic [31:0] status;
    int index;
    index = $urandom_range(0, WORDS - 1);
    refused_index = index;
    axi_read(A_STATUS, status);
    if (status !== STATUS_IN_CORE_RESET)
      fail($sformatf("STATUS %h later in core reset, expected %h", status, STATUS_IN_CORE_RESET));
    axi_check(A_DROP_COUNT, 0, "DROP_COUNT in core reset");
    axi_check(A_CENTRE, 0, "CENTRE in core reset");
    axi_check(A_LINE_COUNT, 0, "LINE_COUNT in core reset");
    axi_write(A_GAIN + 16'(4 * index), {16'd0, ~gain_mem[index][15:0]}, SLVERR);
    axi_write(A_REF + 16'(4 * index), {16'd0, ~ref_mem[index][15:0]}, SLVERR);
    axi_check_refused(A_REF + 16'(4 * index), SLVERR, "core in reset");
    axi_check_refused(A_COEF + 16'(4 * (index % 256)), SLVERR, "core in reset");
    axi_check(A_BAND, band_of(settings_line), "BAND in core reset");
    axi_check(A_CTRL, 32'h1, "CTRL in core reset");
  endtask

  // the words written while refused are unchanged, and the memories are kept
  task automatic check_after_core_reset();
    axi_check(A_GAIN + 16'(4 * refused_index), {16'd0, gain_mem[refused_index][15:0]},
              "gain word written in core reset");
    axi_check(A_REF + 16'(4 * refused_index), {16'd0, ref_mem[refused_index][15:0]},
              "ref word written in core reset");
    check_memories(0);
  endtask

  task automatic restart_counts();
    lines_taken = 0;
    drops_low = 0;
    drops_high = 0;
  endtask

  // Releases rst_n so that clk edge 1 and edge 3 are aclk edges. The memory write is presented
  // right after edge 1, so edge 3 is the first to sample it, and it must be served.
  task automatic core_reset_release_with_access(int index);
    do @(negedge clk); while (!cycle[0]);
    rst_n = 1'b1;
    axi_write(A_GAIN + 16'(4 * index), {16'd0, gain_mem[index][15:0]});
    restart_counts();
  endtask

  // MEMORY WRITES MET BY A CORE RESET
  // A write of a new value is taken at aclk edge H, and rst_n falls so that clk edge H + k is the first to sample
  // it low, for k of 1 to 8, which meets every step of the write from both aclk phases. The write must be refused
  // with the word kept, or answered OKAY with the word written.
  task automatic core_reset_from(longint first_low);
    while (cycle < first_low)
      @(negedge clk);
    rst_n = 1'b0;
    while (cycle < first_low + 4)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic write_under_core_reset(input string name, input logic [15:0] base, input int index,
                                        input logic [15:0] kept, input int k);
    logic [15:0] address;
    logic [15:0] written;
    logic [1:0] response;
    logic [31:0] data;
    bit taken;
    longint taken_edge;
    address = base + 16'(4 * index);
    written = ~kept;
    axi_lock();
    axi_write_take(address, {16'd0, written}, 4'hF, taken, taken_edge);
    if (!taken) begin
      axi_unlock();
      return;
    end
    fork
      core_reset_from(taken_edge + k);
      axi_write_response(address, response);
    join
    axi_unlock();

    // read back once memory accesses are served again
    clocks(4);
    restart_counts();
    axi_read(address, data);
    $display("NOTE %s[%0d] written at aclk edge %0d, rst_n first low at edge %0d: response %0d, word %h", name, index,
             taken_edge, taken_edge + k, response, data[15:0]);
    if (response === SLVERR) begin
      if (data !== {16'd0, kept})
        fail($sformatf("%s[%0d]: write of %h refused at rst_n from edge H + %0d, and the word reads %h, not %h", name,
                       index, written, k, data, kept));
    end else if (response === OKAY) begin
      if (data !== {16'd0, written})
        fail($sformatf("%s[%0d]: write of %h answered OKAY at rst_n from edge H + %0d, and the word reads %h", name,
                       index, written, k, data));
    end else begin
      fail($sformatf("%s[%0d]: write at rst_n from edge H + %0d answered %0d", name, index, k, response));
    end

    // the word that the scenario expects
    axi_write(address, {16'd0, kept});
    axi_check(address, {16'd0, kept}, $sformatf("%s[%0d] written back", name, index));
  endtask

  // The window coefficients are written while enable is 0 and the block is idle.
  task automatic memory_reset_sweep();
    int index;
    for (int k = 1; k <= 8; k++) begin
      index = $urandom_range(0, WORDS - 1);
      write_under_core_reset("ref", A_REF, index, ref_mem[index][15:0], k);
      index = $urandom_range(0, WORDS - 1);
      write_under_core_reset("gain", A_GAIN, index, gain_mem[index][15:0], k);
      index = $urandom_range(0, 255);
      write_under_core_reset("h", A_COEF, index, coef_mem[index][15:0], k);
    end
  endtask

  // rst_n at beat `at` of line n while its beats go on; the line is lost
  task automatic core_reset_inside_line(int n);
    @(negedge clk);
    core_reset_assert();
    check_in_core_reset();
    core_reset_release_with_access($urandom_range(0, WORDS - 1));
    check_after_core_reset();
    axi_check(A_CENTRE, {12'd0, centre_mem[n]}, $sformatf("CENTRE after line %0d lost to core reset", n));
    axi_check(A_STATUS, 32'h2, "STATUS after core reset", 32'h7);
  endtask

  // rst_n between lines: the results of the line before are complete first. At the release a
  // pix_sol beat sampled at edge 1 must be ignored and line n, starting at edge 3, taken. A
  // memory write sampled first at edge 3 must be served.
  task automatic core_reset_between(int n);
    int waited;
    int index;
    waited = 0;
    while (current_line < n && waited < 40000) begin
      clocks(1);
      waited++;
    end
    if (current_line < n)
      abort($sformatf("line %0d results not complete before the core reset", n - 1));
    wait_quiet();
    if (settings_line != n)
      write_settings(n);
    pixel_idle(1);
    core_reset_assert();
    check_in_core_reset();

    index = $urandom_range(0, WORDS - 1);
    do @(negedge clk); while (!cycle[0]);
    pixel_beat_now(1, 0, n, 0);
    rst_n = 1'b1;
    restart_counts();
    mid_line_work++;
    fork
      begin
        axi_write(A_GAIN + 16'(4 * index), {16'd0, gain_mem[index][15:0]});
        check_after_core_reset();
        mid_line_work--;
      end
    join_none
    pixel_idle(1);
  endtask

  // COLLISIONS ON THE AXI PORT
  // Runs while line n streams: memory traffic beside the back end, refused and unmapped
  // accesses, a write and a read in the same cycle, and the coefficient rule while busy.
  task automatic collide_work();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    logic [31:0] status;
    longint write_edge;
    longint read_edge;
    longint b_edge;
    longint r_edge;
    int index;

    // reference and gain beside the back end, rewritten with their own values
    for (int k = 0; k < 24; k++) begin
      index = $urandom_range(0, WORDS - 1);
      axi_check(A_GAIN + 16'(4 * index), {16'd0, gain_mem[index][15:0]}, $sformatf("gain[%0d] while streaming", index));
      axi_write(A_GAIN + 16'(4 * index), {16'd0, gain_mem[index][15:0]});
      axi_write(A_REF + 16'(4 * index), {16'd0, ref_mem[index][15:0]});
      axi_check(A_REF + 16'(4 * index), {16'd0, ref_mem[index][15:0]}, $sformatf("ref[%0d] while streaming", index));
    end

    // coefficients while enabled
    index = $urandom_range(0, 255);
    axi_write(A_COEF + 16'(4 * index), {16'd0, ~coef_mem[index][15:0]}, SLVERR);
    axi_check_refused(A_COEF + 16'(4 * index), SLVERR, "block enabled");

    // unmapped
    axi_check_refused(16'h002C, DECERR, "unmapped");
    axi_check_refused(16'h1400, DECERR, "unmapped");
    axi_check_refused(16'h8000, DECERR, "unmapped");
    axi_write(16'h3000, 32'h1234_5678, DECERR);
    axi_write(16'hFFFC, 32'h1, DECERR);

    // write and read of one register in the same cycle: the write is served first
    axi_lock();
    axi_drive_point();
    s_axi_awaddr = A_IRQ_ENABLE;
    s_axi_wdata = 32'h5;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = A_IRQ_ENABLE;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_edge = 0;
    read_edge = 0;
    b_edge = 0;
    r_edge = 0;
    for (int k = 0; k < axi_timeout && (b_edge == 0 || r_edge == 0); k++) begin
      axi_sample_point();
      if (s_axi_awvalid && s_axi_awready && s_axi_wready)
        write_edge = cycle;
      if (s_axi_arvalid && s_axi_arready)
        read_edge = cycle;
      if (s_axi_bvalid && b_edge == 0) begin
        b_edge = cycle;
        write_response = s_axi_bresp;
      end
      if (s_axi_rvalid && r_edge == 0) begin
        r_edge = cycle;
        read_response = s_axi_rresp;
        data = s_axi_rdata;
      end
      axi_drive_point();
      if (write_edge != 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_edge != 0)
        s_axi_arvalid = 1'b0;
      if (b_edge != 0)
        s_axi_bready = 1'b0;
      if (r_edge != 0)
        s_axi_rready = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    responses_ready();
    axi_unlock();
    if (b_edge == 0 || r_edge == 0)
      fail("write and read in the same cycle: a request was not answered");
    else begin
      if (read_edge < write_edge || r_edge < b_edge)
        fail($sformatf("write and read in the same cycle: read taken at %0d answered at %0d, write at %0d and %0d",
                       read_edge, r_edge, write_edge, b_edge));
      if (write_response !== OKAY || read_response !== OKAY || data !== 32'h5)
        fail($sformatf("write and read of IRQ_ENABLE in the same cycle: responses %0d %0d, read %h, expected 5",
                       write_response, read_response, data));
    end
    axi_write(A_IRQ_ENABLE, 32'h7);

    // disabled but busy: coefficients are still refused, and the line goes on
    axi_write(A_CTRL, 32'h0);
    axi_read(A_STATUS, status);
    if (status[S_IDLE] || !status[S_LINE_ACTIVE] || status[S_CORE_RESET])
      fail($sformatf("STATUS %h in mid-line, expected line_active and not idle", status));
    index = $urandom_range(0, 255);
    axi_write(A_COEF + 16'(4 * index), 32'h0, SLVERR);
    axi_write(A_CTRL, 32'h1);
    check_memories(0);
  endtask

  // SCENARIO SET-UP
  int words_expected;

  task automatic read_case();
    string path;
    for (int i = 0; i < MAX_LINES * PIXELS; i++)
      pix_mem[i] = 16'hF000;
    for (int i = 0; i < MAX_LINES * WORDS; i++)
      exp_mem[i] = 36'hF_0000_0000;
    for (int i = 0; i < 256; i++)
      coef_mem[i] = 20'hF0000;
    for (int i = 0; i < WORDS; i++) begin
      ref_mem[i] = 20'hF0000;
      gain_mem[i] = 20'hF0000;
    end
    expn_mem[0] = 0;
    path = {case_dir, "/", test_name, "/"};
    $readmemh({path, "expn.hex"}, expn_mem);
    lines = int'(expn_mem[0]);
    if (lines < 1 || lines > MAX_LINES)
      abort($sformatf("%sexpn.hex gives %0d lines, 1 to %0d supported", path, lines, MAX_LINES));
    $readmemh({path, "line.hex"}, line_mem, 0, lines - 1);
    $readmemh({path, "cfg.hex"}, cfg_mem, 0, lines - 1);
    $readmemh({path, "pix.hex"}, pix_mem, 0, lines * PIXELS - 1);
    $readmemh({path, "exp.hex"}, exp_mem);
    for (int n = 0; n < MAX_LINES; n++)
      centre_mem[n] = 20'hF0000;
    $readmemh({path, "centre.hex"}, centre_mem, 0, lines - 1);
    for (int n = 0; n < MAX_LINES; n++) begin
      no_peak_mem[n] = 68'hF_0000_0000_0000_0000;
      done_edge[n] = -1;
    end
    if (REVISION_C) begin
      $readmemh({path, "nopeak.hex"}, no_peak_mem, 0, lines - 1);
      for (int n = 0; n < lines; n++)
        if (no_peak_mem[n][67:WINDOWS] != 0)
          abort($sformatf("%snopeak.hex: entry %0d missing or wider than %0d bits", path, n, WINDOWS));
    end
    for (int i = 0; i < MAX_LINES * BEATS; i++)
      beat_edge[i] = 32'h7FFF_FFFF;
    $readmemh({path, "coef.hex"}, coef_mem);
    $readmemh({path, "ref.hex"}, ref_mem);
    $readmemh({path, "gain.hex"}, gain_mem);
    for (int i = 0; i < lines * PIXELS; i++)
      if (pix_mem[i][15:12] != 0)
        abort($sformatf("%spix.hex: entry %0d missing or wider than 12 bits", path, i));
    words_expected = 0;
    for (int n = 0; n < lines; n++) begin
      exp_base[n] = core_reset_inside(n) ? -1 : words_expected;
      if (!core_reset_inside(n))
        words_expected += WORDS;
      if (centre_mem[n][19:15] != 0)
        abort($sformatf("%scentre.hex: entry %0d missing or wider than 15 bits", path, n));
    end
    for (int i = 0; i < MAX_LINES * WORDS; i++)
      if ((exp_mem[i][35:32] != 0) != (i >= words_expected))
        abort($sformatf("%sexp.hex: %0d words, expected %0d", path, i, words_expected));
    for (int i = 0; i < WORDS; i++)
      if (ref_mem[i][19:16] != 0 || gain_mem[i][19:16] != 0 || (i < 256 && coef_mem[i][19:16] != 0))
        abort($sformatf("%s: coefficient, reference or gain entry %0d missing", path, i));
    for (int n = 0; n < lines; n++)
      if (kind_of(n) > K_PAUSE || line_mem[n][7:0] != 0 || line_mem[n][15:13] != 0)
        abort($sformatf("%sline.hex: descriptor %0d (%h) not understood", path, n, line_mem[n]));
  endtask

  task automatic choose_options();
    string mode;
    ready_mode = READY_MOSTLY;
    overflow_allowed = 0;
    measure = 0;
    inline_gaps = 0;
    collide = 0;
    no_peak_poll = 0;
    no_peak_resets = 0;
    judge_latency = 0;
    memory_reset = $test$plusargs("memory_reset");
    case (test_name)
      "workload": begin
        ready_mode = READY_HIGH;
        measure = 1;
      end
      "ready_random": ready_mode = READY_RANDOM;
      "stall_eol": begin
        ready_mode = READY_STALL;
        overflow_allowed = 1;
      end
      "overrate": no_peak_poll = 1;
      "carrier_sweep": begin
        inline_gaps = 1;
        no_peak_poll = 1;
      end
      "config_change": begin
        no_peak_poll = 1;
        no_peak_resets = 1;
      end
      "axi_collide": begin
        collide = 1;
        axi_slow_ready = 1;
      end
      "extremes": ready_mode = READY_BY_LINE;
      "one_lane_rate", "pause_latency": begin
        ready_mode = READY_HIGH;
        judge_latency = 1;
      end
      default: ;
    endcase
    if ($value$plusargs("ready=%s", mode))
      ready_mode = (mode == "high") ? READY_HIGH : (mode == "random") ? READY_RANDOM :
                   (mode == "stall") ? READY_STALL : READY_MOSTLY;
    if ($test$plusargs("gaps"))
      inline_gaps = 1;
    if ($test$plusargs("nogaps"))
      inline_gaps = 0;
    if (!$value$plusargs("gap_longest=%d", gap_longest))
      gap_longest = 80;
    if (!$value$plusargs("longest_stall=%d", longest_stall))
      longest_stall = LONGEST_STALL;

    // Extremes: one cycle more than the longest res_ready stall that loses no word, then that stall, both
    // from the first word of a line, where 48 words come one a cycle. Later a line under random res_ready
    // with gaps inside it, whose end before a pause loses words.
    for (int n = 0; n < MAX_LINES; n++) begin
      line_ready[n] = READY_HIGH;
      first_word_stall[n] = 0;
      loss_allowed[n] = 0;
      loss_expected[n] = 0;
      line_gaps[n] = 0;
      words_lost[n] = 0;
      rated_columns[n] = 0;
      late_columns[n] = 0;
      rated_worst[n] = 0;
    end
    if (ready_mode == READY_BY_LINE && lines >= 6) begin
      first_word_stall[0] = longest_stall + 1;
      loss_allowed[0] = 1;
      loss_expected[0] = 1;
      first_word_stall[1] = longest_stall;
      line_ready[5] = READY_RANDOM;
      line_gaps[5] = 1;
      loss_allowed[5] = 1;
    end

    // stalls: one over a line end, a long one over the next line's end, and short ones inside lines
    for (int n = 0; n < MAX_LINES; n++) begin
      stall_at[n] = 0;
      stall_length[n] = 0;
      stall_started[n] = 0;
    end
    if (lines >= 2) begin
      stall_at[lines - 2] = 1000;
      stall_length[lines - 2] = -1;
      stall_at[lines - 1] = WORDS;
      stall_length[lines - 1] = -1;
    end
    if (lines >= 3) begin
      stall_at[0] = 1960;
      stall_length[0] = 200;
    end
    for (int n = 1; n < lines - 2; n++) begin
      stall_at[n] = 500;
      stall_length[n] = 300;
    end

    clean_run = ready_mode != READY_STALL && ready_mode != READY_BY_LINE;
    for (int n = 0; n < lines; n++) begin
      // Over rate, the words of the windows that end before the fast beats are exact.
      compare_words[n] = WORDS;
      if (kind_of(n) == K_OVER_RATE)
        compare_words[n] = at_of(n) < 128 ? 0 : 32 * ((at_of(n) - 128) / 64) + 48;
      if (cut_line(n))
        clean_run = 0;
    end
  endtask

  // POWER-UP
  task automatic power_up();
    int index;
    clocks(10);
    settled = 1;

    // AXI out of reset with a request waiting, core still in reset
    axi_lock();
    axi_drive_point();
    axi_reset_release_check(A_BAND, 32'h0078_0008, "BAND");
    axi_unlock();
    check_register_defaults();
    axi_check(A_ID, 32'h4641_5000, "ID", 32'hFFFF_FF00);
    begin
      logic [31:0] id;
      axi_read(A_ID, id);
      if (id[7:0] < 1 || id[7:0] > 3)
        fail($sformatf("ID gives %0d lanes", id[7:0]));
      lanes_built = int'(id[7:0]);
    end

    // unlisted bits, ignored strobes
    axi_write(A_BAND, 32'hFFFF_FFFF);
    axi_check(A_BAND, 32'h007F_007F, "BAND written with ones");
    axi_write(A_TRACK, 32'hFFFF_FFFF);
    axi_check(A_TRACK, 32'h007F_7F07, "TRACK written with ones");
    axi_write(A_THRESHOLD, 32'hFFFF_FFFF);
    axi_check(A_THRESHOLD, 32'h0000_FFFF, "THRESHOLD written with ones");
    axi_write(A_IRQ_ENABLE, 32'hFFFF_FFF8);
`ifdef FAP_NO_PEAK_IRQ
    axi_check(A_IRQ_ENABLE, 32'h8, "IRQ_ENABLE written with unlisted ones");
`else
    axi_check(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written with unlisted ones");
`endif
    axi_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    axi_check(A_IRQ_ENABLE, 32'h7 | IRQ_NO_PEAK, "IRQ_ENABLE written with ones");
    axi_write(A_IRQ_STATUS, 32'hFFFF_FFFF);
    axi_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS written with ones");
    axi_write(A_IRQ_ENABLE, 32'h0);
    axi_check(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written with zeros");
    begin
      logic [1:0] response;
      axi_lock();
      axi_write_raw(A_THRESHOLD, 32'h0000_1357, 4'h0, response);
      axi_unlock();
      if (response !== OKAY)
        fail("write with no strobes not answered OKAY");
      axi_check(A_THRESHOLD, 32'h0000_1357, "THRESHOLD written with no strobes");
    end
    axi_check_refused(16'h0030, DECERR, "unmapped");
    axi_write(16'h0FFC, 32'hFFFF_FFFF, DECERR);

    // core still in reset
    check_in_core_reset_startup();
    write_settings(0);

    // core out of reset, with a memory access in its first aclk cycle
    index = $urandom_range(0, WORDS - 1);
    core_reset_release_with_access(index);
    load_memories();
    check_memories(1);
    if (memory_reset)
      memory_reset_sweep();
    axi_check(A_CENTRE, {17'd0, carrier_init_of(0)}, "CENTRE after core reset");
    axi_check(A_STATUS, 32'h2, "STATUS before the first line", 32'h7);
    axi_check(A_DROP_COUNT, 0, "DROP_COUNT before the first line");
    axi_check(A_LINE_COUNT, 0, "LINE_COUNT before the first line");
    enable_block();

    // coefficients while enabled
    index = $urandom_range(0, 255);
    axi_write(A_COEF + 16'(4 * index), 32'h0, SLVERR);
    axi_check_refused(A_COEF + 16'(4 * index), SLVERR, "block enabled");
  endtask

  task automatic check_in_core_reset_startup();
    logic [31:0] status;
    axi_read(A_STATUS, status);
    if (status !== STATUS_IN_CORE_RESET)
      fail($sformatf("STATUS %h during core reset at power-up, expected %h", status, STATUS_IN_CORE_RESET));
    axi_check(A_DROP_COUNT, 0, "DROP_COUNT in core reset");
    axi_check(A_CENTRE, 0, "CENTRE in core reset");
    axi_check(A_LINE_COUNT, 0, "LINE_COUNT in core reset");
    axi_write(A_GAIN, 32'h0000_BEEF, SLVERR);
    axi_check_refused(A_GAIN, SLVERR, "core in reset");
    axi_write(A_COEF, 32'h0000_BEEF, SLVERR);
  endtask

  // after an AXI reset: a pix_sol while disabled starts nothing, then the settings come back
  task automatic after_axi_reset(int n);
    logic [31:0] status;
    pixel_beat(1, 0, n, 0);
    for (int beat = 1; beat < 16; beat++) begin
      pixel_idle(1);
      pixel_beat(0, 0, n, beat);
    end
    pixel_idle(1);
    axi_read(A_STATUS, status);
    if (status[S_LINE_ACTIVE])
      fail($sformatf("STATUS %h: a line was taken while disabled after the AXI reset", status));
    write_settings(n);
    enable_block();
  endtask

  // END OF RUN
  task automatic final_checks();
    logic [31:0] status;
    logic [31:0] drops;
    logic [2:0] sticky;
    logic no_peak;

    axi_check(A_LINE_COUNT, lines_taken, "LINE_COUNT");
    axi_read(A_DROP_COUNT, drops);
    if (drops < 32'(drops_low) || drops > 32'(drops_high))
      fail($sformatf("DROP_COUNT %0d, words missing %0d to %0d", drops, drops_low, drops_high));
    if (ready_mode == READY_STALL && (drops_total == 0 || !pending_seen))
      fail($sformatf("the stalls gave %0d drops and %0s pending line end", drops_total,
                     pending_seen ? "a" : "no"));
    if (drops_total != 0)
      sticky_expected |= IRQ_OUT_OVERFLOW;
    for (int k = 0; k < 100; k++) begin
      axi_read(A_STATUS, status);
      if (status[S_IDLE])
        break;
      clocks(20);
    end
    if (!status[S_IDLE] || status[S_LINE_ACTIVE] || status[S_CORE_RESET])
      fail($sformatf("STATUS %h at the end, expected idle", status));

    // sticky bits and irq
    no_peak_read(status, "at the end");
    sticky = status[2:0];
    no_peak = status[3] & REVISION_C;
    if ((status & ~IRQ_NO_PEAK) !== {29'd0, sticky_expected})
      fail($sformatf("IRQ_STATUS %h, expected %h", status, sticky_expected));
    if (irq !== |(status[3:0] & irq_enable))
      fail($sformatf("irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status[3:0], irq_enable));
    axi_write(A_IRQ_ENABLE, 32'h0);
    check_irq_within(1'b0, "IRQ_ENABLE cleared");
    axi_write(A_IRQ_ENABLE, 32'h7);
    check_irq_within(|sticky, "IRQ_ENABLE set");
    axi_write(A_IRQ_STATUS, {29'd0, sticky});
    check_irq_within(1'b0, "IRQ_STATUS cleared");
    axi_check(A_IRQ_STATUS, {28'd0, no_peak, 3'd0}, "IRQ_STATUS after write 1 to clear");

    // no_peak into irq, which IRQ_ENABLE bit 3 alone enables
    irq_enable = 4'h8;
    axi_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    axi_check(A_IRQ_ENABLE, 32'h7 | IRQ_NO_PEAK, "IRQ_ENABLE written with ones at the end");
    check_irq_within(no_peak, "IRQ_ENABLE written with ones");
    axi_write(A_IRQ_ENABLE, 32'h7);
    check_irq_within(1'b0, "IRQ_ENABLE bit 3 cleared");
    axi_write(A_IRQ_ENABLE, 32'h8);
    axi_check(A_IRQ_ENABLE, IRQ_NO_PEAK, "IRQ_ENABLE written with bit 3 alone");
    check_irq_within(no_peak, "IRQ_ENABLE written with bit 3 alone");
    irq_status_write(32'h7);
    check_irq_within(no_peak, "a write of 0 to IRQ_STATUS bit 3");
    axi_check(A_IRQ_STATUS, {28'd0, no_peak, 3'd0}, "IRQ_STATUS after a write of 0 to bit 3");
    if (no_peak_resets) begin
      sticky_across_resets({28'd0, no_peak, 3'd0});
    end else begin
      irq_status_write(32'h8);
      check_irq_within(1'b0, "IRQ_STATUS.no_peak cleared");
      axi_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after write 1 to bit 3");
      axi_write(A_IRQ_ENABLE, 32'h0);
      irq_enable = '0;
    end
  endtask

  // rst_n alone keeps IRQ_STATUS and IRQ_ENABLE, and with them irq; aresetn clears them
  task automatic sticky_across_resets(input logic [31:0] kept);
    if (REVISION_C && kept == 0)
      fail("no invalid peak before the reset checks of no_peak");
    core_reset_assert();
    if (irq !== |kept)
      fail($sformatf("irq %b in core reset with IRQ_STATUS %h and IRQ_ENABLE bit 3", irq, kept));
    axi_check(A_IRQ_STATUS, kept, "IRQ_STATUS in core reset");
    axi_check(A_IRQ_ENABLE, IRQ_NO_PEAK, "IRQ_ENABLE in core reset");
    core_reset_release_with_access($urandom_range(0, WORDS - 1));
    axi_check(A_IRQ_STATUS, kept, "IRQ_STATUS after core reset");
    axi_check(A_IRQ_ENABLE, IRQ_NO_PEAK, "IRQ_ENABLE after core reset");
    if (irq !== |kept)
      fail($sformatf("irq %b after core reset with IRQ_STATUS %h and IRQ_ENABLE bit 3", irq, kept));
    axi_reset_pulse(0);
  endtask

  // Before a line with a pixel port error, the bits so far are checked and cleared. The clear is the
  // last access before the line, so the line's own event must set its bit again.
  task automatic sticky_check_and_clear(int n);
    logic [31:0] status;
    no_peak_read(status, $sformatf("before line %0d", n));
    if ((status & ~IRQ_NO_PEAK) !== {29'd0, sticky_expected})
      fail($sformatf("IRQ_STATUS %h before line %0d, expected %h", status, n, sticky_expected));
    if (irq !== |({status[3], sticky_expected} & irq_enable))
      fail($sformatf("irq %b before line %0d with IRQ_STATUS %h and IRQ_ENABLE %h", irq, n, status[3:0],
                     irq_enable));

    // no_peak alone cleared, the others kept by their writes of 0
    irq_status_write(32'h8);
    no_peak_read(status, $sformatf("before line %0d, after a write of 8", n));
    if ((status & ~IRQ_NO_PEAK) !== {29'd0, sticky_expected})
      fail($sformatf("IRQ_STATUS %h before line %0d after a write of 8, expected %h", status, n,
                     sticky_expected));
    axi_write(A_IRQ_STATUS, 32'h7);
    sticky_expected = '0;
  endtask

  // MAIN
  int watchdog_cycles = 0;

  task automatic wait_quiet();
    while (mid_line_work != 0)
      clocks(1);
  endtask

  // results of line n complete, then the centre it left
  task automatic await_line(int n);
    int waited;
    waited = 0;
    while (current_line <= n && waited < 40000) begin
      clocks(1);
      waited++;
    end
    if (current_line <= n) begin
      fail($sformatf("results stop in line %0d after %0d words", current_line, column));
      return;
    end
    wait_quiet();
    if (!core_reset_inside(n))
      axi_check(A_CENTRE, {12'd0, centre_mem[n]}, $sformatf("CENTRE after line %0d", n));
  endtask

  initial begin
    longint line_end;
    int wait_after;
    int kind;
    bit special;

    if (!$value$plusargs("test=%s", test_name))
      abort("no +test=NAME given");
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    read_case();
    choose_options();
    watchdog_cycles = 80000 + lines * 30000;
    for (int n = 0; n < lines; n++)
      if (kind_of(n) == K_SLOW_START)
        watchdog_cycles += at_of(n) * extra_of(n);
      else if (kind_of(n) == K_PAUSE)
        watchdog_cycles += extra_of(n);
    $display("NOTE test %s: %0d lines, seed %0d, clk %0.3f ns", test_name, lines, seed, period_ns);
    responses_ready();

    power_up();
    if (no_peak_poll)
      fork_no_peak_poll();
    line_end = cycle;
    wait_after = 0;
    for (int n = 0; n < lines; n++) begin
      kind = kind_of(n);
      current_sent = n;

      // between lines
      if (n > 0 && (axi_reset_before(n) || axi_reset_inside(n - 1))) begin
        wait_quiet();
        if (axi_reset_before(n))
          axi_reset_pulse(0);
        after_axi_reset(n);
      end
      wait_quiet();
      if (settings_line != n) begin
        if (wait_after == 0)
          abort($sformatf("bench: settings of line %0d not written before it", n));
        write_settings(n);
      end
      if (n > 0 && cut_line(n) && wait_after >= 400)
        sticky_check_and_clear(n);
      if (cycle - line_end < longint'(wait_after))
        clocks(int'(longint'(wait_after) - (cycle - line_end)));
      if (n > 0 && core_reset_before(n))
        core_reset_between(n);

      lines_taken++;
      send_line(n);
      line_end = cycle;
      if (n + 1 == lines)
        last_line_sent = cycle;
      case (kind)
        K_EARLY_EOL: sticky_expected |= IRQ_FRAMING;
        K_NO_EOL: sticky_expected |= IRQ_FRAMING;
        K_INNER_SOL: sticky_expected |= IRQ_FRAMING;
        K_OVER_RATE: sticky_expected |= IRQ_IN_OVERFLOW;
        default: ;
      endcase

      // Back-to-back lines keep their gap exactly. After a cut or lost line, before a reset and
      // in a long gap, the results are awaited and the tracker's centre compared.
      special = cut_line(n) || core_reset_inside(n) || axi_reset_inside(n) ||
                (n + 1 < lines && (core_reset_before(n + 1) || axi_reset_before(n + 1)));
      wait_after = gap_of(n) < 1 ? 1 : gap_of(n);
      if (special && wait_after < 400)
        wait_after = 400;
      if (special || wait_after >= 1000 || n + 1 == lines) begin
        pixel_idle(1);
        await_line(n);
      end else begin
        if (n + 1 < lines && wait_after > 31 && wait_after < 599)
          $display("NOTE line %0d: the next pix_sol comes %0d cycles after pix_eol", n, wait_after + 1);
        pixel_idle(wait_after);
        wait_after = 0;
      end
    end

    // results
    begin
      int waited;
      waited = 0;
      while (current_line < lines && waited < 40000) begin
        clocks(1);
        waited++;
      end
    end
    if (current_line < lines)
      fail($sformatf("results stop in line %0d after %0d words", current_line, column));
    wait_quiet();
    poll_stop = 1;
    while (polling)
      clocks(1);
    final_checks();

    if (measure && lines >= 2) begin
      // no line follows the last line end, so it is not part of the sustained rate
      if (lines >= 3)
        $display("FIGURE line_cycles %0d", (eol_edge[lines - 2] - eol_edge[0]) / 64'(lines - 2));
      else
        $display("FIGURE line_cycles %0d", eol_edge[1] - eol_edge[0]);
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("NOTE worst latency at line %0d column %0d", latency_line, latency_column);
      for (int n = 0; n < lines; n++)
        $display("NOTE line %0d: pix_sol at edge %0d, res_eol at edge %0d, worst latency %0d", n,
                 beat_edge[n * BEATS], eol_edge[n], line_latency_worst[n]);
    end

    // latency limit at the sustained rate, 900 cycles or 1,800 at one lane, from a pixel entering to its word shown
    if (measure && !inline_gaps && latency_worst > latency_limit())
      fail($sformatf("latency %0d cycles at line %0d column %0d, over the limit for %0d lanes", latency_worst,
                     latency_line, latency_column, lanes_built));
    if (judge_latency)
      for (int n = 0; n < lines; n++) begin
        $display("NOTE line %0d: %0d columns at the rated input, the worst latency %0d cycles at column %0d", n,
                 rated_columns[n], rated_worst[n], rated_worst_column[n]);
        if (late_columns[n] != 0)
          fail($sformatf("line %0d: %0d columns at the rated input over %0d cycles, from column %0d, worst %0d at %0d",
                         n, late_columns[n], latency_limit(), late_first[n], rated_worst[n], rated_worst_column[n]));
      end
    $display("NOTE no_peak: %0d reads, set in %0d, either value allowed in %0d, %0d writes of 1", no_peak_reads,
             no_peak_set_reads, no_peak_open_reads, no_peak_clears);
    $display("NOTE %0d words taken, %0d dropped, %0d errors", words_total, drops_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

  // WATCHDOG
  initial begin
    @(posedge clk);
    while (watchdog_cycles == 0)
      @(posedge clk);
    repeat (watchdog_cycles) @(posedge clk);
    abort($sformatf("watchdog: %0d cycles, results at line %0d word %0d", watchdog_cycles, current_line, column));
  end

endmodule
