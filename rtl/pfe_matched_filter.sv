// Matched filter of the restored samples, two outputs per word.
module pfe_matched_filter #(
  parameter int TEMPLATE_TAPS = 8
) (
  input  logic                         core_clk,
  input  logic                         rst_n,

  // RESTORED WORD
  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic signed [10:0]           in_r0,
  input  logic signed [10:0]           in_r1,

  // ACTIVE TEMPLATE (tap j in bits 6j+5:6j)
  input  logic [6*TEMPLATE_TAPS-1:0]   taps,
  input  logic                         taps_bank,

  // FILTERED WORD
  output logic                         filt_valid,
  output logic                         filt_first,
  output logic signed [15:0]           filt_y0,
  output logic signed [15:0]           filt_y1,
  output logic                         filt_bank
);

  assign filt_valid = 1'b0;
  assign filt_first = 1'b0;
  assign filt_y0 = '0;
  assign filt_y1 = '0;
  assign filt_bank = 1'b0;

endmodule
