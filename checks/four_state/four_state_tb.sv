`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 7.143;
  localparam int  CORE_RESET_CYCLES = 16;  // minimum lengths of the reset table
  localparam int  AXI_RESET_CYCLES = 8;
  // Two synchronizer stages, the domain reset register and the divider's one-cycle clear.
  localparam int  SETTLE_CYCLES = 4;
  localparam int  AXI_TIMEOUT = 200;       // axi_clk cycles

  // ======================================================================
  // CLOCKS AND INPUTS
  // ======================================================================

  logic       core_clk = 1'b0;
  logic [3:0] lclk = '0;
  logic       core_rst_n = 1'b0;
  logic       axi_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // Lane clocks at the core frequency, each at its own phase.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.7 + 1.8 * lane);
      forever #(CORE_PERIOD / 2) lclk[lane] = !lclk[lane];
    end
  end

  // Payloads are unknown whenever they are not qualified: AXI address and data while
  // their VALID is low, and the lane data, since FRM never comes and the lanes never start.
  // The check then also shows that such X does not reach a control output.
  logic [15:0] s_axi_awaddr = 'x;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0]  s_axi_wstrb = 'x;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = 'x;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b1;
  logic [3:0][19:0] lane_data = 'x;
  logic [3:0]  lane_frm = '0;

  wire         axi_clk_out;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [3:0][15:0] corr_est;
  wire  [19:0] scan_out;

  achernar_pfe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_out   (axi_clk_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .lclk0         (lclk[0]),
    .lane0_data    (lane_data[0]),
    .lane0_frm     (lane_frm[0]),
    .lclk1         (lclk[1]),
    .lane1_data    (lane_data[1]),
    .lane1_frm     (lane_frm[1]),
    .lclk2         (lclk[2]),
    .lane2_data    (lane_data[2]),
    .lane2_frm     (lane_frm[2]),
    .lclk3         (lclk[3]),
    .lane3_data    (lane_data[3]),
    .lane3_frm     (lane_frm[3]),
    .corr0_est     (corr_est[0]),
    .corr1_est     (corr_est[1]),
    .corr2_est     (corr_est[2]),
    .corr3_est     (corr_est[3]),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // ======================================================================
  // CONTROL OUTPUTS
  // ======================================================================

  // Checked: the clock forwarded to the processor, every AXI handshake and response
  // output, and the correlator port, which the reset table defines as 0 until the stream
  // arrives. Left out: s_axi_rdata, which means nothing while RVALID is low, and
  // scan_out, which in functional mode shows the last flop of a chain.
  localparam int WATCHED = 9;

  function automatic string watched_name(int index);
    case (index)
      0: return "axi_clk_out";
      1: return "s_axi_awready";
      2: return "s_axi_wready";
      3: return "s_axi_bvalid";
      4: return "s_axi_bresp";
      5: return "s_axi_arready";
      6: return "s_axi_rvalid";
      7: return "s_axi_rresp";
      default: return "corrN_est";
    endcase
  endfunction

  function automatic logic watched_unknown(int index);
    case (index)
      0: return $isunknown(axi_clk_out);
      1: return $isunknown(s_axi_awready);
      2: return $isunknown(s_axi_wready);
      3: return $isunknown(s_axi_bvalid);
      4: return $isunknown(s_axi_bresp);
      5: return $isunknown(s_axi_arready);
      6: return $isunknown(s_axi_rvalid);
      7: return $isunknown(s_axi_rresp);
      default: return $isunknown(corr_est);
    endcase
  endfunction

  // ======================================================================
  // CHECKER
  // ======================================================================

  // The clock output is watched from SETTLE_CYCLES after the first release, since the
  // divider has no reset and is only cleared as the both-asserted state ends. The other
  // outputs are watched from SETTLE_CYCLES into the first reset.
  logic    watch_clock = 1'b0;
  logic    watch_rest = 1'b0;
  int      samples = 0;
  int      unknown_samples = 0;
  int      reported = 0;
  int      failures = 0;
  int      transfers = 0;
  realtime release_time;
  realtime last_unknown_time = -1.0;

  always @(negedge core_clk) begin
    for (int index = 0; index < WATCHED; index++) begin
      if ((index == 0) ? watch_clock : watch_rest) begin
        samples++;
        if (watched_unknown(index)) begin
          unknown_samples++;
          last_unknown_time = $realtime;
          if (reported < 10) begin
            $display("UNKNOWN %s at %0.3f ns", watched_name(index), $realtime);
            reported++;
          end
        end
      end
    end
  end

  // Cycles from the release of both resets until every watched output is known, watched
  // from the release on, so that the settling window above is measured rather than assumed.
  int known_cycle = -1;

  initial begin
    wait (core_rst_n && axi_rst_n);
    for (int cycle = 0; cycle < 64 && known_cycle < 0; cycle++) begin
      logic any_unknown;
      @(negedge core_clk);
      any_unknown = 1'b0;
      for (int index = 0; index < WATCHED; index++) begin
        any_unknown |= watched_unknown(index);
      end
      if (!any_unknown) begin
        known_cycle = cycle + 1;
      end
    end
  end

  // ======================================================================
  // AXI MASTER
  // ======================================================================

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    @(posedge axi_clk_out);
    #1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge axi_clk_out);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    @(posedge axi_clk_out);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge axi_clk_out);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      $display("FOUR-STATE: write to 0x%04h got no response", address);
      failures++;
    end else begin
      $display("WRITE 0x%04h response %b", address, s_axi_bresp);
      transfers++;
    end
    @(posedge axi_clk_out);
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited;
    @(posedge axi_clk_out);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge axi_clk_out);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    @(posedge axi_clk_out);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge axi_clk_out);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      $display("FOUR-STATE: read of 0x%04h got no response", address);
      failures++;
    end else begin
      $display("READ 0x%04h response %b data 0x%08h", address, s_axi_rresp, s_axi_rdata);
      transfers++;
    end
    @(posedge axi_clk_out);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ======================================================================
  // SEQUENCE
  // ======================================================================

  initial begin
    // POWER-UP WITH BOTH RESETS
    core_cycles(SETTLE_CYCLES);
    watch_rest = 1'b1;
    core_cycles(CORE_RESET_CYCLES + 4 - SETTLE_CYCLES);
    #1.3;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_time = $realtime;
    core_cycles(SETTLE_CYCLES);
    watch_clock = 1'b1;

    // IDLE, THEN ONE ACCESS OF EACH KIND
    core_cycles(100);
    axi_read(16'h0000);
    axi_write(16'h0004, 32'h0000_000f, 4'b1111);
    axi_read(16'h1000);
    axi_write(16'h200c, 32'd300, 4'b1111);
    axi_write(16'h300c, 32'd300, 4'b0011);

    // CORE RESET ALONE
    #0.9;
    core_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    axi_read(16'h0000);
    #2.1;
    core_rst_n = 1'b1;
    core_cycles(40);
    axi_read(16'h1004);

    // AXI RESET ALONE
    #3.3;
    axi_rst_n = 1'b0;
    core_cycles(AXI_RESET_CYCLES);
    #0.4;
    axi_rst_n = 1'b1;
    core_cycles(20);
    axi_read(16'h0004);
    core_cycles(20);

    // VERDICT
    $display("FIGURE four_state_watched_outputs %0d", WATCHED);
    $display("FIGURE four_state_samples %0d", samples);
    $display("FIGURE four_state_unknown_samples %0d", unknown_samples);
    $display("FIGURE four_state_cycles_to_known %0d", known_cycle);
    $display("FIGURE four_state_axi_transfers %0d", transfers);
    if (known_cycle < 0 || known_cycle > SETTLE_CYCLES) begin
      $display("FOUR-STATE: outputs were not all known %0d cycles after the resets ended", SETTLE_CYCLES);
      failures++;
    end
    if (unknown_samples > 0) begin
      $display("FOUR-STATE: %0d unknown samples, the last at %0.3f ns", unknown_samples, last_unknown_time);
      failures++;
    end
    if (failures == 0 && samples > 0) begin
      $display("FOUR-STATE PASS: %0d samples of %0d outputs, none unknown", samples, WATCHED);
    end else begin
      $display("FOUR-STATE FAIL: %0d faults", failures);
    end
    $finish;
  end

endmodule
