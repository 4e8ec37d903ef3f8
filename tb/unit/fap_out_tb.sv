// Unit testbench of the output FIFO and the results port: line-end rule, drop count and valid/ready.
`timescale 1ns / 1ps

module fap_out_tb;

  localparam int MAX_LINES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.125 clk = !clk;

  logic        wd_valid = 1'b0;
  logic [31:0] wd_data = '0;
  logic        wd_eol = 1'b0;
  logic        pop_ok;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_eol;
  logic [31:0] drop_count;
  logic        out_overflow;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_eol;
  logic        res_ready = 1'b0;

  fap_out_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .wd_valid     (wd_valid),
    .wd_data      (wd_data),
    .wd_eol       (wd_eol),
    .pop_ok       (pop_ok),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_eol      (out_eol),
    .drop_count   (drop_count),
    .out_overflow (out_overflow)
  );

  fap_res_port u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (out_valid),
    .in_data   (out_data),
    .in_eol    (out_eol),
    .pop_ok    (pop_ok),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_eol   (res_eol),
    .res_ready (res_ready)
  );

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
    errors++;
  endtask

  // SENT LINES
  // Every word is non-zero, so that a zero word with res_eol can only be a pending line end.
  int          sent_lines = 0;
  int          line_length [MAX_LINES];
  logic [31:0] line_words [MAX_LINES][$];

  task automatic send_line(input int length, input int percent);
    int line;
    line = sent_lines;
    sent_lines++;
    line_length[line] = length;
    for (int k = 0; k < length; k++) begin
      logic [31:0] word;
      word = {$urandom} | 32'h0000_0100;
      line_words[line].push_back(word);
      while ($urandom_range(99) >= percent) begin
        @(posedge clk);
        wd_valid <= 1'b0;
      end
      @(posedge clk);
      wd_valid <= 1'b1;
      wd_data <= word;
      wd_eol <= k == length - 1;
    end
    @(posedge clk);
    wd_valid <= 1'b0;
  endtask

  // RECEIVED LINES
  // The words kept of a line are a prefix of it, and the line ends with its own last word or a zero word.
  int received_lines = 0;
  int position = 0;
  int kept [MAX_LINES];
  bit last_kept [MAX_LINES];
  int missing = 0;

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      int line;
      line = received_lines;
      if (line >= sent_lines) begin
        fail($sformatf("word %08x beyond the lines sent", res_data));
      end else if (res_eol) begin
        if (res_data == 32'd0) begin
          last_kept[line] = 1'b0;
        end else if (res_data == line_words[line][line_length[line] - 1]) begin
          last_kept[line] = 1'b1;
        end else begin
          fail($sformatf("line %0d ends with %08x", line, res_data));
        end
        kept[line] = position;
        missing += line_length[line] - 1 - position + (last_kept[line] ? 0 : 1);
        received_lines++;
        position = 0;
      end else begin
        if (position >= line_length[line] - 1 || res_data !== line_words[line][position]) begin
          fail($sformatf("line %0d word %0d is %08x, not the next word of the line", line, position, res_data));
        end
        position++;
      end
    end
  end

  // PORT PROTOCOL
  // A word shown without ready stays, and while ready is high a word in the FIFO or skid leaves in the next cycle.
  logic        held_valid = 1'b0;
  logic [32:0] held_word;
  logic        drain_due = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!res_valid || {res_eol, res_data} !== held_word)) begin
        fail("res_valid or res_data changed drops_before the transfer");
      end
      if (drain_due && !res_valid) begin
        fail("no word in a cycle after ready with words waiting");
      end
      held_valid <= res_valid && !res_ready;
      held_word <= {res_eol, res_data};
      drain_due <= res_ready && (u_fifo.count != 0 || u_port.skid_full);
    end else begin
      held_valid <= 1'b0;
      drain_due <= 1'b0;
    end
  end

  // READY PATTERNS
  int ready_mode = 0;       // 0 high, 1 random every cycle, 2 low
  always @(posedge clk) begin
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= 1'($urandom_range(1));
      default: res_ready <= 1'b0;
    endcase
  end

  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while ((u_fifo.count != 0 || u_fifo.pending != 0 || res_valid || u_port.skid_full || received_lines < sent_lines) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 20000) begin
      fail("output did not drain");
    end
  endtask

  // SEQUENCE
  initial begin
    int first_stall;
    int drops_before;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Full rate with ready high: nothing is dropped.
    ready_mode = 0;
    for (int k = 0; k < 4; k++) begin
      send_line(100, 100);
    end
    wait_drained();
    if (drop_count != 0) begin
      fail($sformatf("%0d words dropped with ready high", drop_count));
    end

    // Ready toggling every cycle.
    ready_mode = 1;
    for (int k = 0; k < 16; k++) begin
      send_line(60 + k, 30 + 4 * k);
    end
    wait_drained();

    // A stall across two line ends: the first line keeps what fits, the next two owe their ends.
    ready_mode = 2;
    first_stall = sent_lines;
    drops_before = drop_count;
    send_line(2048, 100);
    send_line(2048, 100);
    send_line(2048, 70);
    repeat (50) @(posedge clk);
    ready_mode = 0;
    // A new line arrives while the owed ends leave, and its first words are dropped behind them.
    send_line(40, 100);
    wait_drained();
    if (kept[first_stall] < 31 || !last_kept[first_stall]) begin
      fail($sformatf("stalled line kept %0d words, last word %0d", kept[first_stall], last_kept[first_stall]));
    end
    if (kept[first_stall + 1] != 0 || last_kept[first_stall + 1] || kept[first_stall + 2] != 0 || last_kept[first_stall + 2]) begin
      fail("lines behind the stall were not reduced to their line ends");
    end
    $display("stall: first line kept %0d words, %0d dropped in the stall, next line kept %0d of 40",
             kept[first_stall], drop_count - drops_before, kept[first_stall + 3]);

    // Random ready again, then high to the end.
    ready_mode = 1;
    for (int k = 0; k < 6; k++) begin
      send_line(300, 100);
    end
    ready_mode = 0;
    wait_drained();

    if (received_lines != sent_lines) begin
      fail($sformatf("%0d lines sent, %0d line ends received", sent_lines, received_lines));
    end
    if (drop_count != missing) begin
      fail($sformatf("DROP_COUNT %0d, words missing %0d", drop_count, missing));
    end

    // Core reset: res_valid falls with rst_n.
    ready_mode = 2;
    send_line(20, 100);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b0;
    #0.1;
    if (res_valid !== 1'b0 || drop_count !== 32'd0) begin
      fail("res_valid or DROP_COUNT not cleared by reset");
    end

    $display("out: %0d lines, %0d words dropped", received_lines, missing);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
