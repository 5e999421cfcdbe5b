// Baseline restorer with pulse veto, two samples per word.
module pfe_baseline (
  input  logic               core_clk,
  input  logic               rst_n,

  // INPUT WORD
  input  logic               word_valid,
  input  logic               word_first,
  input  logic [19:0]        word_data,

  // CONFIGURATION
  input  logic [2:0]         bl_shift,
  input  logic [3:0]         bl_hold,
  input  logic [7:0]         veto_max,
  input  logic [9:0]         veto_thr,

  // RESTORED WORD
  output logic               rest_valid,
  output logic               rest_first,
  output logic [19:0]        rest_raw,
  output logic signed [10:0] rest_r0,
  output logic signed [10:0] rest_r1,
  output logic               rest_over,
  output logic               rest_veto
);

  assign rest_valid = 1'b0;
  assign rest_first = 1'b0;
  assign rest_raw = '0;
  assign rest_r0 = '0;
  assign rest_r1 = '0;
  assign rest_over = 1'b0;
  assign rest_veto = 1'b0;

endmodule
