// Memory-window accesses from aclk to the core through a four-phase request and acknowledge.
module fap_mem_access #(
  parameter int LANES = 2
) (
  input  logic             aclk,
  input  logic             arst_n,

  input  logic             start,
  input  logic             we,
  input  logic [1:0]       space,            // 0 window coefficients, 1 reference, 2 gain
  input  logic [10:0]      index,
  input  logic [15:0]      wdata,
  output logic             done,
  output logic             error,
  output logic [15:0]      rdata,

  input  logic             core_in_reset,
  input  logic             enable,
  input  logic             idle,

  output logic             coef_req,
  output logic             coef_we,
  output logic [7:0]       coef_addr,
  output logic [15:0]      coef_wdata,
  input  logic [LANES-1:0] coef_ack,
  input  logic [15:0]      coef_rdata,

  output logic             col_mem_req,
  output logic             col_mem_we,
  output logic             col_mem_sel,
  output logic [10:0]      col_mem_addr,
  output logic [15:0]      col_mem_wdata,
  input  logic             col_mem_ack,
  input  logic [15:0]      col_mem_rdata
);

  localparam logic [1:0] COEF = 2'd0;

  typedef enum logic [1:0] {
    IDLE,
    RELEASE,
    REQUEST
  } access_state_t;

  access_state_t state;
  logic          coef;
  logic          refused;
  logic          released;
  logic          acknowledged;

  // The window coefficients are read by the lanes on every sample, so they are only served while the block is
  // disabled and idle.
  assign refused = core_in_reset || (space == COEF && (enable || !idle));
  assign released = !(|coef_ack) && !col_mem_ack;
  assign acknowledged = coef ? &coef_ack : col_mem_ack;

  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      state <= IDLE;
      coef <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
      coef_req <= 1'b0;
      coef_we <= 1'b0;
      coef_addr <= '0;
      coef_wdata <= '0;
      col_mem_req <= 1'b0;
      col_mem_we <= 1'b0;
      col_mem_sel <= 1'b0;
      col_mem_addr <= '0;
      col_mem_wdata <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (refused) begin
              done <= 1'b1;
              error <= 1'b1;
              rdata <= '0;
            end else begin
              coef <= space == COEF;
              coef_we <= we;
              coef_addr <= index[7:0];
              coef_wdata <= wdata;
              col_mem_we <= we;
              col_mem_sel <= space[1];
              col_mem_addr <= index;
              col_mem_wdata <= wdata;
              state <= RELEASE;
            end
          end
        end
        RELEASE: begin
          if (core_in_reset) begin
            done <= 1'b1;
            error <= 1'b1;
            rdata <= '0;
            state <= IDLE;
          end else if (released) begin
            coef_req <= coef;
            col_mem_req <= !coef;
            state <= REQUEST;
          end
        end
        default: begin
          // A core reset drops the acknowledge, so the request is withdrawn and refused.
          if (acknowledged) begin
            coef_req <= 1'b0;
            col_mem_req <= 1'b0;
            done <= 1'b1;
            error <= 1'b0;
            rdata <= coef ? coef_rdata : col_mem_rdata;
            state <= IDLE;
          end else if (core_in_reset) begin
            coef_req <= 1'b0;
            col_mem_req <= 1'b0;
            done <= 1'b1;
            error <= 1'b1;
            rdata <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
