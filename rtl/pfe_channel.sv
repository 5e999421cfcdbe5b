// One channel partition: lane receiver to photon estimates.
module pfe_channel #(
  parameter int TEMPLATE_TAPS = 8
) (
  // CLOCKS AND RESET
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        lclk,

  // LANE (south, lclk)
  input  logic [19:0] lane_data,
  input  logic        lane_frm,

  // REGISTER BUS (north, core_clk)
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // ESTIMATES AND RATE EVENTS (north, core_clk)
  output logic [15:0] est_data,
  output logic        est_valid,
  output logic [1:0]  evt_peaks,
  output logic        evt_lost,
  output logic        evt_resid,

  // LANE ALIGNMENT AND TEMPLATE COMMIT (north, core_clk)
  output logic        sync_frm_seen,
  input  logic        sync_start,
  input  logic [1:0]  sync_trim,
  input  logic        sync_commit,

  // SCAN (north)
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);
