// Shadow and active templates with their normalized autocorrelation banks.
module pfe_template #(
  parameter int TEMPLATE_TAPS = 6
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

  localparam int L = TEMPLATE_TAPS;
  localparam int HOLDOFF = 64;

  typedef enum logic [1:0] {
    IDLE,
    ACCUMULATE,
    DIVIDE
  } state_t;

  // SHADOW TEMPLATE
  logic tap_accepted;

  assign tap_accepted = tap_write && (tap_index < 4'(L));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_taps <= '0;
    end else begin
      // Each tap has its own decoded write. A part-select at a variable offset is lowered to a shift by
      // a negative amount, which simulators evaluate differently once the design is a word-level netlist.
      for (int tap = 0; tap < L; tap++) begin
        if (tap_write && (tap_index == 4'(tap))) begin
          shadow_taps[6*tap +: 6] <= tap_data;
        end
      end
    end
  end

  // COMMIT
  logic [6:0] holdoff;
  logic       rho_current;    // shadow_rho matches the shadow template
  logic       accepted;

  assign tmpl_ready = rho_current && (holdoff == '0);
  assign accepted = commit && tmpl_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_taps <= '0;
      active_bank <= 1'b0;
      rho_bank0 <= '0;
      rho_bank1 <= '0;
      holdoff <= '0;
      commit_refused <= 1'b0;
    end else begin
      commit_refused <= commit && !tmpl_ready;
      if (accepted) begin
        active_taps <= shadow_taps;
        active_bank <= !active_bank;
        holdoff <= 7'(HOLDOFF);
        if (active_bank) begin
          rho_bank0 <= shadow_rho;
        end else begin
          rho_bank1 <= shadow_rho;
        end
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 7'd1;
      end
    end
  end

  // AUTOCORRELATION SEQUENCER
  // R[m] is accumulated one product per cycle, then rho[m] is divided out
  // one quotient bit per cycle after a cycle that takes its magnitude. A tap write restarts the whole sequence.
  state_t      state;
  logic [3:0]  lag;
  logic [3:0]  index;
  logic [3:0]  bit_count;

  logic signed [5:0]  first_tap;
  logic signed [5:0]  second_tap;
  logic signed [11:0] product;
  logic signed [14:0] sum;
  logic               last_product;

  logic signed [14:0] acc;
  logic [13:0]        energy;       // R[0]
  logic [14:0]        remainder;
  logic [9:0]         quotient;
  logic               negative;
  logic [15:0]        difference;   // bit 14 is never set
  logic               quotient_bit;
  logic [11:0]        rho;

  assign first_tap = shadow_taps[6*index +: 6];
  assign second_tap = shadow_taps[6*(index+lag) +: 6];
  assign product = first_tap * second_tap;
  assign sum = acc + 15'(product);
  assign last_product = (5'(index) + 5'(lag)) == 5'(L - 1);
  assign difference = {1'b0, remainder} - {2'b0, energy};
  assign quotient_bit = !difference[15];
  assign rho = (energy == '0) ? 12'd0 : negative ? -{1'b0, quotient, quotient_bit} : {1'b0, quotient, quotient_bit};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lag <= '0;
      index <= '0;
      bit_count <= '0;
      rho_current <= 1'b1;
      shadow_rho <= '0;
    end else if (tap_accepted) begin
      state <= ACCUMULATE;
      lag <= '0;
      index <= '0;
      rho_current <= 1'b0;
    end else begin
      case (state)
        ACCUMULATE: begin
          if (!last_product) begin
            index <= index + 4'd1;
          end else if (lag == '0) begin
            lag <= 4'd1;
            index <= '0;
          end else begin
            state <= DIVIDE;
            bit_count <= 4'd11;
          end
        end
        DIVIDE: begin
          if (bit_count != '0) begin
            bit_count <= bit_count - 4'd1;
          end else begin
            // decoded like the taps
            for (int m = 1; m < L; m++) begin
              if (lag == 4'(m)) begin
                shadow_rho[12*(m-1) +: 12] <= rho;
              end
            end
            if (lag == 4'(L - 1)) begin
              state <= IDLE;
              rho_current <= 1'b1;
            end else begin
              state <= ACCUMULATE;
              lag <= lag + 4'd1;
              index <= '0;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (tap_accepted) begin
      acc <= '0;
    end else if (state == ACCUMULATE) begin
      if (last_product && lag == '0) begin
        energy <= 14'(sum);
        acc <= '0;
      end else begin
        acc <= sum;
      end
    end else if (state == DIVIDE && bit_count == 4'd11) begin
      negative <= acc[14];
      remainder <= 15'(acc[14] ? -acc : acc);
      acc <= '0;
    end else if (state == DIVIDE) begin
      quotient <= {quotient[8:0], quotient_bit};
      remainder <= quotient_bit ? {difference[13:0], 1'b0} : {remainder[13:0], 1'b0};
    end
  end

endmodule
