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

  // STAGE 1: GAIN
  // One row per gain bit, summed in carry-save trees.
  localparam int ROWS = 8;
  localparam int LEVELS = 4;

  function automatic int level_rows(int count, int level);
    int rows;
    rows = count;
    for (int i = 0; i < level; i++) begin
      if (rows > 2) begin
        rows = 2 * (rows / 3) + rows % 3;
      end
    end
    return rows;
  endfunction

  logic [23:0] tree0 [LEVELS+1][ROWS];
  logic [23:0] tree1 [LEVELS+1][ROWS];

  for (genvar b = 0; b < ROWS; b++) begin : g_row
    assign tree0[0][b] = gain[b] ? 24'(in_amp0) << b : '0;
    assign tree1[0][b] = gain[b] ? 24'(in_amp1) << b : '0;
  end

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int IN = level_rows(ROWS, k);
    localparam int GROUPS = (IN > 2) ? IN / 3 : 0;
    localparam int OUT = level_rows(ROWS, k + 1);
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign tree0[k+1][2*g] = tree0[k][3*g] ^ tree0[k][3*g+1] ^ tree0[k][3*g+2];
      assign tree0[k+1][2*g+1] = ((tree0[k][3*g] & tree0[k][3*g+1]) | (tree0[k][3*g] & tree0[k][3*g+2]) | (tree0[k][3*g+1] & tree0[k][3*g+2])) << 1;
      assign tree1[k+1][2*g] = tree1[k][3*g] ^ tree1[k][3*g+1] ^ tree1[k][3*g+2];
      assign tree1[k+1][2*g+1] = ((tree1[k][3*g] & tree1[k][3*g+1]) | (tree1[k][3*g] & tree1[k][3*g+2]) | (tree1[k][3*g+1] & tree1[k][3*g+2])) << 1;
    end
    for (genvar i = 3 * GROUPS; i < IN; i++) begin : g_pass
      assign tree0[k+1][2*GROUPS+i-3*GROUPS] = tree0[k][i];
      assign tree1[k+1][2*GROUPS+i-3*GROUPS] = tree1[k][i];
    end
    for (genvar i = OUT; i < ROWS; i++) begin : g_zero
      assign tree0[k+1][i] = '0;
      assign tree1[k+1][i] = '0;
    end
  end

  logic        stage1_valid;
  logic        stage1_resid;
  logic [15:0] stage1_amp0;
  logic [15:0] stage1_amp1;
  logic [23:0] stage1_scaled0;
  logic [23:0] stage1_scaled1;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_resid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage1_resid <= in_valid && in_resid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_amp0 <= in_amp0;
    stage1_amp1 <= in_amp1;
    stage1_scaled0 <= tree0[LEVELS][0] + tree0[LEVELS][1];
    stage1_scaled1 <= tree1[LEVELS][0] + tree1[LEVELS][1];
  end

  // STAGE 2: ROUND, SHIFT AND SATURATE
  // The product is shifted by s - 1 and the rounding bit added to the kept
  // bits, which avoids a full-width add of 2^(s-1).
  function automatic logic [7:0] estimate(input logic [23:0] scaled, input logic [3:0] amount);
    logic [16:0] halves;
    logic [8:0]  rounded;
    halves = 17'(scaled >> (5'(amount) + 5'd7));
    rounded = 9'((10'(halves[8:0]) + 10'd1) >> 1);
    if (halves[16:9] != '0 || rounded[8]) begin
      return 8'd255;
    end else begin
      return rounded[7:0];
    end
  endfunction

  logic [1:0] peak;

  assign peak[0] = stage1_amp0 != '0;
  assign peak[1] = stage1_amp1 != '0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_data <= '0;
      est_peak <= '0;
      evt_peaks <= '0;
      evt_resid <= 1'b0;
    end else if (stage1_valid) begin
      est_valid <= 1'b1;
      est_data <= {estimate(stage1_scaled1, gain_shift), estimate(stage1_scaled0, gain_shift)};
      est_peak <= peak;
      evt_peaks <= {peak[0] && peak[1], peak[0] ^ peak[1]};
      evt_resid <= stage1_resid;
    end else begin
      est_valid <= 1'b0;
      est_data <= '0;
      est_peak <= '0;
      evt_peaks <= '0;
      evt_resid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    est_amp0 <= stage1_amp0;
    est_amp1 <= stage1_amp1;
  end

endmodule
