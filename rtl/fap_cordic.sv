// Vectoring CORDIC giving the wrapped phase of a complex sample, one iteration a stage.
module fap_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_phase
);
  localparam int STAGES = 16;

  // ARC TANGENTS OF 2^-i IN UNITS OF 2*PI/65536
  localparam logic [15:0] ANGLE [STAGES] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  logic signed [19:0] x [STAGES+1];
  logic signed [19:0] y [STAGES+1];
  logic        [15:0] z [STAGES+1];
  logic [STAGES:0]    valid;
  logic [STAGES:0]    first;
  logic [STAGES:0]    zero;           // (0, 0) has phase 0, which the iterations would not give

  logic signed [19:0] re_wide;
  logic signed [19:0] im_wide;

  assign re_wide = 20'(signed'(in_re));
  assign im_wide = 20'(signed'(in_im));

  // FOLD INTO THE RIGHT HALF PLANE
  always_ff @(posedge clk) begin
    if (in_re[15]) begin
      x[0] <= -re_wide;
      y[0] <= -im_wide;
      z[0] <= 16'd32768;
    end else begin
      x[0] <= re_wide;
      y[0] <= im_wide;
      z[0] <= 16'd0;
    end
  end

  // ITERATIONS
  for (genvar i = 0; i < STAGES; i++) begin : g_iteration
    always_ff @(posedge clk) begin
      if (!y[i][19]) begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        z[i+1] <= z[i] + ANGLE[i];
      end else begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        z[i+1] <= z[i] - ANGLE[i];
      end
    end
  end

  // VALID AND FRAME MARKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      zero  <= '0;
    end else begin
      valid <= {valid[STAGES-1:0], in_valid};
      first <= {first[STAGES-1:0], in_valid & in_first};
      zero  <= {zero[STAGES-1:0], in_re == 16'd0 && in_im == 16'd0};
    end
  end

  assign out_valid = valid[STAGES];
  assign out_first = first[STAGES];
  assign out_phase = zero[STAGES] ? 16'd0 : z[STAGES];
endmodule
