// AXI4-Lite slave that serves one request at a time, a write ahead of a read presented with it.
module fap_axi_slave (
  input  logic        aclk,
  input  logic        arst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        reg_write,
  output logic [9:0]  reg_offset,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_hit,

  output logic        mem_start,
  output logic        mem_we,
  output logic [1:0]  mem_space,
  output logic [10:0] mem_index,
  output logic [15:0] mem_wdata,
  input  logic        mem_done,
  input  logic        mem_error,
  input  logic [15:0] mem_rdata
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    TAKE,
    MEMORY,
    RESPOND
  } slave_state_t;

  slave_state_t state;
  logic         writing;
  logic [15:2]  address;         // the two low bits are ignored
  logic [31:0]  data;

  // DECODE
  logic is_register;
  logic is_memory;

  assign is_register = address[15:12] == 4'h0 && reg_hit;
  assign is_memory = address[15:10] == 6'b000100 || address[15:14] == 2'b01;

  assign reg_offset = address[11:2];
  assign reg_wdata = data;
  assign reg_write = state == TAKE && writing && is_register;

  assign mem_we = writing;
  assign mem_space = address[14] ? {address[13], !address[13]} : 2'd0;
  assign mem_index = address[12:2];
  assign mem_wdata = data[15:0];
  assign mem_start = state == TAKE && is_memory;

  // HANDSHAKE
  // The ready signals are registers, so a request seen at one aclk edge is taken at the next.
  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      state <= IDLE;
      writing <= 1'b0;
      address <= '0;
      data <= '0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            writing <= 1'b1;
            address <= s_axi_awaddr[15:2];
            data <= s_axi_wdata;
            state <= TAKE;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            writing <= 1'b0;
            address <= s_axi_araddr[15:2];
            state <= TAKE;
          end
        end
        TAKE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          if (is_memory) begin
            state <= MEMORY;
          end else begin
            if (writing) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= is_register ? OKAY : DECERR;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= is_register ? OKAY : DECERR;
              s_axi_rdata <= is_register ? reg_rdata : 32'd0;
            end
            state <= RESPOND;
          end
        end
        MEMORY: begin
          if (mem_done) begin
            if (writing) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= mem_error ? SLVERR : OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= mem_error ? SLVERR : OKAY;
              s_axi_rdata <= mem_error ? 32'd0 : {16'd0, mem_rdata};
            end
            state <= RESPOND;
          end
        end
        default: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
