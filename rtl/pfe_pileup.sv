// Pile-up resolver, two iterations of peak find and subtraction.
module pfe_pileup #(
  parameter int TEMPLATE_TAPS = 8
) (
  input  logic                            core_clk,
  input  logic                            rst_n,

  // FILTERED WORD
  input  logic                            in_valid,
  input  logic                            in_first,
  input  logic signed [15:0]              in_y0,
  input  logic signed [15:0]              in_y1,
  input  logic                            in_bank,

  // AUTOCORRELATION BANKS (rho[m] in bits 12m-1:12m-12)
  input  logic [12*(TEMPLATE_TAPS-1)-1:0] rho_bank0,
  input  logic [12*(TEMPLATE_TAPS-1)-1:0] rho_bank1,

  // CONFIGURATION
  input  logic [14:0]                     peak_thr,

  // AMPLITUDE WORD
  output logic                            amp_valid,
  output logic [15:0]                     amp0,
  output logic [15:0]                     amp1,
  output logic                            amp_resid
);

  assign amp_valid = 1'b0;
  assign amp0 = '0;
  assign amp1 = '0;
  assign amp_resid = 1'b0;

endmodule
