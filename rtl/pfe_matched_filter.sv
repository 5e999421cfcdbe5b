// Matched filter of the restored samples, two outputs per word.
module pfe_matched_filter #(
  parameter int TEMPLATE_TAPS = 6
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

  localparam int L = TEMPLATE_TAPS;

  // CONTROL PIPELINE
  logic [3:0] valid_pipe;
  logic [3:0] first_pipe;
  logic [2:0] bank_pipe;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      bank_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], in_valid};
      first_pipe <= {first_pipe[2:0], in_valid && in_first};
      bank_pipe <= {bank_pipe[1:0], taps_bank};
    end
  end

  assign filt_valid = valid_pipe[3];
  assign filt_first = first_pipe[3];
  assign filt_bank = bank_pipe[2];

  // SAMPLE WINDOW
  // window[i] holds r(2t+1-i) of the word in stage 1; history before the
  // start strobe is cleared so that it counts as zero.
  logic signed [10:0] window [L+1];

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      window[0] <= in_r1;
      window[1] <= in_r0;
      for (int i = 2; i <= L; i++) begin
        window[i] <= in_first ? 11'sd0 : window[i-2];
      end
    end
  end

  // BOOTH ROWS
  // Each tap gives three radix-4 rows. Rows carry an inverted sign bit, and
  // one constant row holds the sign corrections and the negation bits.
  localparam int WIDTH = 21;
  localparam int ROWS = 3 * L + 1;
  localparam int LEVELS = 9;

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

  logic [WIDTH-1:0] tree0 [LEVELS+1][ROWS];
  logic [WIDTH-1:0] tree1 [LEVELS+1][ROWS];

  always_comb begin
    logic [WIDTH-1:0] correction;
    correction = '0;
    for (int j = 0; j < L; j++) begin
      for (int d = 0; d < 3; d++) begin
        logic [2:0]  digit;
        logic        one;
        logic        two;
        logic        negative;
        logic [12:0] select0;
        logic [12:0] select1;
        logic signed [10:0] sample0;
        logic signed [10:0] sample1;
        digit = {taps[6*j+2*d+1], taps[6*j+2*d], (d == 0) ? 1'b0 : taps[6*j+2*d-1]};
        one = digit[0] ^ digit[1];
        two = (digit == 3'b011) || (digit == 3'b100);
        negative = digit[2] && (digit != 3'b111);
        sample0 = window[L-j];
        sample1 = window[L-1-j];
        select0 = ({13{one}} & {{2{sample0[10]}}, sample0}) | ({13{two}} & {sample0[10], sample0, 1'b0});
        select1 = ({13{one}} & {{2{sample1[10]}}, sample1}) | ({13{two}} & {sample1[10], sample1, 1'b0});
        select0 = select0 ^ {13{negative}};
        select1 = select1 ^ {13{negative}};
        tree0[0][3*j+d] = WIDTH'({~select0[12], select0[11:0]}) << (2 * d);
        tree1[0][3*j+d] = WIDTH'({~select1[12], select1[11:0]}) << (2 * d);
        correction = correction + (WIDTH'(negative) << (2 * d)) - (WIDTH'(1) << (12 + 2 * d));
      end
    end
    tree0[0][ROWS-1] = correction;
    tree1[0][ROWS-1] = correction;
  end

  // CARRY-SAVE TREES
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

  logic [WIDTH-1:0] stage2_sum0;
  logic [WIDTH-1:0] stage2_carry0;
  logic [WIDTH-1:0] stage2_sum1;
  logic [WIDTH-1:0] stage2_carry1;

  always_ff @(posedge core_clk) begin
    stage2_sum0 <= tree0[LEVELS][0];
    stage2_carry0 <= tree0[LEVELS][1];
    stage2_sum1 <= tree1[LEVELS][0];
    stage2_carry1 <= tree1[LEVELS][1];
  end

  // ACCUMULATOR
  logic signed [20:0] stage3_acc0;
  logic signed [20:0] stage3_acc1;

  always_ff @(posedge core_clk) begin
    stage3_acc0 <= stage2_sum0 + stage2_carry0;
    stage3_acc1 <= stage2_sum1 + stage2_carry1;
  end

  // SCALE AND SATURATE
  function automatic logic signed [15:0] saturate(input logic signed [20:0] acc);
    logic signed [18:0] scaled;
    scaled = 19'(acc >>> 2);
    if (scaled > 19'sd32767) begin
      return 16'sd32767;
    end else if (scaled < -19'sd32768) begin
      return -16'sd32768;
    end else begin
      return scaled[15:0];
    end
  endfunction

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      filt_y0 <= '0;
      filt_y1 <= '0;
    end else begin
      filt_y0 <= saturate(stage3_acc0);
      filt_y1 <= saturate(stage3_acc1);
    end
  end

endmodule
