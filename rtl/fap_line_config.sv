// Two-entry store of the processing settings, one entry per line parity.
module fap_line_config (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            capture,
  input  logic            par_new,
  input  logic [6:0]      band_lo,
  input  logic [6:0]      band_hi,
  input  logic [15:0]     threshold,
  input  logic [2:0]      track_shift,
  input  logic [6:0]      ref_bin,

  output logic [1:0][6:0]  cfg_band_lo,
  output logic [1:0][6:0]  cfg_band_hi,
  output logic [1:0][15:0] cfg_threshold,
  output logic [1:0][2:0]  cfg_shift,
  output logic [1:0][6:0]  cfg_ref_bin
);

  // SAMPLED SETTINGS
  // capture comes one cycle after the pix_sol beat has been sampled at the port, so the settings are
  // sampled in the same cycle as that beat and stored from this copy.
  logic [6:0]  band_lo_q;
  logic [6:0]  band_hi_q;
  logic [15:0] threshold_q;
  logic [2:0]  track_shift_q;
  logic [6:0]  ref_bin_q;

  always_ff @(posedge clk) begin
    band_lo_q     <= band_lo;
    band_hi_q     <= band_hi;
    threshold_q   <= threshold;
    track_shift_q <= track_shift;
    ref_bin_q     <= ref_bin;
  end

  // STORE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_band_lo   <= '0;
      cfg_band_hi   <= '0;
      cfg_threshold <= '0;
      cfg_shift     <= '0;
      cfg_ref_bin   <= '0;
    end else if (capture) begin
      cfg_band_lo[par_new]   <= band_lo_q;
      cfg_band_hi[par_new]   <= band_hi_q;
      cfg_threshold[par_new] <= threshold_q;
      cfg_shift[par_new]     <= track_shift_q;
      cfg_ref_bin[par_new]   <= ref_bin_q;
    end
  end

endmodule
