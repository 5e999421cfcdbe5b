// Clock divider, test clock mux and reset synchronizers of the top.
module pfe_clock_reset (
  input  logic core_clk,
  input  logic core_rst_pin_n,
  input  logic axi_rst_pin_n,
  input  logic scan_mode,

  output logic axi_clk,
  output logic axi_clk_out,
  output logic axi_phase,          // the next core edge is an axi_clk rising edge
  output logic core_rst_n,
  output logic axi_rst_n
);

  // RESET PIN SYNCHRONIZERS
  logic core_pin_seen_n;
  logic axi_pin_seen_n;

  // The pins are sampled as data, so both resets also assert on a core edge.
  pfe_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_pin_n),
    .sync_out (core_pin_seen_n)
  );

  pfe_sync u_axi_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (axi_rst_pin_n),
    .sync_out (axi_pin_seen_n)
  );

  // DOMAIN RESET REGISTERS
  // Both domain resets come from plain registers, so they assert and release on a core edge.
  logic core_reset_q;
  logic axi_reset_q;

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_pin_seen_n;
    axi_reset_q <= axi_pin_seen_n;
  end

  // Held inactive in scan_mode after the last register, so shifting cannot reset anything.
  assign core_rst_n = core_reset_q | scan_mode;
  assign axi_rst_n = axi_reset_q | scan_mode;

  // DIVIDER CLEAR
  // The divider is cleared in the cycle after the synchronized pins leave the both-asserted
  // state. The end of that state is taken rather than its start because only the end has a
  // known value on both sides when the pins are low from power-up, so a four-state simulation
  // resolves the divider whatever the reset sequence.
  logic both_asserted;
  logic both_asserted_q;
  logic divider_clear;

  assign both_asserted = !core_pin_seen_n && !axi_pin_seen_n;

  always_ff @(posedge core_clk) begin
    both_asserted_q <= both_asserted;
  end

  assign divider_clear = both_asserted_q && !both_asserted;

  // DIVIDER
  // No reset: the clear can only hold the register low for one extra core cycle, so it
  // lengthens a low phase of axi_clk and never shortens a high one.
  logic divider_q;

  always_ff @(posedge core_clk) begin
    if (divider_clear) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= !divider_q;
    end
  end

  // PHASE BIT
  // A copy of the inverted divider on an ordinary leaf, cleared by the same strobe. It keeps
  // the early-clocked divider off the data paths of the bridge.
  always_ff @(posedge core_clk) begin
    if (divider_clear) begin
      axi_phase <= 1'b1;
    end else begin
      axi_phase <= !axi_phase;
    end
  end

  // AXI CLOCK
  // The generated clock is defined on the mux output, the first cell after the divider.
  pfe_clock_mux u_axi_clock_mux (
    .func_clk    (divider_q),
    .test_clk    (core_clk),
    .select_test (scan_mode),
    .clk_out     (axi_clk)
  );

  assign axi_clk_out = axi_clk;

endmodule
