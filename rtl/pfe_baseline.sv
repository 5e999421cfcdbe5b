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

  // STAGE 1: VETO COMPARE
  logic [17:0] baseline;         // b(t-1) while word t is in stage 2, b(t-2) in stage 1
  logic        second;           // word 1 of the stream is at the input
  logic [3:0]  hold_count;
  logic [7:0]  run_count;

  logic [9:0]  sample0;
  logic [9:0]  sample1;
  logic [10:0] threshold;
  logic        over;
  logic [3:0]  hold_current;
  logic [7:0]  run_current;
  logic        marked;
  logic        vetoed;

  assign sample0 = word_data[9:0];
  assign sample1 = word_data[19:10];
  assign threshold = {1'b0, baseline[17:8]} + {1'b0, veto_thr};
  assign over = !word_first && !second && (({1'b0, sample0} > threshold) || ({1'b0, sample1} > threshold));
  assign hold_current = word_first ? 4'd0 : hold_count;
  assign run_current = word_first ? 8'd0 : run_count;
  assign marked = over || (hold_current != 4'd0);
  assign vetoed = marked && (run_current < veto_max);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      hold_count <= '0;
      run_count <= '0;
    end else if (word_valid) begin
      second <= word_first;
      if (over) begin
        hold_count <= bl_hold;
      end else if (hold_current != 4'd0) begin
        hold_count <= hold_current - 4'd1;
      end else begin
        hold_count <= 4'd0;
      end
      if (!marked) begin
        run_count <= 8'd0;
      end else if (run_current != 8'd255) begin
        run_count <= run_current + 8'd1;
      end else begin
        run_count <= run_current;
      end
    end
  end

  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_over;
  logic        stage1_veto;
  logic [19:0] stage1_raw;
  logic [10:0] stage1_pair_sum;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_over <= 1'b0;
      stage1_veto <= 1'b0;
    end else begin
      stage1_valid <= word_valid;
      stage1_first <= word_valid && word_first;
      stage1_over <= word_valid && over;
      stage1_veto <= word_valid && vetoed;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_raw <= word_data;
    stage1_pair_sum <= {1'b0, sample0} + {1'b0, sample1};
  end

  // STAGE 2: BASELINE UPDATE AND RESTORED SAMPLES
  // Both differences share their low k bits, so the two k-shifted terms are
  // taken as one shift of their sum less a carry bit.
  logic [3:0]         shift;
  logic [4:0]         shift_double;
  logic [17:0]        load_value;
  logic signed [19:0] error_sum;
  logic signed [18:0] error0;
  logic [7:0]         baseline_negated;
  logic               low_carry;
  logic [17:0]        step;
  logic [17:0]        baseline_next;
  logic [9:0]         level;

  assign shift = {1'b0, bl_shift} + 4'd1;
  assign shift_double = {shift, 1'b0};
  assign load_value = {stage1_pair_sum, 7'b0};
  assign error_sum = $signed({1'b0, stage1_pair_sum, 8'b0}) - $signed({1'b0, baseline, 1'b0});
  assign error0 = $signed({1'b0, stage1_raw[9:0], 8'b0}) - $signed({1'b0, baseline});
  assign baseline_negated = 8'd0 - baseline[7:0];
  assign low_carry = baseline_negated[bl_shift];
  assign step = 18'(error_sum >>> shift) - 18'(low_carry) - 18'(error0 >>> shift_double);
  assign baseline_next = baseline + step;
  assign level = stage1_first ? stage1_pair_sum[10:1] : baseline[17:8];

  logic               stage2_valid;
  logic               stage2_first;
  logic               stage2_over;
  logic               stage2_veto;
  logic [19:0]        stage2_raw;
  logic signed [10:0] stage2_r0;
  logic signed [10:0] stage2_r1;

  always_ff @(posedge core_clk) begin
    if (stage1_valid && stage1_first) begin
      baseline <= load_value;
    end else if (stage1_valid && !stage1_veto) begin
      baseline <= baseline_next;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_over <= 1'b0;
      stage2_veto <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_over <= stage1_over;
      stage2_veto <= stage1_veto;
    end
  end

  always_ff @(posedge core_clk) begin
    stage2_raw <= stage1_raw;
    stage2_r0 <= $signed({1'b0, stage1_raw[9:0]}) - $signed({1'b0, level});
    stage2_r1 <= $signed({1'b0, stage1_raw[19:10]}) - $signed({1'b0, level});
  end

  // STAGE 3: OUTPUT REGISTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_valid <= 1'b0;
      rest_first <= 1'b0;
      rest_over <= 1'b0;
      rest_veto <= 1'b0;
    end else begin
      rest_valid <= stage2_valid;
      rest_first <= stage2_first;
      rest_over <= stage2_over;
      rest_veto <= stage2_veto;
    end
  end

  always_ff @(posedge core_clk) begin
    rest_raw <= stage2_raw;
    rest_r0 <= stage2_r0;
    rest_r1 <= stage2_r1;
  end

endmodule
