// Reference and gain memories, read by the back end and shared with the AXI memory windows.
module fap_column_memories (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arst_n,         // AXI reset, which alone clears the acknowledge
  input  logic        scan_en,

  input  logic        read,           // back-end read request, loaded at this edge
  input  logic        read_next,      // back-end read request at the next edge
  input  logic [8:0]  read_word,
  output logic [63:0] ref_data,
  output logic [63:0] gain_data,

  input  logic        mem_req,
  input  logic        mem_we,
  input  logic        mem_sel,        // 0 reference, 1 gain
  input  logic [10:0] mem_addr,
  input  logic [15:0] mem_wdata,
  output logic        mem_ack,
  output logic [15:0] mem_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_SLOT,
    WAIT_DATA,
    ACK
  } access_state_t;

  // Macro index is {gain, column[10]}, four columns a word.
  logic [3:0]    men;
  logic [3:0]    wen;
  logic [3:0]    ren;
  logic [3:0][7:0]  addr;
  logic [15:0]   din;
  logic [1:0]    write_lane;
  logic [63:0]   bm;
  logic          read_half;
  logic [3:0][63:0] dout;

  logic          req_q;
  access_state_t state;
  logic [1:0]    wait_count;
  logic [1:0]    axi_macro;
  logic [1:0]    axi_lane;
  logic          slot;
  logic          issue;
  logic [3:0]    read_hit;
  logic [3:0]    axi_hit;

  // AXI ARBITRATION
  // The back end never waits, so an AXI access only takes a cycle in which no read is issued, none was issued
  // in the cycle before and the back end issues none in the cycle after, which keeps every read two cycles apart.
  assign slot = !read && !read_next && !(|ren);
  assign issue = state == WAIT_SLOT && req_q && slot;
  assign read_hit = read ? (read_word[8] ? 4'b1010 : 4'b0101) : 4'b0000;
  assign axi_hit = issue ? 4'b0001 << {mem_sel, mem_addr[10]} : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      state <= IDLE;
      wait_count <= '0;
      axi_macro <= '0;
      axi_lane <= '0;
    end else begin
      req_q <= mem_req;
      case (state)
        IDLE: begin
          if (req_q) begin
            state <= WAIT_SLOT;
          end
        end
        WAIT_SLOT: begin
          if (!req_q) begin
            state <= IDLE;
          end else if (slot) begin
            axi_macro <= {mem_sel, mem_addr[10]};
            axi_lane <= mem_addr[1:0];
            wait_count <= mem_we ? 2'd0 : 2'd3;
            state <= WAIT_DATA;
          end
        end
        WAIT_DATA: begin
          if (wait_count == 2'd0) begin
            state <= ACK;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        default: begin
          if (!req_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ACKNOWLEDGE
  // A write is acknowledged at the edge at which the macro takes it, and a read when its data is taken. A core
  // reset can follow that edge before the AXI side has seen the acknowledge, so the acknowledge is cleared only by
  // the withdrawn request or the AXI reset: an access that a macro took is always answered OKAY.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      mem_ack <= 1'b0;
    end else if (state == WAIT_DATA && wait_count == 2'd0) begin
      mem_ack <= 1'b1;
    end else if (!mem_req) begin
      mem_ack <= 1'b0;
    end
  end

  // The read data is in dout_q two edges after the macro samples the read, and is taken one edge later.
  logic [63:0] axi_word;
  logic [15:0] axi_column;

  assign axi_word = dout[axi_macro];

  always_comb begin
    case (axi_lane)
      2'd0:    axi_column = axi_word[15:0];
      2'd1:    axi_column = axi_word[31:16];
      2'd2:    axi_column = axi_word[47:32];
      default: axi_column = axi_word[63:48];
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_DATA && wait_count == 2'd0) begin
      mem_rdata <= axi_column;
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= '0;
      wen <= '0;
      ren <= '0;
      read_half <= 1'b0;
    end else begin
      men <= read_hit | axi_hit;
      wen <= mem_we ? axi_hit : 4'b0000;
      ren <= mem_we ? read_hit : read_hit | axi_hit;
      if (read) begin
        read_half <= read_word[8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (read) begin
        addr[m] <= read_word[7:0];
      end else if (issue) begin
        addr[m] <= mem_addr[9:2];
      end
    end
    if (issue) begin
      din <= mem_wdata;
      write_lane <= mem_addr[1:0];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      bm[16*lane +: 16] = (write_lane == 2'(lane)) ? 16'hffff : 16'h0000;
    end
  end

  // MACROS
  for (genvar m = 0; m < 4; m++) begin : g_column
    fap_sram_1p256x64 #(
      .TWO_CYCLE (1'b1)
    ) u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .men     (men[m]),
      .wen     (wen[m]),
      .ren     (ren[m]),
      .addr    (addr[m]),
      .din     ({4{din}}),
      .bm      (bm),
      .dout_q  (dout[m])
    );
  end

  assign ref_data = dout[{1'b0, read_half}];
  assign gain_data = dout[{1'b1, read_half}];

  assert property (@(posedge clk) disable iff (!rst_n) !(read && |ren))
    else $error("fap_column_memories: reads in consecutive cycles");

endmodule
