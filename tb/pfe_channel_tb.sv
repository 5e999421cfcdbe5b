`timescale 1ns/1ps
// Register bus bench at the ports of pfe_channel: every request is answered once, 2 to 8 cycles
// later, with its read data, and no answer leaves the partition without a request outstanding,
// also across a reset that takes effect while an answer is under way. Achernar-PFE interface,
// sections Register bus (partition ports), Channel registers and Resets.
module pfe_channel_tb;

  // WORD ADDRESSES (byte offset bits 11:2)
  localparam logic [9:0] W_CH_INFO  = 10'h000;
  localparam logic [9:0] W_BL_CFG   = 10'h002;
  localparam logic [9:0] W_PEAK_THR = 10'h003;
  localparam logic [9:0] W_EST_CFG  = 10'h004;

  // RESET VALUES (interface, Channel registers)
  localparam logic [31:0] BL_CFG_RESET   = {6'd0, 10'd20, 8'd64, 4'd4, 1'b0, 3'd3};
  localparam logic [31:0] PEAK_THR_RESET = 32'd200;
  localparam logic [31:0] EST_CFG_RESET  = {12'd0, 4'd4, 4'd0, 4'd4, 8'd16};

  localparam int ANSWER_MIN = 2;       // cycles from request to answer
  localparam int ANSWER_MAX = 8;
  localparam int RESET_CYCLES = 16;    // the core reset's minimum length
  localparam int QUIET_CYCLES = 12;    // watched after a release, before the next request
  localparam int OFFSETS = 10;         // reset edges 0 to 9 cycles after a request
  localparam int WATCHDOG = 4000;      // core cycles

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lclk = 1'b0;
  logic [19:0] lane_data = '0;
  logic        lane_frm = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] est_data;
  logic        est_valid;
  logic [1:0]  evt_peaks;
  logic        evt_lost;
  logic        evt_resid;
  logic        sync_frm_seen;
  logic        sync_start = 1'b0;
  logic [1:0]  sync_trim = '0;
  logic        sync_commit = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  pfe_channel dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .lclk          (lclk),
    .lane_data     (lane_data),
    .lane_frm      (lane_frm),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .est_data      (est_data),
    .est_valid     (est_valid),
    .evt_peaks     (evt_peaks),
    .evt_lost      (evt_lost),
    .evt_resid     (evt_resid),
    .sync_frm_seen (sync_frm_seen),
    .sync_start    (sync_start),
    .sync_trim     (sync_trim),
    .sync_commit   (sync_commit),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test_name = "reset_answer";
  real   period_ns = 7.143;
  real   half_hi = 3.572;
  real   half_lo = 3.571;
  int    cyc = 0;                      // core posedges so far
  int    answers = 0;
  int    resets_in_flight = 0;

  task automatic fail(input string msg);
    $display("BENCH FAIL: %s (time %0.3f ns, core cycle %0d)", msg, $realtime, cyc);
    $fatal(1, "bench stopped");
  endtask

  // CLOCKS
  // lclk runs at the core period, 2.9 ns after core_clk; the lane never sends FRM, so the
  // receiver discards its words and the estimate outputs stay idle.
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    half_hi = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    half_lo = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - half_hi;
    fork
      forever begin
        #(half_lo);
        cyc = cyc + 1;
        core_clk = 1'b1;
        #(half_hi);
        core_clk = 1'b0;
      end
      begin
        #2.9;
        forever begin
          lclk = 1'b1;
          #(half_hi);
          lclk = 1'b0;
          #(half_lo);
        end
      end
    join
  end

  initial begin
    wait (cyc >= WATCHDOG);
    fail("watchdog");
  end

  // CHECKER
  // The bench drives every input just after a falling edge, so each rising edge samples it
  // stable; outputs are read at the falling edge after the rising edge that set them. The
  // partition registers rst_n once: an edge that samples rst_n low resets it, and a request
  // is taken only at an edge with rst_n sampled high at it and at the edge before.
  logic        rst_seen_q = 1'b0;      // rst_n as sampled at the previous edge
  logic        in_reset = 1'b1;        // the last edge sampled rst_n low
  logic        outstanding = 1'b0;
  int          request_cycle = 0;
  logic        request_we = 1'b0;
  logic [9:0]  request_addr = '0;
  logic        expect_known = 1'b0;    // the answer's read data is known
  logic [31:0] expect_rdata = '0;
  logic [31:0] answer_rdata = '0;      // read data of the last answer

  always @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding = 1'b0;
    end else if (reg_req && rst_seen_q) begin
      if (outstanding) begin
        fail("a request while another is outstanding: bench fault");
      end
      outstanding = 1'b1;
      request_cycle = cyc;
      request_we = reg_we;
      request_addr = reg_addr;
    end
    in_reset = !rst_n;
    rst_seen_q = rst_n;
  end

  always @(negedge core_clk) begin
    if (in_reset) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
        fail($sformatf("reg_ack %b, reg_rdata 0x%08h during reset, not 0", reg_ack, reg_rdata));
      end
      if (est_valid !== 1'b0 || est_data !== 16'd0 || evt_peaks !== 2'd0 || evt_lost !== 1'b0 ||
          evt_resid !== 1'b0 || sync_frm_seen !== 1'b0) begin
        fail("an estimate, rate event or sync_frm_seen output is not 0 during reset");
      end
    end else if (reg_ack !== 1'b0) begin
      if (reg_ack !== 1'b1) begin
        fail($sformatf("reg_ack is %b", reg_ack));
      end
      if (!outstanding) begin
        fail("reg_ack with no request outstanding");
      end
      if (cyc - request_cycle < ANSWER_MIN || cyc - request_cycle > ANSWER_MAX) begin
        fail($sformatf("answer to 0x%03h %0d cycles after its request", request_addr, cyc - request_cycle));
      end
      if (request_we && reg_rdata !== 32'd0) begin
        fail($sformatf("answer to a write of 0x%03h with read data 0x%08h", request_addr, reg_rdata));
      end
      if (!request_we && expect_known && reg_rdata !== expect_rdata) begin
        fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", request_addr, reg_rdata, expect_rdata));
      end
      answer_rdata = reg_rdata;
      outstanding = 1'b0;
      answers++;
    end else if (outstanding && cyc - request_cycle >= ANSWER_MAX) begin
      fail($sformatf("no answer to 0x%03h %0d cycles after its request", request_addr, cyc - request_cycle));
    end
  end

  // REQUESTS
  task automatic issue(input logic we, input logic [9:0] addr, input logic [31:0] data);
    @(negedge core_clk);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge core_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic wait_answer();
    int waited = 0;
    while (outstanding || waited == 0) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] data);
    expect_known = 1'b0;
    issue(1'b1, addr, data);
    wait_answer();
  endtask

  task automatic read_reg(input logic [9:0] addr, input logic [31:0] expected);
    expect_known = 1'b1;
    expect_rdata = expected;
    issue(1'b0, addr, 32'd0);
    wait_answer();
  endtask

  task automatic read_any(input logic [9:0] addr, output logic [31:0] value);
    expect_known = 1'b0;
    issue(1'b0, addr, 32'd0);
    wait_answer();
    value = answer_rdata;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] info;

    // POWER-UP: the partition is judged from the first edge that samples the reset.
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (QUIET_CYCLES) @(negedge core_clk);

    // CH_INFO gives TEMPLATE_TAPS (at most 16, one page of taps); the bench needs no other.
    read_any(W_CH_INFO, info);
    if (info[31:8] !== 24'd0 || info[7:0] < 8'd2 || info[7:0] > 8'd16) begin
      fail($sformatf("CH_INFO reads 0x%08h", info));
    end
    $display("CH_INFO: TEMPLATE_TAPS %0d", info[7:0]);
    read_reg(W_BL_CFG, BL_CFG_RESET);
    read_reg(W_EST_CFG, EST_CFG_RESET);
    read_reg(W_PEAK_THR, PEAK_THR_RESET);
    write_reg(W_PEAK_THR, 32'h0000_1234);
    read_reg(W_PEAK_THR, 32'h0000_1234);

    // A RESET OVER EACH CYCLE OF AN ANSWER
    // The reset is first sampled 0 to 9 cycles after the request's edge, a read and a write in
    // turn. An answer may leave before the reset edge, and then as checked above; nothing may
    // answer after it until the next request, which is answered normally, from registers back
    // at their reset values. At offset 1 the answer register of the channel registers is set at
    // the reset edge itself.
    for (int offset = 0; offset < OFFSETS; offset++) begin
      logic we;
      we = offset[0];
      write_reg(W_PEAK_THR, 32'h0000_0100 + offset);
      expect_known = 1'b1;
      expect_rdata = we ? 32'd0 : 32'h0000_0100 + offset;
      @(negedge core_clk);
      reg_req = 1'b1;
      reg_we = we;
      reg_addr = W_PEAK_THR;
      reg_wdata = 32'h0000_7000 + offset;
      if (offset == 0) begin
        rst_n = 1'b0;
      end
      @(negedge core_clk);
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
      if (offset > 0) begin
        repeat (offset - 1) @(negedge core_clk);
        rst_n = 1'b0;
      end
      repeat (RESET_CYCLES) @(negedge core_clk);
      rst_n = 1'b1;
      repeat (QUIET_CYCLES) @(negedge core_clk);
      read_reg(W_PEAK_THR, PEAK_THR_RESET);
      resets_in_flight++;
    end

    repeat (QUIET_CYCLES) @(negedge core_clk);
    $display("FIGURE partition_answers %0d", answers);
    $display("FIGURE partition_resets_in_flight %0d", resets_in_flight);
    $display("BENCH PASS");
    $finish;
  end

endmodule
