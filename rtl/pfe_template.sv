// Shadow and active templates with their normalized autocorrelation banks.
module pfe_template #(
  parameter int TEMPLATE_TAPS = 8
) (
  input  logic                            core_clk,
  input  logic                            rst_n,

  // REGISTER WRITES AND COMMIT
  input  logic                            tap_write,
  input  logic [3:0]                      tap_index,
  input  logic [5:0]                      tap_data,
  input  logic                            commit,

  // STATUS
  output logic                            tmpl_ready,
  output logic                            active_bank,
  output logic                            commit_refused,   // one-cycle pulse

  // TEMPLATES (tap j in bits 6j+5:6j)
  output logic [6*TEMPLATE_TAPS-1:0]      shadow_taps,
  output logic [6*TEMPLATE_TAPS-1:0]      active_taps,

  // AUTOCORRELATION (rho[m] in bits 12m-1:12m-12, m = 1 to L-1)
  output logic [12*(TEMPLATE_TAPS-1)-1:0] shadow_rho,
  output logic [12*(TEMPLATE_TAPS-1)-1:0] rho_bank0,
  output logic [12*(TEMPLATE_TAPS-1)-1:0] rho_bank1
);

  assign tmpl_ready = 1'b1;
  assign active_bank = 1'b0;
  assign commit_refused = 1'b0;
  assign shadow_taps = '0;
  assign active_taps = '0;
  assign shadow_rho = '0;
  assign rho_bank0 = '0;
  assign rho_bank1 = '0;

endmodule
