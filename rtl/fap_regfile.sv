// Register file on aclk, with the core's event pulses held in clk until an aclk edge has taken them.
module fap_regfile #(
  parameter int LANES = 2
) (
  input  logic        aclk,
  input  logic        arst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclken,

  input  logic        write,
  input  logic [9:0]  offset,          // word offset of the access
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wdata,           // no register uses bits 31:23
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rdata,
  output logic        hit,

  input  logic        core_in_reset,
  input  logic        idle,
  input  logic        line_active,
  input  logic [31:0] drop_count,
  input  logic [14:0] centre,
  input  logic [31:0] line_count,
  input  logic        in_overflow,
  input  logic        framing,
  input  logic        out_overflow,
`ifdef FAP_NO_PEAK_IRQ
  input  logic        no_peak,
`endif

  output logic        enable,
  output logic [6:0]  band_lo,
  output logic [6:0]  band_hi,
  output logic [15:0] threshold,
  output logic [2:0]  track_shift,
  output logic [6:0]  carrier_init,
  output logic [6:0]  ref_bin,
  output logic        irq
);

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CTRL = 4'd1;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] IRQ_STATUS = 4'd3;
  localparam logic [3:0] IRQ_ENABLE = 4'd4;
  localparam logic [3:0] BAND = 4'd5;
  localparam logic [3:0] TRACK = 4'd6;
  localparam logic [3:0] THRESHOLD = 4'd7;
  localparam logic [3:0] DROP_COUNT = 4'd8;
  localparam logic [3:0] CENTRE = 4'd9;
  localparam logic [3:0] LINE_COUNT = 4'd10;

  logic [3:0] index;

  assign index = offset[3:0];
  assign hit = offset[9:4] == 6'd0 && index <= LINE_COUNT;

  // EVENT CATCH
  // An event pulse is held in clk until the next aclk edge, which ends the clk cycle in which aclken is high.
  // Revision C adds the invalid-peak event as bit 3.
`ifdef FAP_NO_PEAK_IRQ
  localparam int EVENTS = 4;
`else
  localparam int EVENTS = 3;
`endif

  logic [EVENTS-1:0] events;
  logic [EVENTS-1:0] caught;

`ifdef FAP_NO_PEAK_IRQ
  assign events = {no_peak, out_overflow, framing, in_overflow};
`else
  assign events = {out_overflow, framing, in_overflow};
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      caught <= '0;
    end else begin
      caught <= events | (caught & {EVENTS{!aclken}});
    end
  end

  // REGISTERS
  logic [EVENTS-1:0] irq_status;
  logic [EVENTS-1:0] irq_enable;
  logic [EVENTS-1:0] clear;

  assign clear = (write && hit && index == IRQ_STATUS) ? wdata[EVENTS-1:0] : '0;

  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      enable <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      band_lo <= 7'd8;
      band_hi <= 7'd120;
      track_shift <= 3'd2;
      carrier_init <= 7'd64;
      ref_bin <= 7'd64;
      threshold <= '0;
      irq <= 1'b0;
    end else begin
      // A bit that is set and cleared in the same cycle stays set.
      irq_status <= (irq_status & ~clear) | caught;
      irq <= |(irq_status & irq_enable);
      if (write && hit) begin
        case (index)
          CTRL: begin
            enable <= wdata[0];
          end
          IRQ_ENABLE: begin
            irq_enable <= wdata[EVENTS-1:0];
          end
          BAND: begin
            band_lo <= wdata[6:0];
            band_hi <= wdata[22:16];
          end
          TRACK: begin
            track_shift <= wdata[2:0];
            carrier_init <= wdata[14:8];
            ref_bin <= wdata[22:16];
          end
          THRESHOLD: begin
            threshold <= wdata[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // READ
  always_comb begin
    rdata = '0;
    case (index)
      ID: rdata = {24'h464150, 8'(LANES)};
      CTRL: rdata = {31'd0, enable};
      STATUS: rdata = {29'd0, line_active, idle, core_in_reset};
      IRQ_STATUS: rdata = 32'(irq_status);
      IRQ_ENABLE: rdata = 32'(irq_enable);
      BAND: rdata = {9'd0, band_hi, 9'd0, band_lo};
      TRACK: rdata = {9'd0, ref_bin, 1'b0, carrier_init, 5'd0, track_shift};
      THRESHOLD: rdata = {16'd0, threshold};
      DROP_COUNT: rdata = core_in_reset ? 32'd0 : drop_count;
      CENTRE: rdata = core_in_reset ? 32'd0 : {17'd0, centre};
      LINE_COUNT: rdata = core_in_reset ? 32'd0 : line_count;
      default: rdata = '0;
    endcase
    if (!hit) begin
      rdata = '0;
    end
  end

endmodule
