// Unit testbench of the back end against the reference model's back-end function.
`timescale 1ns / 1ps

module fap_backend_tb;

  localparam int LANES = 2;
  localparam int LINES = 5;
  localparam int COLUMNS = 2048;
  localparam int TOTAL = LINES * COLUMNS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic arst_n = 1'b0;
  always #3.125 clk = !clk;

  logic [LANES-1:0]       col_valid = '0;
  logic [LANES-1:0]       col_ready;
  logic [LANES-1:0][15:0] col_phase = '0;
  logic [LANES-1:0]       col_first = '0;
  logic [LANES-1:0]       col_last = '0;
  logic [LANES-1:0]       col_par = '0;
  logic [LANES-1:0]       col_bad = '0;
  logic                   wd_valid;
  logic [31:0]            wd_data;
  logic                   wd_eol;
  logic                   col_mem_req = 1'b0;
  logic                   col_mem_we = 1'b0;
  logic                   col_mem_sel = 1'b0;
  logic [10:0]            col_mem_addr = '0;
  logic [15:0]            col_mem_wdata = '0;
  logic                   col_mem_ack;
  logic [15:0]            col_mem_rdata;
  logic                   idle;
  logic                   scan_en = 1'b0;

  fap_backend #(.LANES(LANES)) dut (.*);

  // VECTORS
  logic [15:0] theta [TOTAL];
  logic [3:0]  bad [LINES];
  logic [15:0] ref_values [COLUMNS];
  logic [15:0] gain_values [COLUMNS];
  logic [31:0] expected [TOTAL];
  string       dir;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "no +vectors= folder");
    end
    $readmemh({dir, "/theta.hex"}, theta);
    $readmemh({dir, "/bad.hex"}, bad);
    $readmemh({dir, "/ref.hex"}, ref_values);
    $readmemh({dir, "/gain.hex"}, gain_values);
    $readmemh({dir, "/exp.hex"}, expected);
  end

  // LANE SOURCES
  // Every lane holds the columns of its own windows in order, window g of all lines going to lane g mod LANES.
  int queue [LANES][$];
  int rate = 100;
  bit streaming = 1'b0;

  initial begin
    for (int line = 0; line < LINES; line++) begin
      for (int w = 0; w < 63; w++) begin
        int first_n;
        int last_n;
        first_n = (w == 0) ? 0 : 16;
        last_n = (w == 62) ? 63 : 47;
        for (int n = first_n; n <= last_n; n++) begin
          queue[(63 * line + w) % LANES].push_back(line * COLUMNS + 32 * w + n);
        end
      end
    end
  end

  always @(posedge clk) begin
    logic [LANES-1:0] hold;
    hold = col_valid & ~col_ready;
    for (int l = 0; l < LANES; l++) begin
      if (col_valid[l] && col_ready[l]) begin
        void'(queue[l].pop_front());
      end
    end
    #0.5;
    for (int l = 0; l < LANES; l++) begin
      // A lane keeps valid up until it is taken.
      if (!hold[l]) begin
        if (streaming && queue[l].size() != 0 && $urandom_range(99) < rate) begin
          int item;
          int c;
          item = queue[l][0];
          c = item % COLUMNS;
          col_valid[l] <= 1'b1;
          col_phase[l] <= theta[item];
          col_first[l] <= c == 0;
          col_last[l] <= c == COLUMNS - 1;
          col_par[l] <= (item / COLUMNS) % 2;
          col_bad[l] <= c == COLUMNS - 1 && bad[item / COLUMNS] != 0;
        end else begin
          col_valid[l] <= 1'b0;
        end
      end
    end
  end

  // Lines alternate between full rate and random gaps.
  int taken = 0;
  always @(posedge clk) begin
    if (|(col_valid & col_ready)) begin
      taken++;
      rate = ((taken / COLUMNS) % 2 == 0) ? 100 : 40;
    end
  end

  // RESULT CHECK
  int received = 0;
  always @(posedge clk) begin
    if (rst_n && wd_valid) begin
      if (received >= TOTAL) begin
        $error("extra word %08x", wd_data);
        errors++;
      end else begin
        if (wd_data !== expected[received] || wd_eol !== (received % COLUMNS == COLUMNS - 1)) begin
          if (errors < 20) begin
            $error("line %0d column %0d: got %08x eol %0d, expected %08x", received / COLUMNS, received % COLUMNS,
                   wd_data, wd_eol, expected[received]);
          end
          errors++;
        end
      end
      received++;
    end
  end

  // MEMORY WINDOW
  int longest_wait = 0;

  task automatic memory_access(input bit write, input bit gain, input int column, input logic [15:0] value,
                               output logic [15:0] data);
    int waited;
    waited = 0;
    @(posedge clk);
    col_mem_we <= write;
    col_mem_sel <= gain;
    col_mem_addr <= 11'(column);
    col_mem_wdata <= value;
    col_mem_req <= 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (!col_mem_ack);
    data = col_mem_rdata;
    if (waited > longest_wait) begin
      longest_wait = waited;
    end
    col_mem_req <= 1'b0;
    do begin
      @(posedge clk);
    end while (col_mem_ack);
  endtask

  task automatic check_read(input bit gain, input int column);
    logic [15:0] data;
    logic [15:0] want;
    want = gain ? gain_values[column] : ref_values[column];
    memory_access(1'b0, gain, column, 16'd0, data);
    if (data !== want) begin
      $error("%s[%0d] read %04x, expected %04x", gain ? "gain" : "ref", column, data, want);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [15:0] unused;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    arst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int c = 0; c < COLUMNS; c++) begin
      memory_access(1'b1, 1'b0, c, ref_values[c], unused);
      memory_access(1'b1, 1'b1, c, gain_values[c], unused);
    end
    for (int k = 0; k < 64; k++) begin
      check_read($urandom_range(1), $urandom_range(COLUMNS - 1));
    end

    // Reads, and writes of the value already held, while the columns stream.
    streaming = 1'b1;
    while (received < TOTAL) begin
      int column;
      bit gain;
      column = $urandom_range(COLUMNS - 1);
      gain = 1'($urandom_range(1));
      if ($urandom_range(3) == 0) begin
        memory_access(1'b1, gain, column, gain ? gain_values[column] : ref_values[column], unused);
      end else begin
        check_read(gain, column);
      end
      repeat ($urandom_range(20)) @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (!idle) begin
      $error("back end not idle at the end");
      errors++;
    end
    $display("back end: %0d words, longest memory access %0d cycles", received, longest_wait);
    if (errors == 0 && received == TOTAL) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
