// Four-channel photomultiplier pulse digitizer front end, top level.
module achernar_pfe (
  // CLOCK AND RESETS (west)
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  output logic        axi_clk_out,

  // AXI4-LITE SLAVE (west, axi_clk)
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // LANES (south)
  input  logic        lclk0,
  input  logic [19:0] lane0_data,
  input  logic        lane0_frm,
  input  logic        lclk1,
  input  logic [19:0] lane1_data,
  input  logic        lane1_frm,
  input  logic        lclk2,
  input  logic [19:0] lane2_data,
  input  logic        lane2_frm,
  input  logic        lclk3,
  input  logic [19:0] lane3_data,
  input  logic        lane3_frm,

  // CORRELATOR PORT (north, core_clk)
  output logic [15:0] corr0_est,
  output logic [15:0] corr1_est,
  output logic [15:0] corr2_est,
  output logic [15:0] corr3_est,

  // SCAN (west)
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);
