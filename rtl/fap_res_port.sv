// Results port register with a one-word skid, so that only the port register sees res_ready directly.
module fap_res_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,        // word popped from the FIFO in this cycle
  input  logic [31:0] in_data,
  input  logic        in_eol,
  output logic        pop_ok,

  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_eol,
  input  logic        res_ready
);

  logic        ready_q;
  logic        skid_keep;              // skid loaded or still owed at the last edge
  logic        skid_full;
  logic [32:0] skid;

  // SKID
  // A popped word always lands in the skid as well. It is owed to the port register only when res_ready was low
  // in the cycle that it arrived, and no word is popped while one is owed.
  assign skid_full = skid_keep && !ready_q;
  assign pop_ok = !skid_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      skid_keep <= 1'b0;
    end else begin
      ready_q <= res_ready;
      skid_keep <= in_valid || skid_full;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      skid <= {in_eol, in_data};
    end
  end

  // PORT REGISTER
  // res_ready is the load enable, and skid_full selects the word, so the port takes one word a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_eol <= 1'b0;
      res_data <= '0;
    end else if (res_ready) begin
      res_valid <= skid_full || in_valid;
      // The FIFO's word is unknown while it is empty, so its line-end mark counts only with a word.
      {res_eol, res_data} <= skid_full ? skid : {in_eol && in_valid, in_data};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(skid_full && in_valid))
    else $error("fap_res_port: word popped while the skid is owed");

endmodule
