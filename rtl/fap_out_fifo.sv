// Output FIFO of 32 words that keeps one entry for the end of a line and counts the words it drops.
module fap_out_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wd_valid,
  input  logic [31:0] wd_data,
  input  logic        wd_eol,

  input  logic        pop_ok,          // the results port can take a word in this cycle
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_eol,

  output logic [31:0] drop_count,
  output logic        out_overflow
);

  localparam int DEPTH = 32;

  logic [32:0]  store [DEPTH];         // {eol, word}
  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer;
  logic [5:0]   count;
  logic [15:0]  pending;               // line ends owed after a dropped last word
  logic         dropping;              // a word of this line was dropped

  logic         has_pending;
  logic         insert;
  logic         keep_word;
  logic         drop;
  logic         push;
  logic [32:0]  push_entry;
  logic         pop;

  // LINE-END RULE
  // Free entries are counted before this cycle's pop, and one of them is held back for the last word of a line.
  assign has_pending = pending != 16'd0;
  assign insert = has_pending && count != 6'(DEPTH);

  always_comb begin
    keep_word = 1'b0;
    if (wd_valid && !has_pending) begin
      if (wd_eol) begin
        keep_word = count <= 6'(DEPTH - 1);
      end else begin
        keep_word = !dropping && count <= 6'(DEPTH - 2);
      end
    end
  end

  assign drop = wd_valid && !keep_word;
  assign push = insert || keep_word;
  assign push_entry = insert ? {1'b1, 32'd0} : {wd_eol, wd_data};
  assign pop = pop_ok && count != 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pending <= '0;
      dropping <= 1'b0;
      drop_count <= '0;
      out_overflow <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= count + 6'(push) - 6'(pop);
      pending <= pending + 16'(drop && wd_eol) - 16'(insert);
      if (wd_valid) begin
        dropping <= !wd_eol && (dropping || drop);
      end
      if (drop && drop_count != 32'hffff_ffff) begin
        drop_count <= drop_count + 32'd1;
      end
      out_overflow <= drop;
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= push_entry;
    end
  end

  assign out_valid = pop;
  assign {out_eol, out_data} = store[read_pointer];

  assert property (@(posedge clk) disable iff (!rst_n) !(drop && wd_eol && pending == 16'hffff))
    else $error("fap_out_fifo: pending line ends overflow");

endmodule
