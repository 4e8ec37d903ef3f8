// Lane input FIFO that is written a pixel pair at a time and read a pixel at a time.
module fap_lane_fifo #(
  parameter int ADDR_WIDTH   = 3,   // 2**ADDR_WIDTH pair entries
  parameter int COMMON_WIDTH = 15,
  parameter int SAMPLE_WIDTH = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    wr_en,
  input  logic [COMMON_WIDTH-1:0] wr_common,
  input  logic [SAMPLE_WIDTH-1:0] wr_sample0,
  input  logic [SAMPLE_WIDTH-1:0] wr_sample1,
  output logic                    full,

  output logic                    rd_valid,
  input  logic                    rd_ready,
  output logic [COMMON_WIDTH-1:0] rd_common,
  output logic [SAMPLE_WIDTH-1:0] rd_sample,
  output logic                    rd_second,   // rd_sample is the later pixel of its pair
  output logic                    empty
);

  localparam int PAIRS = 1 << ADDR_WIDTH;

  // STORAGE
  logic [COMMON_WIDTH-1:0] common_store  [PAIRS];
  logic [SAMPLE_WIDTH-1:0] sample0_store [PAIRS];
  logic [SAMPLE_WIDTH-1:0] sample1_store [PAIRS];

  logic [ADDR_WIDTH-1:0]   wr_ptr;
  logic [ADDR_WIDTH-1:0]   rd_ptr;
  logic [ADDR_WIDTH:0]     count;        // pairs held, the head pair included
  logic                    head_second;  // the head pair's first pixel has left

  always_ff @(posedge clk) begin
    if (wr_en) begin
      common_store[wr_ptr]  <= wr_common;
      sample0_store[wr_ptr] <= wr_sample0;
      sample1_store[wr_ptr] <= wr_sample1;
    end
  end

  // POINTERS
  logic out_valid;
  logic head_load;
  logic head_pop;

  assign head_load = (count != '0) && (!out_valid || rd_ready);
  assign head_pop  = head_load && head_second;
  assign full      = count[ADDR_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr      <= '0;
      rd_ptr      <= '0;
      count       <= '0;
      head_second <= 1'b0;
    end else begin
      if (wr_en) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (head_pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      if (head_load) begin
        head_second <= !head_second;
      end
      if (wr_en && !head_pop) begin
        count <= count + 1'b1;
      end else if (head_pop && !wr_en) begin
        count <= count - 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  logic [COMMON_WIDTH-1:0] out_common;
  logic [SAMPLE_WIDTH-1:0] out_sample;
  logic                    out_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_common <= '0;
      out_sample <= '0;
      out_second <= 1'b0;
    end else if (head_load) begin
      out_valid  <= 1'b1;
      out_common <= common_store[rd_ptr];
      out_sample <= head_second ? sample1_store[rd_ptr] : sample0_store[rd_ptr];
      out_second <= head_second;
    end else if (rd_ready) begin
      out_valid  <= 1'b0;
    end
  end

  assign rd_valid  = out_valid;
  assign rd_common = out_common;
  assign rd_sample = out_sample;
  assign rd_second = out_second;
  assign empty     = (count == '0) && !out_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_en && full)) else $error("lane FIFO written while full");
    end
  end

endmodule
