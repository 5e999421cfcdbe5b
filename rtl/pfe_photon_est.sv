// Photon estimator with the peak flags of each estimate word.
module pfe_photon_est (
  input  logic        core_clk,
  input  logic        rst_n,

  // AMPLITUDE WORD
  input  logic        in_valid,
  input  logic [15:0] in_amp0,
  input  logic [15:0] in_amp1,
  input  logic        in_resid,

  // CONFIGURATION
  input  logic [7:0]  gain,
  input  logic [3:0]  gain_shift,

  // ESTIMATE WORD
  output logic        est_valid,
  output logic [15:0] est_data,

  // PEAKS OF THE ESTIMATE WORD
  output logic [1:0]  est_peak,
  output logic [15:0] est_amp0,
  output logic [15:0] est_amp1,
  output logic [1:0]  evt_peaks,
  output logic        evt_resid
);

  assign est_valid = 1'b0;
  assign est_data = '0;
  assign est_peak = '0;
  assign est_amp0 = '0;
  assign est_amp1 = '0;
  assign evt_peaks = '0;
  assign evt_resid = 1'b0;

endmodule
