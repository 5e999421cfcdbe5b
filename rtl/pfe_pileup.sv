// Pile-up resolver, two iterations of peak find and subtraction.
module pfe_pileup #(
  parameter int TEMPLATE_TAPS = 6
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

  // A word's peak is applied three cycles after the word entered, to the
  // correction line of words c-LAST to c+AHEAD. LAST is chosen so that both
  // positions of the word leaving the line, and the even position of the one
  // behind it, have seen every peak within reach.
  localparam int L = TEMPLATE_TAPS;
  localparam int REACH = L - 1;
  localparam int LAST = REACH / 2 + 4;
  localparam int AHEAD = (REACH >= 7) ? (REACH - 5) / 2 : 0;
  localparam int SLOTS = AHEAD + LAST + 1;
  localparam int WIDTH = 20;

  typedef logic signed [WIDTH-1:0] exact_t;

  // AMPLITUDE TIMES RHO
  // Radix-8 Booth rows of rho select 0, a, 2a, 3a or 4a, with 3a formed in
  // the peak stage. Rows carry an inverted sign bit, their negation bits
  // share one row and the sign corrections sum to the constant SIGNS.
  // q = (a * rho) >>> 10.
  localparam logic [26:0] SIGNS = 27'h36e0000;

  function automatic logic [53:0] compress(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
    logic [26:0] sum;
    logic [26:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Digit d of a code is {negative, 4a, 3a, 2a, a} in bits 5d+4:5d.
  function automatic logic [19:0] booth_code(input logic [11:0] rho);
    logic [19:0] code;
    for (int d = 0; d < 4; d++) begin
      logic [3:0] digit;
      logic [2:0] partial;
      logic [2:0] magnitude;
      digit = {rho[3*d+2], rho[3*d+1], rho[3*d], (d == 0) ? 1'b0 : rho[3*d-1]};
      partial = {1'b0, digit[2], 1'b0} + {2'b00, digit[1]} + {2'b00, digit[0]};
      magnitude = digit[3] ? 3'd4 - partial : partial;
      code[5*d+0] = magnitude == 3'd1;
      code[5*d+1] = magnitude == 3'd2;
      code[5*d+2] = magnitude == 3'd3;
      code[5*d+3] = magnitude == 3'd4;
      code[5*d+4] = digit[3] && (magnitude != 3'd0);
    end
    return code;
  endfunction

  function automatic logic signed [15:0] scaled(input logic [14:0] amplitude, input logic [16:0] triple, input logic [19:0] code);
    logic [26:0] row [6];
    logic [26:0] level1 [4];
    logic [26:0] level2 [3];
    logic [26:0] level3 [2];
    logic [26:0] product;
    row[4] = '0;
    row[5] = SIGNS;
    for (int d = 0; d < 4; d++) begin
      logic [17:0] select;
      logic        negative;
      negative = code[5*d+4];
      select = ({18{code[5*d+0]}} & {3'b000, amplitude})
             | ({18{code[5*d+1]}} & {2'b00, amplitude, 1'b0})
             | ({18{code[5*d+2]}} & {1'b0, triple})
             | ({18{code[5*d+3]}} & {1'b0, amplitude, 2'b00});
      select = select ^ {18{negative}};
      row[d] = 27'({~select[17], select[16:0]}) << (3 * d);
      row[4][3*d] = negative;
    end
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    product = level3[0] + level3[1];
    return product[25:10];
  endfunction

  function automatic exact_t saturated(input exact_t value);
    if (value > exact_t'(32767)) begin
      return exact_t'(32767);
    end else if (value < exact_t'(-32768)) begin
      return exact_t'(-32768);
    end else begin
      return value;
    end
  endfunction

  // ITERATION 1 PEAK FIND
  logic               word_valid;
  logic               word_bank;
  logic signed [15:0] word_y0;
  logic signed [15:0] word_y1;
  logic signed [15:0] word_before;     // y1 at the position before the word

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    word_bank <= in_bank;
    word_y0 <= in_y0;
    word_y1 <= in_y1;
    word_before <= in_first ? 16'sd0 : word_y1;
  end

  logic signed [15:0] threshold;
  logic               first_peak0;
  logic               first_peak1;
  logic [14:0]        first_amplitude;

  assign threshold = {1'b0, peak_thr};
  assign first_peak0 = (word_y0 > threshold) && (word_y0 > word_before) && (word_y0 >= word_y1);
  assign first_peak1 = (word_y1 > threshold) && (word_y1 > word_y0) && (word_y1 >= in_y0);
  assign first_amplitude = first_peak1 ? word_y1[14:0] : word_y0[14:0];

  // PEAK AND CORRECTION PIPELINES
  // Index 0 is iteration 1, index 1 is iteration 2.
  logic        peak_found [2];
  logic        peak_offset [2];
  logic [14:0] peak_amplitude [2];
  logic [16:0] peak_triple [2];
  logic        peak_bank [2];

  logic        term_found [2];
  logic        term_offset [2];
  logic signed [15:0] term [2][REACH+1];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_found[0] <= 1'b0;
    end else begin
      peak_found[0] <= word_valid && (first_peak0 || first_peak1);
    end
  end

  always_ff @(posedge core_clk) begin
    peak_offset[0] <= first_peak1;
    peak_amplitude[0] <= first_amplitude;
    peak_triple[0] <= {1'b0, first_amplitude, 1'b0} + {2'b00, first_amplitude};
    peak_bank[0] <= word_bank;
  end

  // Both banks are decoded once for the two iterations, so that only the
  // bank select lies ahead of the multipliers.
  logic [19:0] code0 [REACH+1];
  logic [19:0] code1 [REACH+1];

  assign code0[0] = '0;
  assign code1[0] = '0;

  for (genvar m = 1; m <= REACH; m++) begin : g_code
    assign code0[m] = booth_code(rho_bank0[12*(m-1) +: 12]);
    assign code1[m] = booth_code(rho_bank1[12*(m-1) +: 12]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_term
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        term_found[i] <= 1'b0;
      end else begin
        term_found[i] <= peak_found[i];
      end
    end

    always_ff @(posedge core_clk) begin
      term_offset[i] <= peak_offset[i];
      term[i][0] <= {1'b0, peak_amplitude[i]};
      for (int m = 1; m <= REACH; m++) begin
        term[i][m] <= scaled(peak_amplitude[i], peak_triple[i], peak_bank[i] ? code1[m] : code0[m]);
      end
    end
  end

  // CORRECTION LINES
  // line[i][k] holds the exact value of word c - (k - AHEAD) after cycle c.
  exact_t enter [2][2];
  exact_t line [2][SLOTS][2];
  exact_t next [2][SLOTS][2];

  for (genvar i = 0; i < 2; i++) begin : g_line
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      for (genvar b = 0; b < 2; b++) begin : g_position
        localparam int SLOT = k - AHEAD;
        localparam int DISTANCE0 = 6 - 2 * SLOT + b;
        localparam int DISTANCE1 = 5 - 2 * SLOT + b;
        localparam int REACH0 = (DISTANCE0 < 0) ? -DISTANCE0 : DISTANCE0;
        localparam int REACH1 = (DISTANCE1 < 0) ? -DISTANCE1 : DISTANCE1;
        exact_t correction0;
        exact_t correction1;
        exact_t correction;
        if (REACH0 <= REACH) begin : g_reach0
          assign correction0 = exact_t'(term[i][REACH0]);
        end else begin : g_out0
          assign correction0 = '0;
        end
        if (REACH1 <= REACH) begin : g_reach1
          assign correction1 = exact_t'(term[i][REACH1]);
        end else begin : g_out1
          assign correction1 = '0;
        end
        assign correction = !term_found[i] ? exact_t'(0) : term_offset[i] ? correction1 : correction0;
        if (k > 0 && SLOT == 0) begin : g_enter
          // Three operands: compressed first, with the negation's +1 in the
          // free low bit of the carry row, so that one adder remains.
          logic [WIDTH-1:0] sum;
          logic [WIDTH-1:0] majority;
          logic [WIDTH-1:0] carry;
          assign sum = line[i][k-1][b] ^ enter[i][b] ^ ~correction;
          assign majority = (line[i][k-1][b] & enter[i][b]) | (line[i][k-1][b] & ~correction) | (enter[i][b] & ~correction);
          assign carry = {majority[WIDTH-2:0], 1'b1};
          assign next[i][k][b] = sum + carry;
        end else begin : g_single
          exact_t base;
          if (k == 0) begin : g_new
            assign base = (SLOT == 0) ? enter[i][b] : exact_t'(0);
          end else begin : g_shift
            assign base = line[i][k-1][b];
          end
          assign next[i][k][b] = base - correction;
        end
      end
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_line_register
    always_ff @(posedge core_clk) begin
      line[0][k] <= next[0][k];
    end
    if (k < SLOTS - 1) begin : g_second
      always_ff @(posedge core_clk) begin
        line[1][k] <= next[1][k];
      end
    end
  end

  assign enter[0][0] = exact_t'(in_y0);
  assign enter[0][1] = exact_t'(in_y1);

  // WORD PIPELINE TO THE SECOND PEAK FIND
  logic [LAST:0] slot_valid;
  logic [LAST:0] slot_first;
  logic [LAST:0] slot_bank;
  logic [1:0]    slot_peak [LAST-1];      // first-iteration peak flags
  logic [14:0]   slot_amplitude [LAST-1];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[LAST-1:0], in_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    slot_first <= {slot_first[LAST-1:0], in_first};
    slot_bank <= {slot_bank[LAST-1:0], in_bank};
    slot_peak[0] <= peak_found[0] ? {peak_offset[0], !peak_offset[0]} : 2'b00;
    slot_amplitude[0] <= peak_amplitude[0];
    for (int k = 1; k < LAST - 1; k++) begin
      slot_peak[k] <= slot_peak[k-1];
      slot_amplitude[k] <= slot_amplitude[k-1];
    end
  end

  // ITERATION 2 PEAK FIND AND AMPLITUDE
  logic               final_valid;
  logic               final_first;
  logic [1:0]         final_peak;
  logic [14:0]        final_amplitude;
  exact_t             second_y0;
  exact_t             second_y1;
  exact_t             second_after;
  exact_t             second_before;
  exact_t             last_y1;
  logic               second_peak0;
  logic               second_peak1;
  exact_t             second_threshold;

  assign final_valid = slot_valid[LAST];
  assign final_first = slot_first[LAST];
  assign final_peak = slot_peak[LAST-2];
  assign final_amplitude = slot_amplitude[LAST-2];
  assign second_y0 = saturated(line[0][SLOTS-1][0]);
  assign second_y1 = saturated(line[0][SLOTS-1][1]);
  assign second_after = saturated(line[0][SLOTS-2][0]);
  assign second_before = final_first ? exact_t'(0) : last_y1;
  assign second_threshold = exact_t'({1'b0, peak_thr});
  assign second_peak0 = (second_y0 > second_threshold) && (second_y0 > second_before) && (second_y0 >= second_y1);
  assign second_peak1 = (second_y1 > second_threshold) && (second_y1 > second_y0) && (second_y1 >= second_after);

  always_ff @(posedge core_clk) begin
    last_y1 <= second_y1;
  end

  logic        held_found;
  logic        held_offset;
  logic [14:0] held_amplitude;
  logic        held_bank;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_valid <= 1'b0;
      held_found <= 1'b0;
      peak_found[1] <= 1'b0;
    end else begin
      amp_valid <= final_valid;
      held_found <= final_valid && (second_peak0 || second_peak1);
      peak_found[1] <= held_found;
    end
  end

  always_ff @(posedge core_clk) begin
    amp0 <= (final_peak[0] ? {1'b0, final_amplitude} : 16'd0) + (second_peak0 ? {1'b0, second_y0[14:0]} : 16'd0);
    amp1 <= (final_peak[1] ? {1'b0, final_amplitude} : 16'd0) + (second_peak1 ? {1'b0, second_y1[14:0]} : 16'd0);
    held_offset <= second_peak1;
    held_amplitude <= second_peak1 ? second_y1[14:0] : second_y0[14:0];
    held_bank <= slot_bank[LAST];
    peak_offset[1] <= held_offset;
    peak_amplitude[1] <= held_amplitude;
    peak_triple[1] <= {1'b0, held_amplitude, 1'b0} + {2'b00, held_amplitude};
    peak_bank[1] <= held_bank;
  end

  // RESIDUAL AFTER ITERATION 2
  // The second line takes the saturated y2 of the word leaving the first
  // line. Its peaks are held one cycle more than in the first iteration so
  // that both lines share one slot geometry. The flag of a word comes LAST
  // cycles after its amplitudes.
  logic [LAST-1:0] resid_valid;

  assign enter[1][0] = second_y0;
  assign enter[1][1] = second_y1;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      resid_valid <= '0;
      amp_resid <= 1'b0;
    end else begin
      resid_valid <= {resid_valid[LAST-2:0], final_valid};
      amp_resid <= resid_valid[LAST-1] && ((next[1][SLOTS-1][0] > second_threshold) || (next[1][SLOTS-1][1] > second_threshold));
    end
  end

endmodule
