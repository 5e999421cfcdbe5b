`timescale 1ns/1ps
module achernar_pfe_tb;

  // SIZES
  localparam int MAX_WORDS  = 8192;   // lane words per case
  localparam int MAX_CAND   = 48;     // start candidates per case
  localparam int MAX_EXPECT = 8192;   // estimate words per candidate
  localparam int MAX_CYCLES = 32768;  // recorded core cycles
  localparam int MAX_EVENTS = 16;     // delay changes per segment
  localparam int K_START    = 5;      // read address loaded by the start strobe

  // ADDRESS MAP
  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_LANE_MASK   = 16'h0004;
  localparam logic [15:0] A_SYNC_TRIM   = 16'h0008;
  localparam logic [15:0] A_SYNC_STATUS = 16'h000C;
  localparam logic [15:0] A_COMMIT      = 16'h0010;
  localparam logic [15:0] A_RATE_WINDOW = 16'h0014;
  localparam logic [15:0] A_RATE_SEQ    = 16'h0018;
  localparam logic [15:0] A_DELAY       = 16'h0020;
  localparam logic [15:0] A_RATE        = 16'h0040;
  localparam logic [15:0] C_INFO        = 16'h000;
  localparam logic [15:0] C_LANE_STATUS = 16'h004;
  localparam logic [15:0] C_BL_CFG      = 16'h008;
  localparam logic [15:0] C_PEAK_THR    = 16'h00C;
  localparam logic [15:0] C_EST_CFG     = 16'h010;
  localparam logic [15:0] C_TMPL_STATUS = 16'h014;
  localparam logic [15:0] C_TMPL_SHADOW = 16'h040;
  localparam logic [15:0] C_TMPL_ACTIVE = 16'h080;
  localparam logic [15:0] C_RHO_SHADOW  = 16'h0C0;
  localparam logic [15:0] C_SNAP_CTRL   = 16'h100;
  localparam logic [15:0] C_SNAP_STATUS = 16'h104;
  localparam logic [15:0] C_SNAP_ADDR   = 16'h108;
  localparam logic [15:0] C_SNAP_DATA0  = 16'h10C;
  localparam logic [15:0] C_SNAP_DATA1  = 16'h110;
  localparam logic [15:0] C_HIST_CTRL   = 16'h200;
  localparam logic [15:0] C_HIST_STATUS = 16'h204;
  localparam logic [15:0] C_HIST_ADDR   = 16'h208;
  localparam logic [15:0] C_HIST_DATA   = 16'h20C;
  localparam logic [15:0] BROADCAST     = 16'h5000;
  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;

  // DUT PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        axi_clk_out;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        lclk [4];
  logic [19:0] lane_data [4];
  logic        lane_frm [4];
  logic [15:0] corr0_est;
  logic [15:0] corr1_est;
  logic [15:0] corr2_est;
  logic [15:0] corr3_est;
  logic        scan_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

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
    .corr0_est     (corr0_est),
    .corr1_est     (corr1_est),
    .corr2_est     (corr2_est),
    .corr3_est     (corr3_est),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  real   period_ns = 7.143;
  real   half_hi = 3.572;
  real   half_lo = 3.571;
  real   axi_in_dly = 7.8;
  int    seed = 1;
  int    cyc = 0;                    // core posedges so far
  real   last_pos = 0.0;             // time of the last core posedge
  int    errors = 0;
  int    taps = 8;                   // TEMPLATE_TAPS, read from CH_INFO
  logic [3:0] check_chans = 4'hF;    // channels whose stream is checked
  bit    judging = 0;                // outputs are judged once a full reset has acted

  // CASE DATA
  string       cases_root = "tests/cases";
  string       case_dir = "";
  int          meta [string];
  int          n_words = 0;
  int          n_expect = 0;
  int          frm_first = 0;
  int          frm_period = 256;
  int          meta_trim = 0;
  logic [20:0] lane_mem [4*MAX_WORDS];
  int          cfg_n = 0;
  logic [15:0] cfg_addr [256];
  logic [31:0] cfg_data [256];
  int          n_cand = 0;
  int          cand_f [MAX_CAND];
  logic [15:0] exp_mem [4*MAX_CAND*MAX_EXPECT];
  int          exp_first_nz [4*MAX_CAND];

  // LANE DRIVERS
  real lane_phase [4] = '{1.1, 2.9, 4.6, 6.2};   // rising edge after the core edge (ns)
  real lane_duty [4] = '{0.50, 0.50, 0.50, 0.50};
  real lane_period [4] = '{7.143, 7.143, 7.143, 7.143};
  int  lane_skew [4] = '{0, 0, 0, 0};            // word capture moved by whole core cycles
  bit  lane_clk_on [4] = '{0, 0, 0, 0};
  bit  lane_frm_off [4] = '{0, 0, 0, 0};
  bit  lane_random = 0;
  bit  lane_junk = 0;                            // data and FRM inverted outside the valid window
  bit  lane_pattern = 0;                         // pulse pattern of the pile-up run instead of the case
  bit  frm_override = 0;                         // FRM words of the frm run instead of the case's
  int  lane_c0 = -1;                             // core cycle that captures word lane_from
  int  lane_from = 0;                            // first word driven after lanes_start
  int  lane_extra_frm [4] = '{-1, -1, -1, -1};   // word with an FRM out of place
  int  lane_burst [4] = '{0, 0, 0, 0};           // core periods with two lclk pulses each
  int  lane_gap [4] = '{0, 0, 0, 0};             // core periods with lclk held low
  int  cap_cyc [4*MAX_WORDS];

  // RECORDED CORRELATOR PORT
  logic [15:0] rec [4*MAX_CYCLES];
  int          rec_lat [4];
  int          rec_o0 [4];
  int          rec_f [4];

  // DELAY TIMELINE
  int dly_init [4];
  int dly_n [4];
  int dly_lo [4*MAX_EVENTS];
  int dly_hi [4*MAX_EVENTS];
  int dly_val [4*MAX_EVENTS];
  int dly_now [4] = '{0, 0, 0, 0};

  // AXI MASTER STATE
  bit axi_busy = 0;
  int out_w = 0;                     // writes outstanding at the slave
  int out_r = 0;
  int core_low_cycles = 0;           // core cycles with core_rst_n low
  int axi_low_cycles = 0;

  // REPORTING
  task automatic fail(input string msg);
    $display("BENCH FAIL: %s (time %0.3f ns, core cycle %0d)", msg, $realtime, cyc);
    $fatal(1, "bench stopped");
  endtask

  task automatic note(input string msg);
    $display("[%0d] %s", cyc, msg);
  endtask

  // CLOCKS
  initial begin
    core_clk = 0;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("cases=%s", cases_root)) begin end
    half_hi = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    half_lo = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - half_hi;
    axi_in_dly = 7.8 * period_ns / 7.143;
    for (int n = 0; n < 4; n++) begin
      lane_period[n] = half_hi + half_lo;
    end
    forever begin
      #(half_lo);
      core_clk = 1;
      cyc = cyc + 1;
      last_pos = $realtime;
      #(half_hi);
      core_clk = 0;
    end
  end

  function automatic int cycle_at(input real t);
    return cyc + $rtoi((t - last_pos) / (half_hi + half_lo) - ((t < last_pos) ? 1.0 : 0.0));
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  // LANES
  // Data and FRM change on the falling edge of lclk, so they are stable around the rising edge
  // that captures them. With lane_junk they hold the inverted word from 2.35 ns after the rising
  // edge to 2.39 ns before the next, just outside the valid window of the interface.
  // Edges fall on whole picoseconds, so lclk keeps the core period exactly.
  localparam real JUNK_FROM = 2.35;
  localparam real JUNK_TO = 4.75;

  function automatic real lane_high(input int n);
    return $rtoi(lane_period[n] * lane_duty[n] * 1000.0 + 0.5) / 1000.0;
  endfunction

  // Pile-up pattern: a pedestal of 100 with a pulse of 4 to 11 on the older sample of every 16th
  // word, and FRM every 256 words.
  function automatic logic [20:0] pattern_word(input int w);
    logic [9:0] older;
    older = (w % 16 == 4) ? 10'(104 + (w / 16) % 8) : 10'd100;
    return {w % 256 == 64, 10'd100, older};
  endfunction

  task automatic lane_launch(input int n, input real to_rise);
    int   w;
    int   c;
    real  t_rise;
    t_rise = $realtime + to_rise;
    c = cycle_at(t_rise);
    if (lane_pattern && lane_c0 >= 0) begin
      w = c - lane_c0;
      {lane_frm[n], lane_data[n]} = (w < 0) ? 21'd0 : pattern_word(w);
      return;
    end
    if (lane_random) begin
      lane_data[n] = 20'($urandom);
      lane_frm[n] = ($urandom % 8) == 0;
      return;
    end
    if (lane_c0 < 0) begin
      lane_data[n] = '0;
      lane_frm[n] = 0;
      return;
    end
    w = c - lane_c0 - lane_skew[n] + lane_from;
    if (w < 0) begin
      lane_data[n] = '0;
      lane_frm[n] = 0;
    end else if (w < n_words) begin
      lane_data[n] = lane_mem[n*MAX_WORDS + w][19:0];
      lane_frm[n] = (frm_override ? frm_custom(w) : lane_mem[n*MAX_WORDS + w][20]) && !lane_frm_off[n];
      if (w == lane_extra_frm[n]) lane_frm[n] = 1;
      cap_cyc[n*MAX_WORDS + w] = c;
    end else begin
      lane_data[n] = lane_mem[n*MAX_WORDS + n_words - 1][19:0];
      lane_frm[n] = (w == lane_extra_frm[n]);
    end
  endtask

  for (genvar n = 0; n < 4; n++) begin : g_lane
    initial begin
      lclk[n] = 0;
      lane_data[n] = '0;
      lane_frm[n] = 0;
      forever begin
        wait (lane_clk_on[n]);
        @(posedge core_clk);
        #(lane_phase[n]);
        while (lane_clk_on[n]) begin
          if (lane_burst[n] > 0) begin
            lane_burst[n]--;
            repeat (2) begin
              lclk[n] = 1;
              #(lane_period[n] / 4.0);
              lclk[n] = 0;
              lane_launch(n, lane_period[n] - lane_high(n));
              #(lane_period[n] / 4.0);
            end
          end else if (lane_gap[n] > 0) begin
            lane_gap[n]--;
            #(lane_period[n]);
          end else if (lane_junk) begin
            lclk[n] = 1;
            #(JUNK_FROM);
            lane_data[n] = ~lane_data[n];
            lane_frm[n] = !lane_frm[n];
            #(lane_high(n) - JUNK_FROM);
            lclk[n] = 0;
            #(JUNK_TO - lane_high(n));
            lane_launch(n, lane_period[n] - JUNK_TO);
            #(lane_period[n] - JUNK_TO);
          end else begin
            lclk[n] = 1;
            #(lane_high(n));
            lclk[n] = 0;
            lane_launch(n, lane_period[n] - lane_high(n));
            #(lane_period[n] - lane_high(n));
          end
        end
      end
    end
  end

  task automatic lanes_stop();
    for (int n = 0; n < 4; n++) lane_clk_on[n] = 0;
    wait_cycles(3);
  endtask

  task automatic lanes_clocks_on();
    for (int n = 0; n < 4; n++) lane_clk_on[n] = 1;
    wait_cycles(3);
  endtask

  // Word 0 of every lane is captured in the same core cycle, two cycles from now.
  task automatic lanes_start();
    @(negedge core_clk);
    lane_c0 = cyc + 2;
    lane_from = 0;
    for (int n = 0; n < 4; n++) begin
      for (int w = 0; w < n_words; w++) cap_cyc[n*MAX_WORDS + w] = -1;
    end
  endtask

  task automatic lanes_idle();
    @(negedge core_clk);
    lane_c0 = -1;
  endtask

  // As lanes_start, but the lanes begin at word from and never send the earlier words
  task automatic lanes_start_from(input int from);
    lanes_start();
    lane_from = from;
  endtask

  // CORRELATOR PORT RECORD AND RESET CHECKS
  always @(negedge core_clk) begin
    if (cyc < MAX_CYCLES) begin
      rec[0*MAX_CYCLES + cyc] = corr0_est;
      rec[1*MAX_CYCLES + cyc] = corr1_est;
      rec[2*MAX_CYCLES + cyc] = corr2_est;
      rec[3*MAX_CYCLES + cyc] = corr3_est;
    end
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
    axi_low_cycles = axi_rst_n ? 0 : axi_low_cycles + 1;
    if (judging && core_low_cycles > 8) begin
      if ({corr0_est, corr1_est, corr2_est, corr3_est} != '0)
        fail($sformatf("correlator port not 0 during core reset: %h %h %h %h",
                       corr0_est, corr1_est, corr2_est, corr3_est));
    end
    if (cyc >= MAX_CYCLES) fail("watchdog: run longer than the record");
  end

  // AXI_CLK_OUT CHECK
  // Every high phase lasts one core period and the clock never stops; a full reset may lengthen
  // one low phase by a core period.
  real clk_rise = 0.0;
  real clk_fall = 0.0;
  always @(posedge axi_clk_out) begin
    clk_rise = $realtime;
    if (judging && clk_rise - clk_fall > 2.05 * period_ns)
      fail($sformatf("axi_clk_out low for %0.3f ns", clk_rise - clk_fall));
  end
  always @(negedge axi_clk_out) begin
    clk_fall = $realtime;
    if (judging && (clk_fall - clk_rise < 0.98 * period_ns || clk_fall - clk_rise > 1.02 * period_ns))
      fail($sformatf("axi_clk_out high phase of %0.3f ns", clk_fall - clk_rise));
  end
  always @(negedge core_clk) begin
    if (judging) begin
      if ($realtime - ((clk_rise > clk_fall) ? clk_rise : clk_fall) > 2.1 * period_ns)
        fail("axi_clk_out stopped");
    end
  end

  // AXI PROTOCOL MONITOR
  logic        mon_bvalid_hold = 0;
  logic [1:0]  mon_bresp = 0;
  logic        mon_rvalid_hold = 0;
  logic [33:0] mon_r = 0;
  bit          mon_aw_seen = 0;
  bit          mon_w_seen = 0;
  always @(posedge axi_clk_out) begin
    if (!axi_rst_n) begin
      out_w = 0;
      out_r = 0;
      mon_aw_seen = 0;
      mon_w_seen = 0;
      mon_bvalid_hold = 0;
      mon_rvalid_hold = 0;
      if (judging && axi_low_cycles > 4 &&
          (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
        fail("AXI VALID or READY output high during the AXI reset");
    end else if (judging) begin
      if (s_axi_awready != s_axi_wready)
        fail("AWREADY and WREADY not together");
      if (core_low_cycles > 6 && s_axi_awvalid && s_axi_awready &&
          ((s_axi_awaddr >= 16'h1000 && s_axi_awaddr < 16'h6000) || s_axi_awaddr[15:2] == A_COMMIT[15:2]))
        fail($sformatf("write to %h accepted during the core reset", s_axi_awaddr));
      if (core_low_cycles > 6 && s_axi_arvalid && s_axi_arready &&
          s_axi_araddr >= 16'h1000 && s_axi_araddr < 16'h6000)
        fail($sformatf("read of %h accepted during the core reset", s_axi_araddr));
      if (mon_bvalid_hold && (!s_axi_bvalid || s_axi_bresp != mon_bresp))
        fail("B response withdrawn or changed before BREADY");
      if (mon_rvalid_hold && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != mon_r))
        fail("R response withdrawn or changed before RREADY");
      if (s_axi_awvalid && s_axi_awready) mon_aw_seen = 1;
      if (s_axi_wvalid && s_axi_wready) mon_w_seen = 1;
      if (mon_aw_seen && mon_w_seen) begin
        out_w++;
        mon_aw_seen = 0;
        mon_w_seen = 0;
      end
      if (s_axi_arvalid && s_axi_arready) out_r++;
      if (s_axi_bvalid && s_axi_bready) begin
        if (out_w == 0) fail("write response with no write outstanding");
        out_w--;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (out_r == 0) fail("read response with no read outstanding");
        out_r--;
      end
      if (out_w + out_r > 1) fail("more than one transaction outstanding");
      mon_bvalid_hold = s_axi_bvalid && !s_axi_bready;
      mon_bresp = s_axi_bresp;
      mon_rvalid_hold = s_axi_rvalid && !s_axi_rready;
      mon_r = {s_axi_rresp, s_axi_rdata};
    end
  end

  // The master drops its VALIDs when the AXI reset asserts, as the processor does.
  always @(negedge axi_rst_n) begin
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
  end

  // AXI MASTER
  int b_delay = 0;                   // cycles BREADY and RREADY stay low after VALID

  task automatic engine_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input int aw_lead, output logic [1:0] resp, output bit done);
    int  n;
    bit  aw_done;
    bit  w_done;
    int  hold;
    done = 0;
    resp = 2'bxx;
    aw_done = 0;
    w_done = 0;
    @(posedge axi_clk_out);
    #(axi_in_dly);
    if (!axi_rst_n) begin
      return;
    end
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_bready = (b_delay == 0);
    n = 0;
    while (!(aw_done && w_done)) begin
      // a master holds its VALIDs low in reset, also when the reset fell after the last edge
      if (!axi_rst_n) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
      if (!aw_done) s_axi_awvalid = (aw_lead >= 0 || n >= -aw_lead);
      if (!w_done) s_axi_wvalid = (aw_lead <= 0 || n >= aw_lead);
      @(posedge axi_clk_out);
      if (!axi_rst_n) begin
        return;
      end
      if (s_axi_awvalid && s_axi_awready) aw_done = 1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1;
      n++;
      #(axi_in_dly);
      if (aw_done) s_axi_awvalid = 0;
      if (w_done) s_axi_wvalid = 0;
      if (n > 2000) fail($sformatf("write to %h not accepted", addr));
    end
    n = 0;
    hold = 0;
    forever begin
      @(posedge axi_clk_out);
      if (!axi_rst_n) begin
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        break;
      end
      if (s_axi_bvalid) hold++;
      n++;
      #(axi_in_dly);
      s_axi_bready = (hold >= b_delay);
      if (n > 2000) fail($sformatf("no write response from %h", addr));
    end
    #(axi_in_dly);
    s_axi_bready = 0;
    done = 1;
  endtask

  task automatic engine_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                             output bit done);
    int n;
    int hold;
    done = 0;
    resp = 2'bxx;
    data = 'x;
    @(posedge axi_clk_out);
    #(axi_in_dly);
    if (!axi_rst_n) begin
      return;
    end
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    s_axi_rready = (b_delay == 0);
    n = 0;
    forever begin
      @(posedge axi_clk_out);
      if (!axi_rst_n) begin
        return;
      end
      n++;
      if (s_axi_arvalid && s_axi_arready) break;
      if (n > 2000) fail($sformatf("read of %h not accepted", addr));
    end
    #(axi_in_dly);
    s_axi_arvalid = 0;
    n = 0;
    hold = 0;
    forever begin
      @(posedge axi_clk_out);
      if (!axi_rst_n) begin
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        resp = s_axi_rresp;
        data = s_axi_rdata;
        break;
      end
      if (s_axi_rvalid) hold++;
      n++;
      #(axi_in_dly);
      s_axi_rready = (hold >= b_delay);
      if (n > 2000) fail($sformatf("no read response from %h", addr));
    end
    #(axi_in_dly);
    s_axi_rready = 0;
    done = 1;
  endtask

  // One process runs every transfer; the tasks below only hand it requests.
  int          req_seq = 0;
  int          rsp_seq = 0;
  bit          req_write = 0;
  logic [15:0] req_addr = '0;
  logic [31:0] req_data = '0;
  logic [3:0]  req_strb = '0;
  int          req_lead = 0;
  logic [31:0] rsp_data = '0;
  logic [1:0]  rsp_resp = '0;
  bit          rsp_done = 0;

  initial begin
    forever begin
      wait (req_seq != rsp_seq);
      if (req_write) engine_write(req_addr, req_data, req_strb, req_lead, rsp_resp, rsp_done);
      else engine_read(req_addr, rsp_data, rsp_resp, rsp_done);
      rsp_seq = req_seq;
    end
  end

  task automatic axi_write_full(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int aw_lead, output logic [1:0] resp, output bit done);
    wait (!axi_busy);
    axi_busy = 1;
    req_write = 1;
    req_addr = addr;
    req_data = data;
    req_strb = strb;
    req_lead = aw_lead;
    req_seq = req_seq + 1;
    wait (rsp_seq == req_seq);
    resp = rsp_resp;
    done = rsp_done;
    axi_busy = 0;
  endtask

  task automatic axi_read_full(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                               output bit done);
    wait (!axi_busy);
    axi_busy = 1;
    req_write = 0;
    req_addr = addr;
    req_seq = req_seq + 1;
    wait (rsp_seq == req_seq);
    data = rsp_data;
    resp = rsp_resp;
    done = rsp_done;
    axi_busy = 0;
  endtask

  task automatic wr(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_write_full(addr, data, 4'hF, 0, resp, done);
    if (!done) fail($sformatf("write to %h aborted", addr));
    if (resp != OKAY) fail($sformatf("write to %h answered %b, expected OKAY", addr, resp));
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_read_full(addr, data, resp, done);
    if (!done) fail($sformatf("read of %h aborted", addr));
    if (resp != OKAY) fail($sformatf("read of %h answered %b, expected OKAY", addr, resp));
  endtask

  task automatic expect_rd(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    rd(addr, data);
    if (data !== value) fail($sformatf("%s: read %h gave %h, expected %h", what, addr, data, value));
  endtask

  task automatic expect_resp_wr(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input logic [1:0] want, input string what);
    logic [1:0] resp;
    bit done;
    axi_write_full(addr, data, strb, 0, resp, done);
    if (!done || resp !== want) fail($sformatf("%s: write %h answered %b, expected %b", what, addr, resp, want));
  endtask

  task automatic expect_resp_rd(input logic [15:0] addr, input logic [1:0] want, input logic [31:0] value,
                                input string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axi_read_full(addr, data, resp, done);
    if (!done || resp !== want || data !== value)
      fail($sformatf("%s: read %h answered %b data %h, expected %b data %h", what, addr, resp, data, want, value));
  endtask

  function automatic logic [15:0] ch_addr(input int ch, input logic [15:0] offset);
    return 16'h1000 + 16'(ch) * 16'h1000 + offset;
  endfunction

  // DELAY REGISTERS
  task automatic set_delay(input int ch, input int value);
    int lo;
    lo = cyc;
    wr(A_DELAY + 16'(4 * ch), 32'(value));
    if (dly_n[ch] < MAX_EVENTS) begin
      dly_lo[ch*MAX_EVENTS + dly_n[ch]] = lo;
      dly_hi[ch*MAX_EVENTS + dly_n[ch]] = cyc + 8;
      dly_val[ch*MAX_EVENTS + dly_n[ch]] = value;
      dly_n[ch]++;
    end
    dly_now[ch] = value;
  endtask

  task automatic delay_event(input int ch, input int value, input int lo, input int hi);
    if (dly_n[ch] >= MAX_EVENTS) fail("too many delay changes in one segment");
    dly_lo[ch*MAX_EVENTS + dly_n[ch]] = lo;
    dly_hi[ch*MAX_EVENTS + dly_n[ch]] = hi;
    dly_val[ch*MAX_EVENTS + dly_n[ch]] = value;
    dly_n[ch]++;
    dly_now[ch] = value;
  endtask

  task automatic delay_timeline_start();
    for (int ch = 0; ch < 4; ch++) begin
      dly_init[ch] = dly_now[ch];
      dly_n[ch] = 0;
    end
  endtask

  // CASE FILES
  function automatic int open_read(input string path);
    int fd;
    fd = $fopen(path, "r");
    return fd;
  endfunction

  task automatic load_case(input string name);
    int          fd;
    string       line;
    string       key;
    int          value;
    int          eq;
    int          got;
    logic [15:0] a;
    logic [31:0] d;
    string       path;
    case_dir = {cases_root, "/", name};
    meta.delete();
    fd = open_read({case_dir, "/meta.txt"});
    if (fd == 0) fail({"cannot open ", case_dir, "/meta.txt"});
    while (!$feof(fd)) begin
      line = "";
      got = $fgets(line, fd);
      if (got == 0) break;
      eq = -1;
      for (int i = 0; i < line.len(); i++) if (line.getc(i) == "=" && eq < 0) eq = i;
      if (eq <= 0) continue;
      key = line.substr(0, eq - 1);
      value = line.substr(eq + 1, line.len() - 1).atoi();
      meta[key] = value;
    end
    $fclose(fd);
    foreach (meta[k]) note($sformatf("%s %s=%0d", name, k, meta[k]));
    if (!meta.exists("n_words") || !meta.exists("n_expect") || !meta.exists("frm_first") ||
        !meta.exists("frm_period") || !meta.exists("trim") || !meta.exists("k"))
      fail({case_dir, "/meta.txt lacks a required key"});
    n_words = meta["n_words"];
    n_expect = meta["n_expect"];
    frm_first = meta["frm_first"];
    frm_period = meta["frm_period"];
    meta_trim = meta["trim"];
    if (meta["k"] != K_START) fail("case start constant differs from the specification's");
    if (n_words > MAX_WORDS || n_expect > MAX_EXPECT) fail("case longer than the bench's arrays");

    // lanes
    for (int n = 0; n < 4; n++) begin
      path = $sformatf("%s/lane%0d.hex", case_dir, n);
      fd = open_read(path);
      if (fd == 0) fail({"cannot open ", path});
      $fclose(fd);
      $readmemh(path, lane_mem, n * MAX_WORDS, n * MAX_WORDS + n_words - 1);
    end

    // register writes
    cfg_n = 0;
    fd = open_read({case_dir, "/config.hex"});
    if (fd == 0) fail({"cannot open ", case_dir, "/config.hex"});
    while (!$feof(fd) && cfg_n < 256) begin
      got = $fscanf(fd, "%h %h\n", a, d);
      if (got != 2) break;
      cfg_addr[cfg_n] = a;
      cfg_data[cfg_n] = d;
      cfg_n++;
    end
    $fclose(fd);

    // estimate streams, one per FRM word the lanes can lock to
    n_cand = 0;
    for (int f = meta.exists("cand_first") ? meta["cand_first"] : frm_first; f < n_words && n_cand < MAX_CAND; f += frm_period) begin
      path = $sformatf("%s/expect0_f%0d.hex", case_dir, f);
      fd = open_read(path);
      if (fd == 0) continue;
      $fclose(fd);
      cand_f[n_cand] = f;
      for (int ch = 0; ch < 4; ch++) begin
        int base;
        base = (ch * MAX_CAND + n_cand) * MAX_EXPECT;
        path = $sformatf("%s/expect%0d_f%0d.hex", case_dir, ch, f);
        fd = open_read(path);
        if (fd == 0) fail({"cannot open ", path});
        $fclose(fd);
        for (int t = 0; t < n_expect; t++) exp_mem[base + t] = 'x;
        $readmemh(path, exp_mem, base, base + n_expect - 1);
        exp_first_nz[ch * MAX_CAND + n_cand] = -1;
        for (int t = 0; t < n_expect; t++) begin
          if ($isunknown(exp_mem[base + t])) fail({path, " is shorter than n_expect"});
          if (exp_first_nz[ch * MAX_CAND + n_cand] < 0 && exp_mem[base + t] != 0)
            exp_first_nz[ch * MAX_CAND + n_cand] = t;
        end
      end
      n_cand++;
    end
    if (n_cand == 0) fail({"no estimate stream in ", case_dir});
    note($sformatf("case %s: %0d words, %0d register writes, %0d start candidates, %0d estimates each",
                   name, n_words, cfg_n, n_cand, n_expect));
  endtask

  function automatic int meta_get(input string key);
    if (!meta.exists(key)) begin
      $display("BENCH FAIL: %s/meta.txt lacks %s", case_dir, key);
      $finish;
    end
    return meta[key];
  endfunction

  // The channel registers are held in reset with the core, so the case's writes follow the release.
  task automatic apply_config();
    for (int i = 0; i < cfg_n; i++) begin
      if (cfg_addr[i] >= A_DELAY && cfg_addr[i] < A_DELAY + 16) begin
        set_delay((cfg_addr[i] - A_DELAY) / 4, cfg_data[i]);
      end else if (cfg_addr[i] == A_COMMIT) begin
        for (int ch = 0; ch < 4; ch++) wait_ready(ch, 400);
        wr(cfg_addr[i], cfg_data[i]);
      end else begin
        wr(cfg_addr[i], cfg_data[i]);
      end
    end
  endtask

  // RESET SEQUENCES
  task automatic drive_idle();
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
  endtask

  // Both resets asserted together between edges and released after their own lengths.
  task automatic full_reset(input int core_len, input int axi_len);
    wait_cycles(1);
    #(1.3);
    judging = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    #(axi_len * period_ns + 0.2);
    axi_rst_n = 1;
    #((core_len - axi_len) * period_ns);
    core_rst_n = 1;
    dly_now = '{0, 0, 0, 0};
    delay_timeline_start();
    wait_cycles(1);
    judging = 1;
  endtask

  task automatic core_pulse(input int len);
    wait_cycles(1);
    #(1.7);
    core_rst_n = 0;
    #(len * period_ns + 0.2);
    core_rst_n = 1;
  endtask

  task automatic axi_pulse(input int len);
    wait_cycles(1);
    #(2.3);
    axi_rst_n = 0;
    for (int ch = 0; ch < 4; ch++) if (dly_now[ch] != 0) delay_event(ch, 0, cyc, cyc + 16);
    #(len * period_ns + 0.2);
    axi_rst_n = 1;
  endtask

  task automatic release_core();
    wait_cycles(1);
    #(2.1);
    core_rst_n = 1;
  endtask

  // Full reset, the case's configuration, lanes started from word 0.
  task automatic bring_up(input bit clear_hist);
    lanes_idle();
    full_reset(20, 10);
    wait_cycles(4);
    configure(clear_hist);
    lanes_start();
  endtask

  task automatic configure(input bit clear_hist);
    read_taps();
    if (clear_hist) hist_clear_all();
    apply_config();
    delay_timeline_start();
  endtask

  task automatic hist_clear_all();
    logic [31:0] data;
    int start;
    wr(BROADCAST + C_HIST_CTRL, 32'h2);
    start = cyc;
    for (int ch = 0; ch < 4; ch++) begin
      forever begin
        rd(ch_addr(ch, C_HIST_STATUS), data);
        if (!data[0]) break;
        if (cyc - start > 600) fail($sformatf("histogram clear of channel %0d not finished", ch));
      end
    end
  endtask

  task automatic read_taps();
    logic [31:0] data;
    rd(ch_addr(0, C_INFO), data);
    taps = data[7:0];
    if (taps < 6 || taps > 10) fail($sformatf("CH_INFO gives %0d taps, outside 6 to 10", taps));
    if (taps != meta_get("taps")) fail($sformatf("CH_INFO gives %0d taps, the vectors are for %0d", taps, meta_get("taps")));
  endtask

  // STREAM CHECK
  function automatic int delay_at(input int ch, input int c, input int pick);
    int d;
    d = dly_init[ch];
    for (int e = 0; e < dly_n[ch]; e++) begin
      if (c > dly_hi[ch*MAX_EVENTS + e]) d = dly_val[ch*MAX_EVENTS + e];
      else if (c >= dly_lo[ch*MAX_EVENTS + e] && pick == 1) d = dly_val[ch*MAX_EVENTS + e];
    end
    return d;
  endfunction

  function automatic logic [15:0] stream_word(input int ch, input int j, input int idx);
    if (idx < 0) return 16'h0000;
    return exp_mem[(ch * MAX_CAND + j) * MAX_EXPECT + idx];
  endfunction

  // Counts mismatches of channel ch against candidate j with stream word 0 at zero-delay cycle o0.
  // A cycle inside a delay change window may show either delay.
  function automatic int mismatches(input int ch, input int j, input int o0, input int c_lo, input int c_hi,
                                    input bit show, output int checked);
    int bad;
    int d0;
    int d1;
    int i0;
    int i1;
    logic [15:0] got;
    bad = 0;
    checked = 0;
    for (int c = c_lo; c < c_hi; c++) begin
      d0 = delay_at(ch, c, 0);
      d1 = delay_at(ch, c, 1);
      i0 = c - o0 - d0;
      i1 = c - o0 - d1;
      if (i0 >= n_expect && i1 >= n_expect) continue;
      got = rec[ch*MAX_CYCLES + c];
      checked++;
      if ((i0 < n_expect && got == stream_word(ch, j, i0)) || (i1 < n_expect && got == stream_word(ch, j, i1)))
        continue;
      bad++;
      if (show && bad <= 8)
        $display("  mismatch: channel %0d word %0d (cycle %0d, delay %0d): expected %h, got %h (words before and after %h %h)",
                 ch, i0, c, d0, (i0 < n_expect) ? stream_word(ch, j, i0) : 16'hxxxx, got,
                 stream_word(ch, j, i0 - 1), (i0 + 1 < n_expect) ? stream_word(ch, j, i0 + 1) : 16'hxxxx);
    end
    return bad;
  endfunction

  // Finds the start candidate and the alignment of every channel over cycles [c_lo, c_hi), checks
  // every word, and returns the latency of each channel from its lane pins.
  task automatic check_stream(input int c_lo, input int c_hi, input string what, input int trim,
                              input bit need_equal);
    int fn;
    int best_bad;
    int best_j;
    int best_o0;
    int bad;
    int checked;
    int o0;
    int w0;
    int first;
    if (c_hi > cyc) c_hi = cyc;
    for (int ch = 0; ch < 4; ch++) begin
      if (!check_chans[ch]) continue;
      fn = -1;
      for (int c = c_lo; c < c_hi && fn < 0; c++) if (rec[ch*MAX_CYCLES + c] != 0) fn = c;
      if (fn < 0) fail($sformatf("%s: channel %0d shows no estimate in cycles %0d to %0d", what, ch, c_lo, c_hi));
      best_bad = -1;
      best_j = -1;
      best_o0 = 0;
      for (int j = 0; j < n_cand; j++) begin
        if (exp_first_nz[ch * MAX_CAND + j] < 0) continue;
        w0 = cand_f[j] + K_START + trim;
        if (w0 >= n_words || cap_cyc[ch*MAX_WORDS + w0] < 0) continue;
        for (int lat = 8; lat <= 64; lat++) begin
          o0 = cap_cyc[ch*MAX_WORDS + w0] + lat;
          bad = mismatches(ch, j, o0, c_lo, c_hi, 0, checked);
          if (checked < 64) continue;
          if (best_bad < 0 || bad < best_bad) begin
            best_bad = bad;
            best_j = j;
            best_o0 = o0;
          end
        end
      end
      if (best_j < 0) fail($sformatf("%s: channel %0d has no candidate with a nonzero estimate", what, ch));
      bad = mismatches(ch, best_j, best_o0, c_lo, c_hi, best_bad != 0, checked);
      if (bad != 0) begin
        $display("ERROR: %s: channel %0d, %0d of %0d words differ from the model (closest start FRM word %0d)",
                 what, ch, bad, checked, cand_f[best_j]);
        errors++;
        continue;
      end
      if (checked < 64) fail($sformatf("%s: channel %0d checked only %0d words", what, ch, checked));
      rec_f[ch] = cand_f[best_j];
      rec_o0[ch] = best_o0;
      w0 = cand_f[best_j] + K_START + trim;
      if (cap_cyc[ch*MAX_WORDS + w0] < 0) fail($sformatf("%s: lane %0d word %0d never captured", what, ch, w0));
      rec_lat[ch] = best_o0 - cap_cyc[ch*MAX_WORDS + w0];
      note($sformatf("%s: channel %0d matches the model on %0d words, start FRM word %0d, first word at cycle %0d, latency %0d",
                     what, ch, checked, rec_f[ch], best_o0, rec_lat[ch]));
    end
    if (errors != 0) fail($sformatf("%s: estimates differ from the model", what));
    first = -1;
    for (int ch = 0; ch < 4; ch++) begin
      if (!check_chans[ch]) continue;
      if (first < 0) first = ch;
      if (rec_o0[ch] != rec_o0[first] || rec_f[ch] != rec_f[first])
        fail($sformatf("%s: channel %0d starts at cycle %0d from FRM word %0d, channel %0d at %0d from %0d",
                       what, ch, rec_o0[ch], rec_f[ch], first, rec_o0[first], rec_f[first]));
      if (need_equal && rec_lat[ch] != rec_lat[first])
        fail($sformatf("%s: latency %0d on channel %0d, %0d on channel %0d", what, rec_lat[ch], ch, rec_lat[first], first));
    end
  endtask

  function automatic int max_latency();
    int m;
    m = -1;
    for (int ch = 0; ch < 4; ch++) if (check_chans[ch] && rec_lat[ch] > m) m = rec_lat[ch];
    return m;
  endfunction

  // Waits until the stream of the running case has been delivered, or n cycles.
  task automatic run_stream(input int limit);
    int stop_at;
    stop_at = lane_c0 + n_words + 60;
    if (stop_at > cyc + limit) stop_at = cyc + limit;
    while (cyc < stop_at) wait_cycles(1);
  endtask

  task automatic print_lane_status(input string what);
    logic [31:0] data;
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_LANE_STATUS), data);
      note($sformatf("%s: lane %0d occ_min %0d occ_max %0d frm_seen %0d started %0d overflow %0d underflow %0d slip %0d",
                     what, ch, data[12:8], data[20:16], data[3], data[4], data[0], data[1], data[2]));
    end
  endtask

  task automatic check_lane_flags(input string what, input logic [3:0] lanes);
    logic [31:0] data;
    for (int ch = 0; ch < 4; ch++) begin
      if (!lanes[ch]) continue;
      rd(ch_addr(ch, C_LANE_STATUS), data);
      if (data[2:0] != 0)
        fail($sformatf("%s: lane %0d flags overflow %0d underflow %0d slip %0d", what, ch, data[0], data[1], data[2]));
      if (!data[3] || !data[4]) fail($sformatf("%s: lane %0d not started (frm_seen %0d started %0d)", what, ch, data[3], data[4]));
      if (data[12:8] > data[20:16] || data[20:16] > 16)
        fail($sformatf("%s: lane %0d occupancy %0d to %0d", what, ch, data[12:8], data[20:16]));
    end
  endtask

  // TEMPLATE ARITHMETIC
  function automatic int rho_of(input int h [10], input int n_taps, input int m);
    int r0;
    int rm;
    longint q;
    r0 = 0;
    rm = 0;
    for (int j = 0; j < n_taps; j++) r0 += h[j] * h[j];
    for (int j = 0; j + m < n_taps; j++) rm += h[j] * h[j + m];
    if (r0 == 0) return 0;
    q = (longint'(rm) * 1024) / r0;
    return int'(q);
  endfunction

  task automatic wait_ready(input int ch, input int limit);
    logic [31:0] data;
    int start;
    start = cyc;
    forever begin
      rd(ch_addr(ch, C_TMPL_STATUS), data);
      if (data[0]) break;
      if (cyc - start > limit) fail($sformatf("tmpl_ready of channel %0d not set within %0d cycles", ch, limit));
    end
  endtask

  // TAIL CHECK
  // Used where the stream starts before the case's registers are in place: the start is not
  // compared, and the alignment is searched over the latency instead of taken from the first word.
  task automatic check_tail(input int c_lo, input int c_hi, input string what, input int trim,
                            input int skip, input logic [3:0] chans);
    int found;
    int bad;
    int nonzero;
    int idx;
    int o0;
    int w0;
    logic [15:0] got;
    if (c_hi > cyc) c_hi = cyc;
    for (int ch = 0; ch < 4; ch++) begin
      if (!chans[ch]) continue;
      found = 0;
      for (int j = 0; j < n_cand && !found; j++) begin
        w0 = cand_f[j] + K_START + trim;
        if (w0 >= n_words || cap_cyc[ch*MAX_WORDS + w0] < 0) continue;
        for (int lat = 8; lat <= 64 && !found; lat++) begin
          o0 = cap_cyc[ch*MAX_WORDS + w0] + lat;
          bad = 0;
          nonzero = 0;
          for (int c = c_lo; c < c_hi && bad == 0; c++) begin
            idx = c - o0 - dly_init[ch] + trim - meta_trim;
            if (idx < skip || idx >= n_expect) continue;
            got = rec[ch*MAX_CYCLES + c];
            if (got != stream_word(ch, j, idx)) bad++;
            if (got != 0) nonzero++;
          end
          if (bad == 0 && nonzero >= 16) begin
            found = 1;
            rec_f[ch] = cand_f[j];
            rec_o0[ch] = o0;
            rec_lat[ch] = lat;
          end
        end
      end
      if (!found) fail($sformatf("%s: channel %0d matches no start and latency after its first %0d words", what, ch, skip));
      note($sformatf("%s: channel %0d matches the model after word %0d, start FRM word %0d, latency %0d",
                     what, ch, skip, rec_f[ch], rec_lat[ch]));
    end
  endtask

  // RATE COUNTERS
  // One window covers the whole stream, so its totals equal the model's, plus the peaks that
  // register operations displaced.
  task automatic check_rates(input int release_cyc, input int window, input string what, input int displaced);
    logic [31:0] data;
    int fd;
    int value;
    int want [3];
    int stream_end;
    stream_end = rec_o0[0] + n_expect + 8;
    if (stream_end >= release_cyc + window)
      fail($sformatf("%s: the rate window ends at %0d, before the stream at %0d", what, release_cyc + window, stream_end));
    while (cyc < release_cyc + window + 8) wait_cycles(1);
    expect_rd(A_RATE_SEQ, 1, {what, ": RATE_SEQ after one window"});
    for (int ch = 0; ch < 4; ch++) begin
      fd = open_read($sformatf("%s/events%0d.txt", case_dir, ch));
      if (fd == 0) fail($sformatf("cannot open %s/events%0d.txt", case_dir, ch));
      if ($fscanf(fd, "peaks=%d\n", want[0]) != 1) fail("events file unreadable");
      if ($fscanf(fd, "lost=%d\n", want[1]) != 1) fail("events file unreadable");
      if ($fscanf(fd, "resid=%d\n", want[2]) != 1) fail("events file unreadable");
      $fclose(fd);
      want[1] += displaced;
      for (int e = 0; e < 3; e++) begin
        rd(A_RATE + 16'(16 * ch + 4 * e), data);
        if (data != 32'(want[e]))
          fail($sformatf("%s: RATE%0d_%0d is %0d, the model counts %0d", what, ch, e, data, want[e]));
      end
      note($sformatf("%s: channel %0d rate totals %0d peaks, %0d lost, %0d unresolved match the model",
                     what, ch, want[0], want[1], want[2]));
    end
  endtask

  // HISTOGRAM READS
  task automatic hist_read(input int ch, input int bin_index, output logic [31:0] value);
    wr(ch_addr(ch, C_HIST_ADDR), 32'(bin_index));
    rd(ch_addr(ch, C_HIST_DATA), value);
  endtask

  // Compares the bins that the model fills, and a spread of empty ones.
  task automatic check_hist_file(input string what, input bit all_bins);
    logic [31:0] want [256];
    logic [31:0] got;
    int checked;
    string path;
    for (int ch = 0; ch < 4; ch++) begin
      path = $sformatf("%s/hist%0d.hex", case_dir, ch);
      if (open_read(path) == 0) fail({"cannot open ", path});
      $readmemh(path, want);
      checked = 0;
      for (int b = 0; b < 256; b++) begin
        if (!all_bins && want[b] == 0 && (b % 37) != 5) continue;
        hist_read(ch, b, got);
        checked++;
        if (got != want[b])
          fail($sformatf("%s: histogram channel %0d bin %0d holds %0d, the model %0d", what, ch, b, got, want[b]));
      end
      note($sformatf("%s: channel %0d histogram matches the model on %0d bins", what, ch, checked));
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int c_lo;
    int release_cyc;
    int window;
    int matched;
    int checked;
    int w_lo;
    int w_hi;
    real spc;
    load_case("workload");
    lane_phase = '{0.9, 2.6, 4.4, 6.1};
    lane_duty = '{0.45, 0.55, 0.50, 0.45};
    lanes_clocks_on();
    lanes_idle();
    axi_only_up(10);
    window = n_words + 2600;
    wr(A_RATE_WINDOW, 32'(window));
    release_core();
    release_cyc = cyc;
    wait_cycles(4);
    configure(0);
    c_lo = cyc;
    lanes_start();
    run_stream(MAX_CYCLES);
    check_stream(c_lo, cyc, "workload", meta_trim, 1);

    // steady state: every cycle after all four streams have started
    w_lo = rec_o0[0];
    w_hi = rec_o0[0] + n_expect;
    matched = 0;
    for (int ch = 0; ch < 4; ch++) begin
      matched += 0;
      for (int c = w_lo; c < w_hi; c++) if (rec[ch*MAX_CYCLES + c] == stream_word(ch, 0, c - rec_o0[ch])) matched++;
    end
    spc = 2.0 * matched / (w_hi - w_lo);
    for (int ch = 0; ch < 4; ch++) $display("FIGURE latency_cycles_ch%0d %0d", ch, rec_lat[ch]);
    $display("FIGURE latency_cycles %0d", max_latency());
    $display("FIGURE samples_per_cycle %0.3f", spc);
    if (max_latency() > 36) fail($sformatf("latency %0d exceeds 36 cycles", max_latency()));
    if (spc < 8.0) fail($sformatf("%0.3f samples per cycle", spc));
    print_lane_status("workload");
    check_lane_flags("workload", 4'hF);
    check_rates(release_cyc, window, "workload", 0);
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic test_reset_core();
    int c_lo;
    int lat_before;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    bit started;
    int t_valid;
    load_case("reset_core");
    lanes_clocks_on();
    bring_up(0);
    c_lo = cyc;
    while (cyc < lane_c0 + frm_first + K_START + 300) wait_cycles(1);
    set_delay(1, 2);
    wr(A_RATE_WINDOW, 32'd777);
    check_stream(c_lo, cyc, "before the core reset", meta_trim, 1);
    lat_before = max_latency();

    // a channel read in the register bus when the core reset asserts
    done = 0;
    done = 0;
    fork
      axi_read_full(ch_addr(2, C_PEAK_THR), data, resp, done);
    join_none
    wait (out_r == 1);
    #(1.0);
    core_rst_n = 0;
    wait (done);
    if (resp != SLVERR || data != 0)
      fail($sformatf("read outstanding at the core reset answered %b data %h, expected SLVERR and 0", resp, data));
    note("read outstanding at the core reset answered SLVERR");

    // global registers during the core reset
    wait_cycles(10);
    expect_rd(A_LANE_MASK, 32'hF, "LANE_MASK in the core reset");
    expect_rd(A_RATE_WINDOW, 32'd777, "RATE_WINDOW kept in the core reset");
    expect_rd(A_DELAY + 4, 32'd2, "DELAY1 kept in the core reset");
    expect_rd(A_SYNC_STATUS, 32'h0, "SYNC_STATUS in the core reset");
    expect_rd(A_RATE_SEQ, 32'h0, "RATE_SEQ in the core reset");
    expect_rd(A_RATE + 4, 32'h0, "RATE0_1 in the core reset");

    // the longest delay over a memory that still holds the words from before the reset
    for (int ch = 0; ch < 4; ch++) if (ch != 1) set_delay(ch, 255);

    // a channel write waits through the reset, with VALID up in the first cycle after it
    done = 0;
    fork
      axi_write_full(ch_addr(3, C_HIST_ADDR), 32'h5A, 4'hF, 0, resp, done);
    join_none
    wait_cycles(30);
    if (done) fail("channel write completed during the core reset");
    release_core();
    t_valid = cyc;
    wait (done);
    if (resp != OKAY) fail("channel write held over the core reset not answered OKAY");
    note($sformatf("channel write held over the reset done %0d cycles after the release", cyc - t_valid));
    expect_rd(ch_addr(3, C_HIST_ADDR), 32'h5A, "write held over the core reset");
    expect_rd(ch_addr(2, C_PEAK_THR), 32'd200, "PEAK_THR back to its reset value");
    expect_rd(A_DELAY + 4, 32'd2, "DELAY1 after the core reset");

    // the lanes kept running; the stream resumes at the next FRM
    configure(0);
    while (cyc < t_valid + 262) wait_cycles(1);
    for (int c = t_valid; c < t_valid + 260; c++)
      for (int ch = 0; ch < 4; ch++)
        if (rec[ch*MAX_CYCLES + c] != 0)
          fail($sformatf("channel %0d port shows %h %0d cycles after the core reset, before any word arrived",
                         ch, rec[ch*MAX_CYCLES + c], c - t_valid));
    for (int ch = 0; ch < 4; ch++) if (ch != 1) set_delay(ch, 0);
    c_lo = cyc;
    run_to_next_stream(c_lo);
    check_stream(c_lo, cyc, "after the core reset", meta_trim, 1);
    if (max_latency() != lat_before && max_latency() != lat_before + 1)
      fail($sformatf("latency %0d after the core reset, %0d before", max_latency(), lat_before));
    check_lane_flags("after the core reset", 4'hF);
  endtask

  // Waits for the stream of the next FRM after cycle c and 300 of its words.
  task automatic run_to_next_stream(input int c);
    int next;
    next = -1;
    for (int j = 0; j < n_cand && next < 0; j++) if (lane_c0 + cand_f[j] > c + 4) next = cand_f[j];
    if (next < 0) fail("no FRM left in the case");
    while (cyc < lane_c0 + next + K_START + 340) wait_cycles(1);
  endtask

  // AXI RESET IN MID-TRAFFIC
  task automatic test_reset_axi();
    int c_lo;
    int t_rel;
    logic [31:0] data;
    logic [31:0] peak;
    logic [1:0] resp;
    bit done;
    load_case("reset_axi");
    lanes_clocks_on();
    bring_up(0);
    c_lo = cyc;
    wr(ch_addr(3, C_HIST_ADDR), 32'h33);
    wr(ch_addr(0, C_HIST_ADDR), 32'h11);
    rd(ch_addr(1, C_PEAK_THR), peak);
    set_delay(2, 3);
    wr(A_LANE_MASK, 32'h7);
    wr(A_SYNC_TRIM, 32'h1);
    wr(A_RATE_WINDOW, 32'd4321);
    while (cyc < lane_c0 + frm_first + K_START + 200) wait_cycles(1);

    // a channel read in the core domain when the AXI reset asserts
    done = 0;
    fork
      axi_read_full(ch_addr(1, C_PEAK_THR), data, resp, done);
    join_none
    wait (out_r == 1);
    wait_cycles(3);
    #(0.4);
    axi_rst_n = 0;
    delay_event(2, 0, cyc, cyc + 16);
    wait_cycles(20);
    if (done) fail("read completed across the AXI reset");
    wait (!axi_busy);

    // first cycle after the release
    #(0.9);
    axi_rst_n = 1;
    t_rel = cyc;
    expect_rd(ch_addr(3, C_HIST_ADDR), 32'h33, "first read after the AXI reset");
    note($sformatf("first read after the AXI reset answered %0d cycles after the release", cyc - t_rel));
    expect_rd(A_LANE_MASK, 32'hF, "LANE_MASK after the AXI reset");
    expect_rd(A_SYNC_TRIM, 32'h0, "SYNC_TRIM after the AXI reset");
    expect_rd(A_DELAY + 8, 32'h0, "DELAY2 after the AXI reset");
    expect_rd(A_RATE_WINDOW, 32'd140000, "RATE_WINDOW after the AXI reset");
    expect_rd(ch_addr(1, C_PEAK_THR), peak, "channel register kept through the AXI reset");

    // a channel write in the core domain when the AXI reset asserts
    done = 0;
    fork
      axi_write_full(ch_addr(0, C_HIST_ADDR), 32'h44, 4'hF, 0, resp, done);
    join_none
    wait (out_w == 1);
    wait_cycles(3);
    #(0.4);
    axi_rst_n = 0;
    wait_cycles(12);
    wait (!axi_busy);
    #(0.9);
    axi_rst_n = 1;
    rd(ch_addr(0, C_HIST_ADDR), data);
    if (data != 32'h44 && data != 32'h11) fail($sformatf("HIST_ADDR reads %h after a write cut by the AXI reset", data));
    expect_rd(ch_addr(3, C_HIST_ADDR), 32'h33, "read after the second AXI reset");

    // the data path never stopped
    while (cyc < lane_c0 + frm_first + K_START + n_expect + 40) wait_cycles(1);
    check_stream(c_lo, cyc, "across the AXI resets", meta_trim, 1);
    check_lane_flags("across the AXI resets", 4'hF);
  endtask

  // Both resets asserted, then the AXI domain alone released.
  task automatic axi_only_up(input int axi_len);
    wait_cycles(1);
    #(1.3);
    judging = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    #(axi_len * period_ns + 0.2);
    axi_rst_n = 1;
    dly_now = '{0, 0, 0, 0};
    delay_timeline_start();
    wait_cycles(1);
    judging = 1;
  endtask

  // REGISTER MAP
  task automatic rw_mask(input logic [15:0] addr, input logic [31:0] ones, input logic [31:0] restore, input string what);
    wr(addr, 32'hFFFF_FFFF);
    expect_rd(addr, ones, {what, " written with all ones"});
    wr(addr, 32'h0);
    expect_rd(addr, 32'h0, {what, " written with zero"});
    wr(addr, restore);
  endtask

  task automatic load_hex_table(input string file, input int count, output logic [11:0] table_out [256]);
    string path;
    path = {case_dir, "/", file};
    if (open_read(path) == 0) fail({"cannot open ", path});
    for (int i = 0; i < 256; i++) table_out[i] = 'x;
    $readmemh(path, table_out, 0, count - 1);
    if ($isunknown(table_out[count - 1])) fail({path, " is short"});
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] first;
    logic [11:0] tmpl_table [256];
    logic [11:0] rho_table [256];
    int n_templates;
    int c_lo;
    int seq0;
    int c0;
    load_case("regs");
    n_templates = meta_get("n_templates");
    load_hex_table("templates.hex", n_templates * meta_get("taps"), tmpl_table);
    load_hex_table("rho_table.hex", n_templates * (meta_get("taps") - 1), rho_table);
    lanes_clocks_on();
    lanes_idle();

    // global reset values, with a short rate window set during the core reset
    axi_only_up(10);
    expect_rd(A_ID, 32'h5046_0001, "ID");
    expect_rd(A_LANE_MASK, 32'hF, "LANE_MASK reset value");
    expect_rd(A_SYNC_TRIM, 32'h0, "SYNC_TRIM reset value");
    expect_rd(A_RATE_WINDOW, 32'd140000, "RATE_WINDOW reset value");
    for (int ch = 0; ch < 4; ch++) expect_rd(A_DELAY + 16'(4 * ch), 32'h0, "DELAY reset value");
    wr(A_RATE_WINDOW, 32'd5);
    release_core();
    wait_cycles(4);
    read_taps();
    expect_rd(A_SYNC_STATUS, 32'h0, "SYNC_STATUS before any FRM");
    expect_rd(A_COMMIT, 32'h0, "COMMIT reads 0");
    for (int e = 0; e < 3; e++) expect_rd(A_RATE + 16'(4 * e), 32'h0, "RATE0 with no traffic");
    expect_rd(16'h001C, 32'h0, "unmapped global offset 0x01C");
    expect_rd(16'h0030, 32'h0, "unmapped global offset 0x030");
    expect_rd(16'h004C, 32'h0, "unmapped global offset 0x04C");
    expect_rd(16'h0080, 32'h0, "unmapped global offset 0x080");
    expect_rd(16'h0FFC, 32'h0, "unmapped global offset 0xFFC");

    // windows below 16 cycles act as 16
    rd(A_RATE_SEQ, data);
    seq0 = data;
    c0 = cyc;
    wait_cycles(320);
    rd(A_RATE_SEQ, data);
    if (int'(data) - seq0 < (cyc - c0) / 16 - 3 || int'(data) - seq0 > (cyc - c0) / 16 + 3)
      fail($sformatf("RATE_SEQ advanced %0d in %0d cycles with RATE_WINDOW 5", int'(data) - seq0, cyc - c0));
    note($sformatf("RATE_SEQ advanced %0d in %0d cycles with RATE_WINDOW 5", int'(data) - seq0, cyc - c0));

    // global fields; LANE_MASK 0 would start the lanes, so the core is held in reset meanwhile
    wr(A_SYNC_STATUS, 32'hFFFF_FFFF);
    expect_rd(A_SYNC_STATUS, 32'h0, "SYNC_STATUS after a write");
    wait_cycles(1);
    core_rst_n = 0;
    rw_mask(A_LANE_MASK, 32'hF, 32'hF, "LANE_MASK");
    release_core();
    wait_cycles(4);
    rw_mask(A_SYNC_TRIM, 32'h3, 32'h0, "SYNC_TRIM");
    for (int ch = 0; ch < 4; ch++) rw_mask(A_DELAY + 16'(4 * ch), 32'hFF, 32'h0, "DELAY");
    wr(A_ID, 32'h0);
    expect_rd(A_ID, 32'h5046_0001, "ID after a write");
    wr(16'h001C, 32'hFFFF_FFFF);
    expect_rd(16'h001C, 32'h0, "unmapped global offset after a write");

    // error responses
    expect_resp_wr(16'h6000, 32'h1, 4'hF, SLVERR, "write at 0x6000");
    expect_resp_wr(16'hFFFC, 32'h1, 4'hF, SLVERR, "write at 0xFFFC");
    expect_resp_rd(16'h6000, SLVERR, 32'h0, "read at 0x6000");
    expect_resp_rd(16'h9004, SLVERR, 32'h0, "read at 0x9004");
    expect_resp_rd(BROADCAST + C_PEAK_THR, SLVERR, 32'h0, "broadcast read");
    expect_resp_wr(A_LANE_MASK, 32'h0, 4'h1, SLVERR, "global write with WSTRB 0001");
    expect_resp_wr(A_LANE_MASK, 32'h0, 4'h0, SLVERR, "global write with WSTRB 0000");
    expect_rd(A_LANE_MASK, 32'hF, "LANE_MASK after refused writes");
    expect_resp_wr(ch_addr(1, C_PEAK_THR), 32'h55, 4'hE, SLVERR, "channel write with WSTRB 1110");
    expect_resp_wr(BROADCAST + C_PEAK_THR, 32'h55, 4'h7, SLVERR, "broadcast write with WSTRB 0111");
    expect_rd(ch_addr(1, C_PEAK_THR), 32'd200, "PEAK_THR after refused writes");

    // channel reset values
    for (int ch = 0; ch < 4; ch++) begin
      expect_rd(ch_addr(ch, C_INFO), 32'(taps), "CH_INFO");
      expect_rd(ch_addr(ch, C_LANE_STATUS), 32'h0, "LANE_STATUS reset value");
      expect_rd(ch_addr(ch, C_BL_CFG), 32'h0014_4043, "BL_CFG reset value");
      expect_rd(ch_addr(ch, C_PEAK_THR), 32'd200, "PEAK_THR reset value");
      expect_rd(ch_addr(ch, C_EST_CFG), 32'h0004_0410, "EST_CFG reset value");
      expect_rd(ch_addr(ch, C_TMPL_STATUS), 32'h1, "TMPL_STATUS reset value");
      expect_rd(ch_addr(ch, C_SNAP_CTRL), 32'h0, "SNAP_CTRL reset value");
      expect_rd(ch_addr(ch, C_SNAP_STATUS), 32'h0, "SNAP_STATUS reset value");
      expect_rd(ch_addr(ch, C_SNAP_ADDR), 32'h0, "SNAP_ADDR reset value");
      expect_rd(ch_addr(ch, C_HIST_CTRL), 32'h0, "HIST_CTRL reset value");
      expect_rd(ch_addr(ch, C_HIST_STATUS), 32'h0, "HIST_STATUS reset value");
      expect_rd(ch_addr(ch, C_HIST_ADDR), 32'h0, "HIST_ADDR reset value");
    end
    for (int j = 0; j < taps; j++) begin
      expect_rd(ch_addr(3, C_TMPL_SHADOW + 16'(4 * j)), 32'h0, "TMPL_SHADOW reset value");
      expect_rd(ch_addr(3, C_TMPL_ACTIVE + 16'(4 * j)), 32'h0, "TMPL_ACTIVE reset value");
      if (j > 0) expect_rd(ch_addr(3, C_RHO_SHADOW + 16'(4 * j)), 32'h0, "RHO_SHADOW reset value");
    end
    expect_rd(ch_addr(0, 16'h018), 32'h0, "unmapped channel offset 0x018");
    expect_rd(ch_addr(0, C_TMPL_SHADOW + 16'(4 * taps)), 32'h0, "TMPL_SHADOW past the taps");
    expect_rd(ch_addr(0, C_RHO_SHADOW), 32'h0, "RHO_SHADOW_0 is not stored");
    expect_rd(ch_addr(0, 16'h114), 32'h0, "unmapped channel offset 0x114");
    expect_rd(ch_addr(0, 16'h210), 32'h0, "unmapped channel offset 0x210");
    expect_rd(ch_addr(0, 16'hFFC), 32'h0, "unmapped channel offset 0xFFC");
    wr(ch_addr(0, 16'h018), 32'hFFFF_FFFF);
    expect_rd(ch_addr(0, 16'h018), 32'h0, "unmapped channel offset after a write");

    // channel fields
    rw_mask(ch_addr(2, C_BL_CFG), 32'h03FF_FFF7, 32'h0014_4043, "BL_CFG");
    rw_mask(ch_addr(2, C_PEAK_THR), 32'h0000_7FFF, 32'd200, "PEAK_THR");
    rw_mask(ch_addr(2, C_EST_CFG), 32'h000F_0FFF, 32'h0004_0410, "EST_CFG");
    rw_mask(ch_addr(2, C_SNAP_ADDR), 32'hFF, 32'h0, "SNAP_ADDR");
    rw_mask(ch_addr(2, C_HIST_ADDR), 32'hFF, 32'h0, "HIST_ADDR");
    wr(ch_addr(2, C_SNAP_CTRL), 32'hFFFF_FFFE);
    expect_rd(ch_addr(2, C_SNAP_CTRL), 32'h2, "SNAP_CTRL mode");
    wr(ch_addr(2, C_SNAP_CTRL), 32'h0);
    wr(ch_addr(2, C_HIST_CTRL), 32'h1);
    expect_rd(ch_addr(2, C_HIST_CTRL), 32'h1, "HIST_CTRL enable");
    wr(ch_addr(2, C_HIST_CTRL), 32'h0);
    wr(ch_addr(1, C_INFO), 32'h0);
    expect_rd(ch_addr(1, C_INFO), 32'(taps), "CH_INFO after a write");
    wr(ch_addr(1, C_TMPL_ACTIVE), 32'h1F);
    expect_rd(ch_addr(1, C_TMPL_ACTIVE), 32'h0, "TMPL_ACTIVE after a write");
    wr(BROADCAST + C_PEAK_THR, 32'h1234);
    for (int ch = 0; ch < 4; ch++) expect_rd(ch_addr(ch, C_PEAK_THR), 32'h1234, "PEAK_THR after a broadcast write");
    wr(ch_addr(0, C_TMPL_SHADOW), 32'hFFFF_FFFF);
    expect_rd(ch_addr(0, C_TMPL_SHADOW), 32'h3F, "TMPL_SHADOW_0 written with all ones");

    // autocorrelation of the test templates, four channels at a time
    // RHO_SHADOW is compared only once tmpl_ready is set. The interface leaves its values during a
    // computation open, so the order in which the lags are filled is not checked.
    for (int round = 0; round < 2; round++) begin
      for (int ch = 0; ch < 4; ch++) begin
        for (int j = 0; j < taps; j++)
          wr(ch_addr(ch, C_TMPL_SHADOW + 16'(4 * j)), 32'(tmpl_table[(4 * round + ch) * taps + j]));
      end
      for (int ch = 0; ch < 4; ch++) begin
        wait_ready(ch, 600);
        for (int m = 1; m < taps; m++) begin
          rd(ch_addr(ch, C_RHO_SHADOW + 16'(4 * m)), data);
          if (data !== 32'(rho_table[(4 * round + ch) * (taps - 1) + m - 1]))
            fail($sformatf("RHO_SHADOW_%0d of test template %0d on channel %0d reads %h, the model %h",
                           m, 4 * round + ch, ch, data, rho_table[(4 * round + ch) * (taps - 1) + m - 1]));
        end
      end
      note($sformatf("rho of test templates %0d to %0d matches the model", 4 * round, 4 * round + 3));
    end

    // tap and rho offsets past the template read 0 while the others hold values
    for (int j = taps; j < 16; j++) begin
      wr(ch_addr(0, C_TMPL_SHADOW + 16'(4 * j)), 32'h15);
      expect_rd(ch_addr(0, C_TMPL_SHADOW + 16'(4 * j)), 32'h0, "TMPL_SHADOW past the taps");
      expect_rd(ch_addr(0, C_TMPL_ACTIVE + 16'(4 * j)), 32'h0, "TMPL_ACTIVE past the taps");
      expect_rd(ch_addr(0, C_RHO_SHADOW + 16'(4 * j)), 32'h0, "RHO_SHADOW past the taps");
    end
    wait_ready(0, 300);
    for (int m = 1; m < taps; m++)
      expect_rd(ch_addr(0, C_RHO_SHADOW + 16'(4 * m)), 32'(rho_table[4 * taps - 4 + m - 1]), "RHO_SHADOW after writes past the taps");

    // commit, a commit inside the hold, and the W1C flag
    wr(A_COMMIT, 32'h1);
    wr(A_COMMIT, 32'h1);
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_TMPL_STATUS), data);
      if (data[2:1] != 2'b11) fail($sformatf("TMPL_STATUS %h on channel %0d after a commit and a refused one", data, ch));
      for (int j = 0; j < taps; j++)
        expect_rd(ch_addr(ch, C_TMPL_ACTIVE + 16'(4 * j)), 32'(tmpl_table[(4 + ch) * taps + j]), "TMPL_ACTIVE after the commit");
    end
    wr(ch_addr(2, C_TMPL_STATUS), 32'h3);
    rd(ch_addr(2, C_TMPL_STATUS), data);
    if (data[2:1] != 2'b11) fail($sformatf("TMPL_STATUS %h after writing 0 to commit_refused", data));
    wr(ch_addr(2, C_TMPL_STATUS), 32'h4);
    rd(ch_addr(2, C_TMPL_STATUS), data);
    if (data[2] || !data[1]) fail($sformatf("TMPL_STATUS %h after the W1C write", data));
    for (int ch = 0; ch < 4; ch++) wait_ready(ch, 300);

    // core reset: global registers keep their values, channel registers return to reset
    wr(A_DELAY + 12, 32'h0);
    core_pulse(20);
    wait_cycles(6);
    expect_rd(A_RATE_WINDOW, 32'd5, "RATE_WINDOW through a core reset");
    expect_rd(ch_addr(1, C_PEAK_THR), 32'd200, "PEAK_THR after a core reset");
    expect_rd(ch_addr(1, C_TMPL_STATUS), 32'h1, "TMPL_STATUS after a core reset");

    // traffic: lane flags, the slip flag and its W1C
    configure(0);
    lane_extra_frm[2] = frm_first + 256 + 7;
    c_lo = cyc;
    lanes_start();
    while (cyc < lane_c0 + frm_first + 60) wait_cycles(1);
    expect_rd(A_SYNC_STATUS, 32'h1F, "SYNC_STATUS after the start");
    check_lane_flags("regs", 4'hF);
    while (cyc < lane_c0 + frm_first + 256 + 40) wait_cycles(1);
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_LANE_STATUS), data);
      if (data[2] != (ch == 2)) fail($sformatf("slip flag of lane %0d is %0d after an FRM out of place on lane 2", ch, data[2]));
    end
    first = data;
    rd(ch_addr(2, C_LANE_STATUS), first);
    wr(ch_addr(2, C_LANE_STATUS), 32'hFFFF_FFFB);
    rd(ch_addr(2, C_LANE_STATUS), data);
    if (data != first) fail($sformatf("LANE_STATUS %h changed to %h by writes to other bits", first, data));
    wr(ch_addr(2, C_LANE_STATUS), 32'h4);
    rd(ch_addr(2, C_LANE_STATUS), data);
    if (data[2] || data[31:3] != first[31:3]) fail($sformatf("LANE_STATUS %h after clearing the slip flag of %h", data, first));
    lane_extra_frm[2] = -1;

    // snapshot collision and its W1C
    wr(ch_addr(1, C_SNAP_CTRL), 32'h1);
    expect_rd(ch_addr(1, C_SNAP_DATA0), 32'h0, "SNAP_DATA0 during a capture");
    rd(ch_addr(1, C_SNAP_STATUS), data);
    if (data[2:0] != 3'b101) fail($sformatf("SNAP_STATUS %h after a read during the capture", data));
    wait_cycles(280);
    expect_rd(ch_addr(1, C_SNAP_STATUS), 32'h6, "SNAP_STATUS after the capture");
    wr(ch_addr(1, C_SNAP_STATUS), 32'h3);
    expect_rd(ch_addr(1, C_SNAP_STATUS), 32'h6, "SNAP_STATUS after writes to its RO bits");
    wr(ch_addr(1, C_SNAP_STATUS), 32'h4);
    expect_rd(ch_addr(1, C_SNAP_STATUS), 32'h2, "SNAP_STATUS after clearing collision");

    // collision on every channel, kept through writes of other registers with bit 2 set
    wr(BROADCAST + C_SNAP_CTRL, 32'h1);
    for (int ch = 0; ch < 4; ch++) expect_rd(ch_addr(ch, C_SNAP_DATA0), 32'h0, "SNAP_DATA0 during a broadcast capture");
    wait_cycles(280);
    wr(BROADCAST + C_SNAP_ADDR, 32'hFC);
    wr(BROADCAST + C_SNAP_CTRL, 32'h4);
    wr(BROADCAST + C_LANE_STATUS, 32'h0);
    for (int ch = 0; ch < 4; ch++) expect_rd(ch_addr(ch, C_SNAP_STATUS), 32'h6, "SNAP_STATUS after writes to other registers");
    for (int ch = 0; ch < 4; ch++) begin
      wr(ch_addr(ch, C_SNAP_STATUS), 32'h4);
      expect_rd(ch_addr(ch, C_SNAP_STATUS), 32'h2, "SNAP_STATUS after its own W1C");
      if (ch < 3) expect_rd(ch_addr(ch + 1, C_SNAP_STATUS), 32'h6, "SNAP_STATUS of the next channel");
    end

    // the stream ran under all of it
    while (cyc < lane_c0 + frm_first + K_START + 700) wait_cycles(1);
    check_stream(c_lo, cyc, "regs", meta_trim, 1);

    // every sticky lane flag on every lane, then each W1C alone
    lane_flags_w1c();
  endtask

  // Past the end of the case, sixteen words more than the reads fill the FIFO past 16 and a gap
  // of 32 empties it. Two FRM words 17 apart then give at least one slip.
  task automatic lane_flags_w1c();
    logic [31:0] data;
    logic [31:0] keep;
    int w;
    while (cyc < lane_c0 + n_words + 8) wait_cycles(1);
    for (int n = 0; n < 4; n++) begin
      lane_gap[n] = 32;
      lane_burst[n] = 16;
    end
    wait_cycles(60);
    for (int i = 0; i < 2; i++) begin
      w = cyc - lane_c0 + 8;
      for (int n = 0; n < 4; n++) lane_extra_frm[n] = w + 9 * i;
      wait_cycles(20);
    end
    for (int n = 0; n < 4; n++) lane_extra_frm[n] = -1;
    wait_cycles(10);
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_LANE_STATUS), data);
      note($sformatf("lane %0d after a burst, a gap and a slipped FRM: occ_min %0d occ_max %0d flags %b",
                     ch, data[12:8], data[20:16], data[2:0]));
      if (data[4:0] != 5'h1F) fail($sformatf("LANE_STATUS %h of lane %0d lacks a flag after a burst, a gap and a slipped FRM", data, ch));
      if (data[12:8] != 0 || data[20:16] < 16)
        fail($sformatf("lane %0d occupancy range %0d to %0d, the FIFO went empty and past 16", ch, data[12:8], data[20:16]));
    end

    // writes elsewhere, and to LANE_STATUS with no W1C bit, keep the flags
    wr(BROADCAST + C_HIST_ADDR, 32'hFF);
    wr(BROADCAST + C_SNAP_STATUS, 32'h7);
    wr(BROADCAST + C_LANE_STATUS, 32'hFFFF_FFF8);
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_LANE_STATUS), data);
      if (data[2:0] != 3'b111) fail($sformatf("LANE_STATUS %h of lane %0d after writes that clear nothing", data, ch));
    end

    // one flag at a time; the others and the RO fields stay
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_LANE_STATUS), keep);
      for (int b = 0; b < 3; b++) begin
        wr(ch_addr(ch, C_LANE_STATUS), 32'(1 << ((b + ch) % 3)));
        keep[(b + ch) % 3] = 0;
        rd(ch_addr(ch, C_LANE_STATUS), data);
        if (data != keep) fail($sformatf("LANE_STATUS of lane %0d reads %h after clearing bit %0d, expected %h", ch, data, (b + ch) % 3, keep));
        if (ch < 3) begin
          rd(ch_addr(ch + 1, C_LANE_STATUS), data);
          if (data[2:0] != 3'b111) fail($sformatf("LANE_STATUS %h of lane %0d changed by a W1C of lane %0d", data, ch + 1, ch));
        end
      end
    end
    note("sticky lane flags set and cleared one at a time on every lane");
  endtask

  // DELAY LINE
  task automatic test_delay();
    int c_lo;
    int o0;
    int nd [4] = '{255, 0, 7, 2};
    load_case("delay");
    lane_phase = '{5.2, 0.6, 3.3, 1.9};
    lanes_clocks_on();
    bring_up(0);
    c_lo = cyc;
    for (int ch = 0; ch < 4; ch++) if (dly_now[ch] != meta_get($sformatf("delay%0d", ch))) fail("delay of the case not applied");

    // changes at stream word 200: grow into unfilled words, shrink, grow, shrink
    o0 = lane_c0 + frm_first + K_START + 30;
    while (cyc < o0 + 200) wait_cycles(1);
    for (int ch = 0; ch < 4; ch++) set_delay(ch, nd[ch]);
    for (int ch = 0; ch < 4; ch++) expect_rd(A_DELAY + 16'(4 * ch), 32'(nd[ch]), "DELAY readback");
    while (cyc < lane_c0 + n_words + 300) wait_cycles(1);
    check_stream(c_lo, cyc, "delay", meta_trim, 1);
    for (int ch = 0; ch < 4; ch++) note($sformatf("delay: channel %0d zero-delay latency %0d", ch, rec_lat[ch]));
  endtask
  // LANES
  task automatic lanes_setting(input real p0, input real p1, input real p2, input real p3, input real duty);
    lanes_stop();
    lane_phase = '{p0, p1, p2, p3};
    lane_duty = '{duty, duty, duty, duty};
    lanes_clocks_on();
  endtask

  int released_at = 0;

  task automatic restart_core(input int len);
    lanes_idle();
    core_pulse(len);
    released_at = cyc;
    wait_cycles(4);
    configure(0);
  endtask

  task automatic test_lanes();
    real phases [5][4] = '{'{0.4, 2.2, 4.0, 5.8}, '{6.7, 1.3, 3.1, 4.9}, '{3.5, 6.9, 0.3, 2.0},
                           '{5.0, 5.0, 5.0, 5.0}, '{1.6, 6.4, 2.8, 0.8}};
    real duties [5] = '{0.45, 0.55, 0.45, 0.55, 0.50};
    int lat [5];
    int c_lo;
    int lat_ref;
    logic [31:0] data;
    load_case("lanes");
    check_chans = 4'h7;
    lane_frm_off[3] = 1;
    lane_junk = 1;
    lanes_clocks_on();
    bring_up(0);

    // lane 3 masked and without FRM, at several phases and both duty limits
    for (int s = 0; s < 5; s++) begin
      if (s > 0) begin
        lanes_setting(phases[s][0], phases[s][1], phases[s][2], phases[s][3], duties[s]);
        restart_core(18);
        lanes_start();
      end else begin
        lanes_setting(phases[s][0], phases[s][1], phases[s][2], phases[s][3], duties[s]);
        restart_core(18);
        lanes_start();
      end
      c_lo = cyc;
      while (cyc < lane_c0 + frm_first + K_START + 260) wait_cycles(1);
      check_stream(c_lo, cyc, $sformatf("lanes setting %0d", s), meta_trim, 1);
      lat[s] = max_latency();
      expect_rd(A_SYNC_STATUS, 32'h17, "SYNC_STATUS with lane 3 masked and silent");
      print_lane_status($sformatf("lanes setting %0d (duty %0.2f)", s, duties[s]));
      check_lane_flags($sformatf("lanes setting %0d", s), 4'h7);
    end
    lat_ref = lat[0];
    for (int s = 0; s < 5; s++) begin
      if (lat[s] < lat_ref) lat_ref = lat[s];
    end
    for (int s = 0; s < 5; s++) begin
      note($sformatf("lanes setting %0d latency %0d", s, lat[s]));
      if (lat[s] > lat_ref + 1) fail($sformatf("latency %0d at setting %0d, %0d at another", lat[s], s, lat_ref));
    end

    // SYNC_TRIM 0 reads one word later in the FIFO than the case's -1, one cycle less latency
    lat_ref = lat[4];
    restart_core(18);
    wr(A_SYNC_TRIM, 32'h0);
    lanes_start();
    c_lo = cyc;
    while (cyc < lane_c0 + frm_first + K_START + 400) wait_cycles(1);
    check_tail(c_lo, cyc, "SYNC_TRIM 0", 0, 120, 4'h7);
    print_lane_status("SYNC_TRIM 0");
    for (int ch = 0; ch < 3; ch++)
      if (rec_lat[ch] != lat_ref - 1)
        fail($sformatf("SYNC_TRIM 0 gives latency %0d on channel %0d, SYNC_TRIM -1 gave %0d", rec_lat[ch], ch, lat_ref));

    // an enabled lane whose FRM never comes
    restart_core(18);
    wr(A_LANE_MASK, 32'hF);
    c_lo = cyc;
    lanes_start();
    while (cyc < released_at + 4000) wait_cycles(1);
    expect_rd(A_SYNC_STATUS, 32'h7, "SYNC_STATUS before the missing-FRM time");
    while (cyc < released_at + 4120) wait_cycles(1);
    expect_rd(A_SYNC_STATUS, 32'h807, "SYNC_STATUS with lane 3 enabled and silent");
    for (int c = c_lo; c < cyc; c++)
      for (int ch = 0; ch < 4; ch++)
        if (rec[ch*MAX_CYCLES + c] != 0) fail($sformatf("channel %0d sent estimates with no start strobe", ch));
    check_chans = 4'hF;
    lanes_scan_capture();
  endtask

  // SCAN CAPTURE
  // With scan_mode set and scan_en low, every lane flop runs on core_clk through the lane clock mux
  // and captures on its rising edge. lclk rises 0.5 ns after core_clk, so the junk outside the valid
  // window covers the falling edge of core_clk, and only a capture on the rising edge gives the
  // model's stream. axi_clk is core_clk in scan_mode, so no AXI transfer runs there and its checks
  // pause. The mode changes between edges, with core_clk and every lclk low.
  task automatic lanes_scan_capture();
    int c_lo;
    lane_frm_off[3] = 0;
    lanes_setting(0.5, 0.5, 0.5, 0.5, 0.5);
    lanes_idle();
    full_reset(16, 8);
    wait_cycles(4);
    configure(0);
    wr(A_LANE_MASK, 32'hF);
    @(negedge core_clk);
    #(1.0);
    judging = 0;
    scan_mode = 1;
    c_lo = cyc;
    lanes_start();
    while (cyc < lane_c0 + frm_first + K_START + 300) wait_cycles(1);
    check_stream(c_lo, cyc, "scan capture", meta_trim, 1);
    lanes_idle();
    @(negedge core_clk);
    #(1.0);
    scan_mode = 0;
    full_reset(16, 8);
    lane_junk = 0;
  endtask

  // FRM LOCK
  // Lanes 2 and 3 capture each word just after a core edge and lanes 0 and 1 just before, so a core
  // reset released between them lets one pair see an FRM that the other misses.
  function automatic bit frm_custom(input int w);
    return w == 48 || (w >= 1088 && (w - 1088) % 16 == 0);
  endfunction

  task automatic test_frm();
    int c_lo;
    int rel;
    bit split;
    logic [31:0] s0;
    logic [31:0] s2;
    load_case("frm");

    // FRM every 16 words, no slip
    lanes_clocks_on();
    bring_up(0);
    c_lo = cyc;
    while (cyc < lane_c0 + frm_first + K_START + n_expect + 40) wait_cycles(1);
    check_stream(c_lo, cyc, "FRM every 16 words", meta_trim, 1);
    check_lane_flags("FRM every 16 words", 4'hF);

    // FRM at words 48 and 1088 (65 x 16 apart), then every 16 words
    load_case("reset_core");
    lanes_stop();
    lane_phase = '{6.5, 6.3, 0.7, 0.9};
    lane_skew = '{-1, -1, 0, 0};
    lanes_clocks_on();
    frm_override = 1;
    split = 0;
    for (int s = 2; s < 30 && !split; s++) begin
      lanes_idle();
      wait_cycles(1);
      #(1.7);
      core_rst_n = 0;
      lanes_start();
      while (cyc < lane_c0 + 48 - s) wait_cycles(1);
      #(2.1);
      core_rst_n = 1;
      rel = cyc;
      while (cyc < lane_c0 + 48 + 30) wait_cycles(1);
      rd(ch_addr(0, C_LANE_STATUS), s0);
      rd(ch_addr(2, C_LANE_STATUS), s2);
      note($sformatf("frm: release %0d cycles before word 48, frm_seen lane 0 %0d lane 2 %0d", s, s0[3], s2[3]));
      if (s0[3] && s2[3]) fail("frm: the lanes went from missing word 48 to locking on it without a split");
      split = s0[3] != s2[3];
    end
    if (!split) fail("frm: no release point split the lanes");
    configure(0);
    if (cyc > lane_c0 + 1088 - 20) fail("frm: configuration not finished before the second FRM");
    c_lo = cyc;
    while (cyc < lane_c0 + 1088 + K_START + n_expect + 40) wait_cycles(1);
    check_stream(c_lo, cyc, "lanes locked 1040 words apart", meta_trim, 0);
    for (int ch = 0; ch < 4; ch++)
      note($sformatf("frm: channel %0d latency %0d from its own lane, %0d from the common sample", ch, rec_lat[ch], rec_lat[ch] + lane_skew[ch]));
    for (int ch = 1; ch < 4; ch++)
      if (rec_lat[ch] + lane_skew[ch] != rec_lat[0] + lane_skew[0]) fail("frm: latency differs between channels");
    print_lane_status("lanes locked 1040 words apart");
    check_lane_flags("lanes locked 1040 words apart", 4'hF);
    frm_override = 0;
    lane_skew = '{0, 0, 0, 0};
  endtask
  // MINIMUM RESETS
  int last_ar_cyc = -1;
  int last_aw_cyc = -1;
  always @(posedge axi_clk_out) begin
    if (s_axi_arvalid && s_axi_arready) last_ar_cyc = cyc;
    if (s_axi_awvalid && s_axi_awready) last_aw_cyc = cyc;
  end

  task automatic test_reset_min();
    int c_lo;
    int n_tr;
    int t0;
    int rel;
    int prev;
    int pv;
    int slverr;
    int served;
    int aborted;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    load_case("reset_min");

    // random inputs, then both resets at their minimum lengths
    for (int n = 0; n < 4; n++) begin
      lane_phase[n] = 0.3 + ($urandom(seed + n) % 650) / 100.0;
      lane_duty[n] = 0.45 + ($urandom % 11) / 100.0;
    end
    lane_random = 1;
    lanes_clocks_on();
    repeat (80) begin
      @(negedge core_clk);
      {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready} = 5'($urandom);
      s_axi_awaddr = 16'($urandom);
      s_axi_araddr = 16'($urandom);
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
      scan_en = 1'($urandom);
      scan_in = 20'($urandom);
    end
    drive_idle();
    lane_random = 0;
    lanes_idle();
    full_reset(16, 8);
    wait_cycles(1);
    expect_rd(A_ID, 32'h5046_0001, "ID after minimum resets from a random state");
    wr(ch_addr(1, C_PEAK_THR), 32'h77);
    expect_rd(ch_addr(1, C_PEAK_THR), 32'h77, "channel register after minimum resets");
    configure(0);
    c_lo = cyc;
    lanes_start();
    while (cyc < lane_c0 + frm_first + K_START + 40) wait_cycles(1);

    // AXI reset alone, minimum length, with data flowing and the global registers off their reset
    // values; the delay change settles before the reset
    wr(A_LANE_MASK, 32'h7);
    wr(A_SYNC_TRIM, 32'h1);
    wr(A_RATE_WINDOW, 32'd999);
    set_delay(2, 5);
    wait_cycles(12);
    axi_pulse(8);
    rel = cyc;
    expect_rd(ch_addr(1, C_PEAK_THR), 32'd300, "first read after a minimum AXI reset");
    note($sformatf("first read after the minimum AXI reset done %0d cycles after the release", cyc - rel));
    expect_rd(A_LANE_MASK, 32'hF, "LANE_MASK after a minimum AXI reset");
    expect_rd(A_SYNC_TRIM, 32'h0, "SYNC_TRIM after a minimum AXI reset");
    expect_rd(A_RATE_WINDOW, 32'd140000, "RATE_WINDOW after a minimum AXI reset");
    expect_rd(A_DELAY + 8, 32'h0, "DELAY2 after a minimum AXI reset");
    // from here the master holds BREADY and RREADY low for a while after each VALID
    b_delay = 3;
    wr(ch_addr(3, C_HIST_ADDR), 32'h3C);
    t0 = cyc;
    rd(ch_addr(2, C_PEAK_THR), data);
    n_tr = cyc - t0 + 2;
    note($sformatf("a channel read takes %0d core cycles", n_tr - 2));

    // AXI reset in every cycle of a channel read and write
    aborted = 0;
    prev = 0;
    for (int k = 0; k < n_tr; k++) begin
      done = 0;
      fork
        axi_read_full(ch_addr(2, C_PEAK_THR), data, resp, done);
      join_none
      wait (s_axi_arvalid);
      wait_cycles(k);
      axi_pulse(8);
      wait (!axi_busy);
      if (done && (resp != OKAY || data != 32'd300)) fail($sformatf("read cut by the AXI reset at cycle %0d answered %b %h", k, resp, data));
      if (!done) aborted++;
      note($sformatf("AXI reset at cycle %0d of a read: %s", k, done ? "answered" : "cut"));
      expect_rd(ch_addr(3, C_HIST_ADDR), 32'h3C, $sformatf("read after an AXI reset at cycle %0d of a read", k));
      done = 0;
      fork
        axi_write_full(ch_addr(2, C_HIST_ADDR), 32'(8'h80 + k), 4'hF, 0, resp, done);
      join_none
      wait (s_axi_awvalid);
      wait_cycles(k);
      axi_pulse(8);
      wait (!axi_busy);
      rd(ch_addr(2, C_HIST_ADDR), data);
      if (done && resp == OKAY && data != 32'(8'h80 + k)) fail($sformatf("write answered OKAY before an AXI reset at cycle %0d not performed", k));
      if (data != 32'(8'h80 + k) && data != 32'(prev)) fail($sformatf("HIST_ADDR reads %h after a write cut at cycle %0d", data, k));
      prev = data;
      if (!done) aborted++;
    end
    note($sformatf("AXI reset sweep: %0d of %0d transfers cut", aborted, 2 * n_tr));
    while (cyc < lane_c0 + frm_first + K_START + n_expect + 40) wait_cycles(1);
    check_stream(c_lo, cyc, "AXI reset sweep", meta_trim, 1);

    // core reset alone, minimum length, and an access in the first cycle after it
    core_pulse(16);
    expect_rd(ch_addr(0, C_PEAK_THR), 32'd200, "first read after a minimum core reset");
    pv = 200;

    // core reset in every cycle of a channel read and write
    slverr = 0;
    served = 0;
    for (int k = 0; k < n_tr; k++) begin
      done = 0;
      fork
        axi_read_full(ch_addr(1, C_PEAK_THR), data, resp, done);
      join_none
      wait (s_axi_arvalid);
      wait_cycles(k);
      core_pulse(16);
      rel = cyc;
      wait (done);
      if (resp == SLVERR && data == 0) slverr++;
      else if (resp == OKAY && (data == 32'(pv) || (data == 32'd200 && last_ar_cyc > rel - 2))) served++;
      else fail($sformatf("read met by a core reset at cycle %0d answered %b %h (value %h before)", k, resp, data, pv));
      done = 0;
      fork
        axi_write_full(ch_addr(1, C_PEAK_THR), 32'(12'h100 + k), 4'hF, 0, resp, done);
      join_none
      wait (s_axi_awvalid);
      wait_cycles(k);
      core_pulse(16);
      rel = cyc;
      wait (done);
      rd(ch_addr(1, C_PEAK_THR), data);
      if (resp == SLVERR && data != 32'd200) fail($sformatf("write refused at cycle %0d of a core reset left %h", k, data));
      if (data != 32'd200 && !(resp == OKAY && last_aw_cyc > rel - 2 && data == 32'(12'h100 + k)))
        fail($sformatf("write met by a core reset at cycle %0d answered %b and left %h", k, resp, data));
      if (resp == SLVERR) slverr++;
      pv = 12'h40 + k;
      wr(ch_addr(1, C_PEAK_THR), 32'(pv));
    end
    note($sformatf("core reset sweep: %0d SLVERR answers, %0d reads served", slverr, served));
    if (slverr == 0) fail("no transfer was outstanding when a core reset took effect");

    // the data path resumes
    lanes_idle();
    core_pulse(16);
    wait_cycles(2);
    configure(0);
    c_lo = cyc;
    lanes_start();
    while (cyc < lane_c0 + frm_first + K_START + 300) wait_cycles(1);
    check_stream(c_lo, cyc, "after the reset sweeps", meta_trim, 1);
    core_reset_in_traffic();
  endtask

  // MINIMUM CORE RESET IN TRAFFIC
  // The reset meets the stream, a snapshot capture, a histogram clear, an autocorrelation and a
  // rate window at a random cycle. Whatever it leaves behind would show in the first access after
  // it, in the channel registers, in the rate windows before the next stream or on the port.
  // A valid or answer register whose input the reset itself clears (the channel register answer,
  // the resolver's and the estimator's word valid, the first stage of the slip synchronizer) needs
  // no reset of its own: the first core edge of any reset clears it, and every register that reads
  // it is still held at that edge. The partition's reset is released from a register on core_clk,
  // so it always spans an edge, and no sequence at the ports shows such a register unreset.
  // A register that holds its value through a reset is another fault: the channel register answer
  // held over a reset leaves the partition one cycle after the release, and the bridge drops it as
  // an answer with no request outstanding, so no port of the top shows it either. The partition
  // bench (tb/pfe_channel_tb.sv) tests that answer at the partition's ports.
  task automatic core_reset_in_traffic();
    int          rel;
    int          c_lo;
    int          lat_before;
    logic [31:0] data;
    lat_before = max_latency();
    wr(A_RATE_WINDOW, 32'd64);
    wr(ch_addr(2, C_PEAK_THR), 32'h55);
    wr(ch_addr(1, C_SNAP_CTRL), 32'h1);
    wr(BROADCAST + C_HIST_CTRL, 32'h3);
    wr(ch_addr(3, C_TMPL_SHADOW + 16'd4), 32'h9);
    wait_cycles($urandom % 24);
    core_pulse(16);
    rel = cyc;
    expect_rd(ch_addr(2, C_PEAK_THR), 32'd200, "first read after a minimum core reset in traffic");
    note($sformatf("first read after the minimum core reset in traffic done %0d cycles after the release", cyc - rel));
    lanes_idle();
    for (int ch = 0; ch < 4; ch++) begin
      expect_rd(ch_addr(ch, C_SNAP_STATUS), 32'h0, "SNAP_STATUS after a reset during a capture");
      expect_rd(ch_addr(ch, C_HIST_CTRL), 32'h0, "HIST_CTRL after a reset during a clear");
      expect_rd(ch_addr(ch, C_HIST_STATUS), 32'h0, "HIST_STATUS after a reset during a clear");
      expect_rd(ch_addr(ch, C_TMPL_STATUS), 32'h1, "TMPL_STATUS after a reset during an autocorrelation");
      expect_rd(ch_addr(ch, C_LANE_STATUS), 32'h0, "LANE_STATUS after a core reset in traffic");
    end
    expect_rd(ch_addr(3, C_TMPL_SHADOW + 16'd4), 32'h0, "TMPL_SHADOW_1 after a reset during an autocorrelation");
    for (int m = 1; m < taps; m++)
      expect_rd(ch_addr(3, C_RHO_SHADOW + 16'(4 * m)), 32'h0, "RHO_SHADOW after a reset during an autocorrelation");
    expect_rd(A_SYNC_STATUS, 32'h0, "SYNC_STATUS after a core reset in traffic");
    expect_rd(A_RATE_WINDOW, 32'd64, "RATE_WINDOW through a core reset");

    // every window since the release is empty, since the lanes stay idle
    rd(A_RATE_SEQ, data);
    if (data == 0 || int'(data) > (cyc - rel) / 64 + 1)
      fail($sformatf("RATE_SEQ %0d, %0d cycles after a core reset with RATE_WINDOW 64", data, cyc - rel));
    for (int ch = 0; ch < 4; ch++)
      for (int e = 0; e < 3; e++)
        expect_rd(A_RATE + 16'(16 * ch + 4 * e), 32'h0, "rate window after a core reset in traffic");

    // the port stays 0 until the lanes start again, and the stream then matches the model
    configure(0);
    c_lo = cyc;
    lanes_start();
    while (cyc < lane_c0 + frm_first + K_START + 300) wait_cycles(1);
    for (int c = rel; c < lane_c0 + frm_first + K_START + 8; c++)
      for (int ch = 0; ch < 4; ch++)
        if (rec[ch*MAX_CYCLES + c] != 0)
          fail($sformatf("channel %0d port shows %h %0d cycles after a core reset in traffic", ch, rec[ch*MAX_CYCLES + c], c - rel));
    check_stream(c_lo, cyc, "after a minimum core reset in traffic", meta_trim, 1);
    if (max_latency() != lat_before && max_latency() != lat_before + 1)
      fail($sformatf("latency %0d after a core reset in traffic, %0d before", max_latency(), lat_before));
    check_lane_flags("after a minimum core reset in traffic", 4'hF);
  endtask

  // TEMPLATE COMMIT
  task automatic test_commit();
    int issue;
    int first;
    int last;
    int fd;
    int got;
    int c_lo;
    int fn;
    int o0;
    int checked;
    int n_match [4];
    int match_word [4];
    bit fits [4][MAX_CAND];
    int common;
    int common_word;
    logic [15:0] a;
    logic [31:0] d;
    logic [15:0] ca [64];
    logic [31:0] cd [64];
    int cn;
    logic [11:0] rho [16];
    logic [31:0] data;
    string path;
    load_case("commit");
    issue = meta_get("commit_issue");
    first = meta_get("commit_first");
    last = meta_get("commit_last");
    if (last - first + 1 > MAX_CAND) fail("more commit candidates than the bench holds");
    lanes_clocks_on();
    lanes_idle();
    full_reset(20, 10);
    wait_cycles(4);
    configure(0);

    // a commit within the hold after the first is refused
    wr(A_COMMIT, 32'h1);
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_TMPL_STATUS), data);
      if (data[2:1] != 2'b11) fail($sformatf("TMPL_STATUS %h on channel %0d after a commit inside the hold", data, ch));
    end
    wr(BROADCAST + C_TMPL_STATUS, 32'h4);
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_TMPL_STATUS), data);
      if (data[2:1] != 2'b01) fail($sformatf("TMPL_STATUS %h on channel %0d after the broadcast W1C", data, ch));
    end

    // the second template in the shadow registers
    cn = 0;
    fd = open_read({case_dir, "/commit_config.hex"});
    if (fd == 0) fail({"cannot open ", case_dir, "/commit_config.hex"});
    while (!$feof(fd) && cn < 64) begin
      got = $fscanf(fd, "%h %h\n", a, d);
      if (got != 2) break;
      ca[cn] = a;
      cd[cn] = d;
      cn++;
    end
    $fclose(fd);
    for (int i = 0; i < cn; i++) wr(ca[i], cd[i]);
    for (int ch = 0; ch < 4; ch++) begin
      wait_ready(ch, 600);
      path = $sformatf("%s/rho%0d.hex", case_dir, ch);
      if (open_read(path) == 0) fail({"cannot open ", path});
      $readmemh(path, rho, 0, taps - 2);
      for (int m = 1; m < taps; m++) expect_rd(ch_addr(ch, C_RHO_SHADOW + 16'(4 * m)), 32'(rho[m - 1]), "RHO_SHADOW of the second template");
    end

    // candidate streams, one per word the commit can land on
    n_cand = 0;
    for (int c = first; c <= last; c++) begin
      cand_f[n_cand] = frm_first;
      for (int ch = 0; ch < 4; ch++) begin
        int base;
        base = (ch * MAX_CAND + n_cand) * MAX_EXPECT;
        path = $sformatf("%s/expect%0d_c%0d.hex", case_dir, ch, c);
        if (open_read(path) == 0) fail({"cannot open ", path});
        $readmemh(path, exp_mem, base, base + n_expect - 1);
        exp_first_nz[ch * MAX_CAND + n_cand] = -1;
        for (int t = 0; t < n_expect && exp_first_nz[ch * MAX_CAND + n_cand] < 0; t++)
          if (exp_mem[base + t] != 0) exp_first_nz[ch * MAX_CAND + n_cand] = t;
      end
      n_cand++;
    end

    // the commit in mid-traffic
    c_lo = cyc;
    lanes_start();
    while (cyc < lane_c0 + issue) wait_cycles(1);
    wr(A_COMMIT, 32'h1);
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_TMPL_STATUS), data);
      if (data[2:1] != 2'b00) fail($sformatf("TMPL_STATUS %h on channel %0d after the commit in traffic", data, ch));
    end
    for (int i = 0; i < cn; i++) expect_rd(ca[i] + 16'h040, cd[i], "TMPL_ACTIVE after the commit");
    while (cyc < lane_c0 + n_words + 60) wait_cycles(1);

    // exactly the consistent candidates, the same on every channel
    for (int ch = 0; ch < 4; ch++) begin
      fn = -1;
      for (int c = c_lo; c < cyc && fn < 0; c++) if (rec[ch*MAX_CYCLES + c] != 0) fn = c;
      if (fn < 0) fail($sformatf("commit: channel %0d shows no estimate", ch));
      n_match[ch] = 0;
      match_word[ch] = -1;
      for (int j = 0; j < n_cand; j++) begin
        o0 = fn - exp_first_nz[ch * MAX_CAND + j];
        fits[ch][j] = mismatches(ch, j, o0, c_lo, cyc, 0, checked) == 0;
        if (fits[ch][j]) begin
          n_match[ch]++;
          if (match_word[ch] < 0) match_word[ch] = first + j;
          if (n_match[ch] == 1) rec_o0[ch] = o0;
        end
      end
      if (n_match[ch] == 0) begin
        o0 = fn - exp_first_nz[ch * MAX_CAND];
        void'(mismatches(ch, 0, o0, c_lo, cyc, 1, checked));
        fail($sformatf("commit: channel %0d matches no commit word from %0d to %0d", ch, first, last));
      end
      note($sformatf("commit: channel %0d matches %0d candidate(s), the first at stream word %0d", ch, n_match[ch], match_word[ch]));
    end
    common = 0;
    common_word = -1;
    for (int j = 0; j < n_cand; j++) begin
      if (fits[0][j] && fits[1][j] && fits[2][j] && fits[3][j]) begin
        common++;
        common_word = first + j;
      end
    end
    if (common != 1) fail($sformatf("commit: %0d commit words fit all four channels, exactly one must", common));
    for (int ch = 1; ch < 4; ch++)
      if (rec_o0[ch] != rec_o0[0]) fail($sformatf("commit: channel %0d stream starts at %0d, channel 0 at %0d", ch, rec_o0[ch], rec_o0[0]));
    note($sformatf("commit: the broadcast commit lands on stream word %0d on every channel", common_word));
  endtask
  // HISTOGRAM
  // A bin read carries the bin's latest count, forwarded from the writes in flight or read from
  // the memory. Writing that count back would store the value that the bin already holds, so no
  // sequence shows whether a read also writes.
  logic [11:0] histw [4*MAX_EXPECT];

  // Offered peaks of a bin in stream words [0, t).
  function automatic int offered(input int ch, input int bin_index, input int t);
    int n;
    n = 0;
    for (int i = 0; i < t && i < n_expect; i++)
      if (histw[ch*MAX_EXPECT + i][8] && histw[ch*MAX_EXPECT + i][7:0] == bin_index) n++;
    return n;
  endfunction

  function automatic int bin_at(input int ch, input int t);
    if (!histw[ch*MAX_EXPECT + t][8]) return -1;
    return histw[ch*MAX_EXPECT + t][7:0];
  endfunction

  task automatic test_histogram();
    int one_first;
    int alt_first;
    int alt_last;
    int two_first;
    int base_t;
    int bx [4];
    int by [4];
    int bz [4];
    int bw [4];
    int r_lo [4][2];
    int r_hi [4][2];
    logic [31:0] r_val [4][2];
    int c_clear;
    int c_cleared;
    int c_post;
    int ops_alt [4];
    int early_lo;
    int early_hi;
    logic [31:0] data;
    logic [31:0] vy;
    logic [31:0] vz;
    logic [31:0] want [256];
    string path;
    load_case("histogram");
    one_first = meta_get("one_bin_first");
    alt_first = meta_get("alternate_first");
    alt_last = meta_get("alternate_last");
    two_first = meta_get("two_peaks_first");
    for (int ch = 0; ch < 4; ch++) begin
      path = $sformatf("%s/histw%0d.hex", case_dir, ch);
      if (open_read(path) == 0) fail({"cannot open ", path});
      $readmemh(path, histw, ch * MAX_EXPECT, ch * MAX_EXPECT + n_expect - 1);
      bx[ch] = bin_at(ch, one_first + 100);
      by[ch] = bin_at(ch, alt_first + 100);
      bz[ch] = bin_at(ch, alt_first + 101);
      bw[ch] = bin_at(ch, two_first + 100);
      if (bx[ch] < 0 || by[ch] < 0 || bz[ch] < 0 || bw[ch] < 0 || by[ch] == bz[ch])
        fail("histogram case does not have the expected phases");
      note($sformatf("histogram: channel %0d bins %0d (one bin), %0d and %0d (alternating), %0d (two peaks)",
                     ch, bx[ch], by[ch], bz[ch], bw[ch]));
    end
    lanes_clocks_on();
    bring_up(1);
    base_t = lane_c0 + frm_first + K_START;

    // two reads of the one bin at one peak per cycle
    for (int ch = 0; ch < 4; ch++) wr(ch_addr(ch, C_HIST_ADDR), 32'(bx[ch]));
    for (int i = 0; i < 2; i++) begin
      while (cyc < base_t + one_first + 150 + 150 * i) wait_cycles(1);
      for (int ch = 0; ch < 4; ch++) begin
        r_lo[ch][i] = cyc;
        rd(ch_addr(ch, C_HIST_DATA), r_val[ch][i]);
        r_hi[ch][i] = cyc;
      end
    end

    // a clear while every cycle brings a peak
    while (cyc < base_t + one_first + 450) wait_cycles(1);
    c_clear = cyc;
    wr(BROADCAST + C_HIST_CTRL, 32'h3);
    for (int ch = 0; ch < 4; ch++) begin
      forever begin
        rd(ch_addr(ch, C_HIST_STATUS), data);
        if (!data[0]) break;
        if (cyc - c_clear > 700) fail("histogram clear does not finish");
      end
    end
    c_cleared = cyc;
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_HIST_DATA), data);
      if (int'(data) > cyc - c_clear + 4)
        fail($sformatf("histogram: bin %0d of channel %0d holds %0d, %0d cycles after the clear began", bx[ch], ch, data, cyc - c_clear));
      if (int'(data) < cyc - c_cleared - 40)
        fail($sformatf("histogram: bin %0d of channel %0d holds only %0d, %0d cycles after the clear ended", bx[ch], ch, data, cyc - c_cleared));
      note($sformatf("histogram: channel %0d bin %0d holds %0d after a clear in traffic (%0d cycles since it began)", ch, bx[ch], data, cyc - c_clear));
    end
    // these reads take slots too, so the window of uncertain peaks runs to their end
    c_post = cyc;

    // reads of the alternating bins; each takes the slot of one peak
    ops_alt = '{0, 0, 0, 0};
    while (cyc < base_t + alt_first + 60) wait_cycles(1);
    for (int i = 0; i < 2; i++) begin
      for (int ch = 0; ch < 4; ch++) begin
        wr(ch_addr(ch, C_HIST_ADDR), 32'((i % 2) ? bz[ch] : by[ch]));
        rd(ch_addr(ch, C_HIST_DATA), data);
        ops_alt[ch]++;
      end
    end
    if (cyc > base_t + alt_last - 40) fail("histogram: reads ran past the alternating phase");

    // totals after the stream
    while (cyc < lane_c0 + n_words + 80) wait_cycles(1);
    check_stream(lane_c0, cyc, "histogram", meta_trim, 1);
    for (int ch = 0; ch < 4; ch++) begin
      path = $sformatf("%s/hist%0d.hex", case_dir, ch);
      if (open_read(path) == 0) fail({"cannot open ", path});
      $readmemh(path, want);
      for (int i = 0; i < 2; i++) begin
        int lo;
        int hi;
        lo = offered(ch, bx[ch], r_lo[ch][i] - rec_o0[ch] - 8);
        hi = offered(ch, bx[ch], r_hi[ch][i] - rec_o0[ch] + 40);
        if (int'(r_val[ch][i]) < lo || int'(r_val[ch][i]) > hi)
          fail($sformatf("histogram: read %0d of bin %0d on channel %0d gave %0d, the model allows %0d to %0d",
                         i, bx[ch], ch, r_val[ch][i], lo, hi));
      end
      if (int'(r_val[ch][1] - r_val[ch][0]) < r_lo[ch][1] - r_hi[ch][0] - 4 || int'(r_val[ch][1] - r_val[ch][0]) > r_hi[ch][1] - r_lo[ch][0])
        fail($sformatf("histogram: bin %0d of channel %0d grew %0d between reads %0d to %0d cycles apart",
                       bx[ch], ch, r_val[ch][1] - r_val[ch][0], r_lo[ch][1] - r_hi[ch][0], r_hi[ch][1] - r_lo[ch][0]));
      hist_read(ch, by[ch], vy);
      hist_read(ch, bz[ch], vz);
      note($sformatf("histogram: channel %0d bins %0d and %0d hold %0d + %0d after %0d reads, the model %0d + %0d with none",
                     ch, by[ch], bz[ch], vy, vz, ops_alt[ch], want[by[ch]], want[bz[ch]]));
      early_lo = offered(ch, by[ch], c_clear - rec_o0[ch] - 40) + offered(ch, bz[ch], c_clear - rec_o0[ch] - 40);
      early_hi = offered(ch, by[ch], c_post - rec_o0[ch] + 40) + offered(ch, bz[ch], c_post - rec_o0[ch] + 40);
      if (vy + vz + ops_alt[ch] > want[by[ch]] + want[bz[ch]] - early_lo ||
          vy + vz + ops_alt[ch] < want[by[ch]] + want[bz[ch]] - early_hi)
        fail($sformatf("histogram: bins %0d and %0d of channel %0d hold %0d + %0d after %0d reads, the model %0d + %0d with none",
                       by[ch], bz[ch], ch, vy, vz, ops_alt[ch], want[by[ch]], want[bz[ch]]));
      if (bw[ch] != bx[ch] && bw[ch] != by[ch] && bw[ch] != bz[ch]) begin
        hist_read(ch, bw[ch], data);
        if (int'(data) > want[bw[ch]] - offered(ch, bw[ch], c_clear - rec_o0[ch] - 40) ||
            int'(data) < want[bw[ch]] - offered(ch, bw[ch], c_cleared - rec_o0[ch] + 40))
          fail($sformatf("histogram: two-peak bin %0d of channel %0d holds %0d, the model %0d less the peaks before the clear",
                         bw[ch], ch, data, want[bw[ch]]));
      end
      note($sformatf("histogram: channel %0d bins agree with the model and the %0d displaced peaks", ch, ops_alt[ch]));
    end

    // bin preload, read back, and a count at its limit
    wr(ch_addr(1, C_HIST_ADDR), 32'd3);
    wr(ch_addr(1, C_HIST_DATA), 32'hDEAD_BEEF);
    expect_rd(ch_addr(1, C_HIST_DATA), 32'hDEAD_BEEF, "histogram bin preload");
    wr(ch_addr(1, C_HIST_DATA), 32'hFFFF_FFFF);
    expect_rd(ch_addr(1, C_HIST_DATA), 32'hFFFF_FFFF, "histogram bin at its limit");
    hist_clear_reach();
    hist_clear_rates();
  endtask

  // HIST_DATA accesses wait for a clear, and a clear reaches the first and last bins
  task automatic hist_clear_reach();
    int bin_list [12] = '{0, 1, 2, 127, 128, 249, 250, 251, 252, 253, 254, 255};
    logic [31:0] data;
    for (int i = 0; i < 11; i++) begin
      wr(BROADCAST + C_HIST_ADDR, 32'(bin_list[i]));
      wr(BROADCAST + C_HIST_DATA, 32'h0100_0000 + 32'(bin_list[i]));
    end
    wr(BROADCAST + C_HIST_ADDR, 32'd255);
    wr(BROADCAST + C_HIST_DATA, 32'h0000_0ABC);
    wr(ch_addr(1, C_HIST_CTRL), 32'h2);
    wr(ch_addr(1, C_HIST_DATA), 32'h0000_1234);
    expect_rd(ch_addr(1, C_HIST_STATUS), 32'h0, "HIST_STATUS after a HIST_DATA write that waited for the clear");
    expect_rd(ch_addr(1, C_HIST_DATA), 32'h0000_1234, "bin written during a clear");
    wr(ch_addr(0, C_HIST_CTRL), 32'h2);
    expect_rd(ch_addr(0, C_HIST_DATA), 32'h0, "bin read during a clear");
    expect_rd(ch_addr(0, C_HIST_STATUS), 32'h0, "HIST_STATUS after a HIST_DATA read that waited for the clear");
    expect_rd(ch_addr(2, C_HIST_DATA), 32'h0000_0ABC, "bin of a channel that was not cleared");
    hist_clear_all();
    for (int ch = 0; ch < 4; ch++) begin
      for (int i = 0; i < 12; i++) begin
        hist_read(ch, bin_list[i], data);
        if (data != 0) fail($sformatf("histogram: bin %0d of channel %0d holds %h after a clear", bin_list[i], ch, data));
      end
    end
    note("histogram: clears reach bins 0 to 255 on every channel");
  endtask

  // Four clears while every word offers one peak; each of their 256 steps displaces one
  task automatic hist_clear_rates();
    int release_cyc;
    int window;
    int base_t;
    logic [31:0] data;
    lanes_idle();
    axi_only_up(10);
    release_core();
    release_cyc = cyc;
    wait_cycles(4);
    configure(0);
    window = cyc - release_cyc + n_words + 400;
    wr(A_RATE_WINDOW, 32'(window));
    lanes_start();
    base_t = lane_c0 + frm_first + K_START;
    while (cyc < base_t + meta_get("one_bin_first") + 20) wait_cycles(1);
    for (int i = 0; i < 4; i++) begin
      wr(BROADCAST + C_HIST_CTRL, 32'h3);
      wait_cycles(262);
      expect_rd(ch_addr(i, C_HIST_STATUS), 32'h0, "HIST_STATUS 262 cycles after a clear was answered");
    end
    if (cyc > base_t + meta_get("alternate_last") - 60) fail("histogram: the clears ran past the words with one peak each");
    while (cyc < lane_c0 + n_words + 80) wait_cycles(1);
    check_stream(lane_c0, cyc, "histogram with four clears", meta_trim, 1);
    check_rates(release_cyc, window, "histogram with four clears", 4 * 256);
  endtask

  // SNAPSHOT
  logic [47:0] snap_mem [4*MAX_EXPECT];
  logic [3:0]  over_mem [4*MAX_EXPECT];

  task automatic snap_read(input int ch, input int a, output logic [47:0] word);
    logic [31:0] d0;
    logic [31:0] d1;
    wr(ch_addr(ch, C_SNAP_ADDR), 32'(a));
    rd(ch_addr(ch, C_SNAP_DATA0), d0);
    rd(ch_addr(ch, C_SNAP_DATA1), d1);
    if (d1[31:16] != 0) fail($sformatf("SNAP_DATA1 bits 31:16 read %h", d1[31:16]));
    word = {d1[15:0], d0};
  endtask

  // Finds the stream word captured at address 0 near word t_near and checks the given addresses.
  task automatic check_capture(input int ch, input int t_lo, input int t_hi, input int n_addr,
                               input int addrs [8], input bit mode1, input int t_strict, input string what);
    logic [47:0] word [8];
    int t0;
    for (int i = 0; i < n_addr; i++) snap_read(ch, addrs[i], word[i]);
    t0 = -1;
    for (int t = (t_lo < 0 ? 0 : t_lo); t <= t_hi && t + 255 < n_expect && t0 < 0; t++) begin
      t0 = t;
      for (int i = 0; i < n_addr; i++) if (snap_mem[ch*MAX_EXPECT + t + addrs[i]] != word[i]) t0 = -1;
    end
    if (t0 < 0) begin
      for (int i = 0; i < n_addr; i++) $display("  channel %0d snapshot address %0d: %h", ch, addrs[i], word[i]);
      fail($sformatf("%s: channel %0d capture matches no model words starting between %0d and %0d", what, ch, t_lo, t_hi));
    end
    if (mode1 && !over_mem[ch*MAX_EXPECT + t0][0]) fail($sformatf("%s: channel %0d capture starts on word %0d, not over the threshold", what, ch, t0));
    if (mode1)
      for (int t = t_strict; t < t0; t++)
        if (over_mem[ch*MAX_EXPECT + t][0]) fail($sformatf("%s: channel %0d capture skipped word %0d over the threshold", what, ch, t));
    note($sformatf("%s: channel %0d captured stream words %0d to %0d as the model", what, ch, t0, t0 + 255));
  endtask

  task automatic test_snapshot();
    int base_t;
    int c_arm;
    int c_rearm;
    int c_mode1;
    int c_done;
    int addrs [8] = '{0, 1, 2, 127, 128, 254, 255, 0};
    logic [31:0] data;
    string path;
    load_case("snapshot");
    for (int ch = 0; ch < 4; ch++) begin
      path = $sformatf("%s/snap%0d.hex", case_dir, ch);
      if (open_read(path) == 0) fail({"cannot open ", path});
      $readmemh(path, snap_mem, ch * MAX_EXPECT, ch * MAX_EXPECT + n_expect - 1);
      path = $sformatf("%s/over%0d.hex", case_dir, ch);
      if (open_read(path) == 0) fail({"cannot open ", path});
      $readmemh(path, over_mem, ch * MAX_EXPECT, ch * MAX_EXPECT + n_expect - 1);
    end
    lanes_clocks_on();
    bring_up(0);
    base_t = lane_c0 + frm_first + K_START;

    // capture of the next word on every channel, and a read during it
    while (cyc < base_t + 120) wait_cycles(1);
    c_arm = cyc;
    wr(BROADCAST + C_SNAP_CTRL, 32'h1);
    expect_rd(ch_addr(2, C_SNAP_DATA0), 32'h0, "SNAP_DATA0 read during a capture");
    expect_rd(ch_addr(2, C_SNAP_STATUS), 32'h5, "SNAP_STATUS after a read during a capture");

    // channel 3 armed again during its capture
    c_rearm = cyc;
    wr(ch_addr(3, C_SNAP_CTRL), 32'h1);
    expect_rd(ch_addr(1, C_SNAP_STATUS), 32'h1, "SNAP_STATUS during a capture");
    wait_cycles(300);
    for (int ch = 0; ch < 4; ch++) expect_rd(ch_addr(ch, C_SNAP_STATUS), (ch == 2) ? 32'h6 : 32'h2, "SNAP_STATUS after the capture");
    wr(ch_addr(2, C_SNAP_STATUS), 32'h4);
    expect_rd(ch_addr(2, C_SNAP_STATUS), 32'h2, "SNAP_STATUS after clearing collision");

    // channel 0 captures from the next word over the veto threshold
    c_mode1 = cyc;
    wr(ch_addr(0, C_SNAP_CTRL), 32'h3);
    c_done = cyc;
    expect_rd(ch_addr(0, C_SNAP_CTRL), 32'h2, "SNAP_CTRL after arming in mode 1");
    while (cyc < c_mode1 + 320) wait_cycles(1);
    rd(ch_addr(0, C_SNAP_STATUS), data);
    if (data[0]) wait_cycles(300);
    expect_rd(ch_addr(0, C_SNAP_STATUS), 32'h2, "SNAP_STATUS after a mode 1 capture");
    if (cyc > base_t + n_expect) fail("snapshot: captures ran past the stream");

    // read back
    check_capture(1, c_arm - base_t - 40, c_rearm - base_t, 7, addrs, 0, 0, "snapshot mode 0");
    check_capture(2, c_arm - base_t - 40, c_rearm - base_t, 3, addrs, 0, 0, "snapshot mode 0");
    check_capture(3, c_rearm - base_t - 20, c_rearm - base_t + 60, 3, addrs, 0, 0, "snapshot armed again");
    check_capture(0, c_mode1 - base_t - 20, c_mode1 - base_t + 300, 3, addrs, 1, c_done - base_t + 4, "snapshot mode 1");
    check_stream(lane_c0, cyc, "snapshot", meta_trim, 1);
  endtask

  // SATURATION
  task automatic test_saturation();
    int release_cyc;
    int window;
    load_case("saturation");
    lanes_clocks_on();
    lanes_idle();
    axi_only_up(10);
    window = n_words + 2600;
    wr(A_RATE_WINDOW, 32'(window));
    release_core();
    release_cyc = cyc;
    wait_cycles(4);
    configure(1);
    lanes_start();
    run_stream(MAX_CYCLES);
    check_stream(release_cyc, cyc, "saturation", meta_trim, 1);
    check_hist_file("saturation", 0);
    check_rates(release_cyc, window, "saturation", 0);
    pileup_rounding();
  endtask

  // PILE-UP ROUNDING
  // The template 1, 0, -1, 0, 0, 30 has R[2] = -1 and R[0] = 902, so rho[2] = -1. Its tap of 1
  // turns each pulse of the pattern into a first-iteration peak of amplitude 1 or 2, whose product
  // with rho[2] lies one or two below a multiple of 1024. The rounded term of -1 then decides
  // second-iteration peaks of amplitude 1, which gain 255 at s = 8 puts on the port, so an error in
  // the low bits of any product shows. Every lane carries the same pattern, and identical channels
  // must give identical words in every cycle.
  task automatic pileup_rounding();
    int          tmpl [6] = '{1, 0, -1, 0, 0, 30};
    int          c_lo;
    int          c_hi;
    int          nonzero;
    logic [31:0] data;
    lanes_idle();
    core_pulse(16);
    wait_cycles(4);
    wr(BROADCAST + C_PEAK_THR, 32'd0);
    wr(BROADCAST + C_EST_CFG, 32'h0000_00FF);
    for (int j = 0; j < taps; j++)
      wr(BROADCAST + C_TMPL_SHADOW + 16'(4 * j), (j < taps - 6) ? 32'd0 : 32'(tmpl[j - taps + 6]) & 32'h3F);
    for (int ch = 0; ch < 4; ch++) wait_ready(ch, 400);
    rd(ch_addr(0, C_RHO_SHADOW + 16'd8), data);
    if (data != 32'hFFF) fail($sformatf("pile-up: RHO_SHADOW_2 reads %h, expected fff (-1)", data));
    wr(A_COMMIT, 32'h1);
    lane_pattern = 1;
    lanes_start();
    c_lo = lane_c0 + 64;
    c_hi = lane_c0 + 64 + K_START + 560;
    while (cyc < c_hi) wait_cycles(1);
    nonzero = 0;
    for (int c = c_lo; c < c_hi; c++) begin
      if (rec[c] != 0) nonzero++;
      for (int ch = 1; ch < 4; ch++)
        if (rec[ch*MAX_CYCLES + c] != rec[c])
          fail($sformatf("pile-up: channel %0d shows %h in cycle %0d, channel 0 %h, from the same lane words",
                         ch, rec[ch*MAX_CYCLES + c], c, rec[c]));
    end
    note($sformatf("pile-up: four channels agree on %0d cycles, %0d words with estimates", c_hi - c_lo, nonzero));
    if (nonzero < 100) fail($sformatf("pile-up: only %0d estimate words, the pattern gives a few per pulse", nonzero));
    lane_pattern = 0;
  endtask

  // BENCH STATE BETWEEN TESTS
  // A run can hold several tests, so each of the following starts from the lane settings of time 0.
  task automatic bench_defaults();
    wait (!axi_busy);
    lanes_stop();
    lane_phase = '{1.1, 2.9, 4.6, 6.2};
    lane_duty = '{0.50, 0.50, 0.50, 0.50};
    lane_skew = '{0, 0, 0, 0};
    lane_frm_off = '{0, 0, 0, 0};
    lane_extra_frm = '{-1, -1, -1, -1};
    lane_burst = '{0, 0, 0, 0};
    lane_gap = '{0, 0, 0, 0};
    lane_random = 0;
    lane_junk = 0;
    lane_pattern = 0;
    frm_override = 0;
    check_chans = 4'hF;
    b_delay = 0;
    scan_mode = 0;
    lanes_idle();
  endtask

  // START RELEASED BY A LANE_MASK WRITE
  // Lane 0 never frames. Its missing FRM is flagged, and software then masks it, long after the
  // other lanes framed and at a different point of their 16-word cycle in each setting. The stream
  // must come with the latency of a start that follows the FRM itself at the same lane phases.
  task automatic test_mask_start();
    real phases [2][4] = '{'{0.9, 2.6, 4.4, 6.1}, '{5.6, 0.7, 3.2, 1.5}};
    int  offsets [2][2] = '{'{0, 7}, '{3, 12}};
    int  lat_ref [4];
    int  lat_max;
    int  c_lo;
    int  write_at;
    int  setting;
    logic [31:0] data;
    load_case("mask_start");
    lane_frm_off[0] = 1;
    check_chans = 4'hE;
    lanes_clocks_on();
    lanes_idle();
    full_reset(20, 10);
    for (int p = 0; p < 2; p++) begin
      lanes_setting(phases[p][0], phases[p][1], phases[p][2], phases[p][3], 0.5);

      // ordinary start, lane 0 masked before the lanes frame
      wr(A_LANE_MASK, 32'hE);
      restart_core(16);
      c_lo = cyc;
      lanes_start_from(meta_get("cand_first") + 8);
      while (cyc < lane_c0 + 16 + K_START + 400) wait_cycles(1);
      check_stream(c_lo, cyc, $sformatf("phases %0d, start after FRM", p), meta_trim, 1);
      for (int ch = 1; ch < 4; ch++) lat_ref[ch] = rec_lat[ch];

      // start released by the mask write
      for (int w = 0; w < 2; w++) begin
        setting = 2 * p + w;
        wr(A_LANE_MASK, 32'hF);
        restart_core(16);
        lanes_start();
        lane_c0 = released_at + 1500 - frm_first;
        while (cyc < released_at + 4200) wait_cycles(1);
        expect_rd(A_SYNC_STATUS, 32'h10E, "SYNC_STATUS with lane 0 silent");
        while (cyc < released_at + 4283 + offsets[p][w]) wait_cycles(1);
        c_lo = cyc;
        wr(A_LANE_MASK, 32'hE);
        write_at = last_aw_cyc - released_at;
        while (cyc < c_lo + 400) wait_cycles(1);
        rd(A_SYNC_STATUS, data);
        if (!data[4]) fail($sformatf("setting %0d: not started after LANE_MASK 0xE (SYNC_STATUS %h)", setting, data));
        check_stream(c_lo, cyc, $sformatf("setting %0d, start by LANE_MASK at cycle %0d", setting, write_at), meta_trim, 1);
        check_lane_flags($sformatf("setting %0d", setting), 4'hE);
        lat_max = max_latency();
        for (int ch = 1; ch < 4; ch++) begin
          if (rec_lat[ch] != lat_ref[ch] && rec_lat[ch] != lat_ref[ch] + 1)
            fail($sformatf("setting %0d: latency %0d on channel %0d after a LANE_MASK write, %0d after the FRM",
                           setting, rec_lat[ch], ch, lat_ref[ch]));
        end
        note($sformatf("setting %0d: LANE_MASK written %0d cycles after the release, latency %0d, %0d after the FRM",
                       setting, write_at, lat_max, lat_ref[1]));
        if (lat_max > 36) fail($sformatf("setting %0d: latency %0d exceeds 36 cycles", setting, lat_max));
      end
    end
    lane_frm_off[0] = 0;
    check_chans = 4'hF;
  endtask

  // START PHASE AT THE PARTITION
  // A masked lane may frame on any word. Lane 3 is masked and runs 0 to 15 words ahead of the
  // others, so its partition takes the start strobe at every point of its 16-word cycle. The start
  // occupancy must step with the lead, and the flags must mark the two starts that read wrong
  // words: 0 underflows and 15 has already overrun.
  task automatic test_start_phase();
    logic [31:0] data;
    int          occ_start [16];
    bit          seen_empty;
    bit          seen_full;
    load_case("frm");
    lanes_clocks_on();
    lanes_idle();
    full_reset(20, 10);
    wr(A_LANE_MASK, 32'h7);
    seen_empty = 0;
    seen_full = 0;
    for (int lead = 0; lead < 16; lead++) begin
      lanes_idle();
      lane_skew[3] = -lead;
      core_pulse(16);
      wait_cycles(4);
      lanes_start();
      while (cyc < lane_c0 + frm_first + 80) wait_cycles(1);
      check_lane_flags($sformatf("lane 3 %0d words ahead", lead), 4'h7);
      rd(ch_addr(3, C_LANE_STATUS), data);
      note($sformatf("lane 3 %0d words ahead: occ_min %0d occ_max %0d overflow %0d underflow %0d",
                     lead, data[12:8], data[20:16], data[0], data[1]));
      if (!data[3] || !data[4]) fail($sformatf("lane 3 %0d words ahead: not started (LANE_STATUS %h)", lead, data));
      if (data[2]) fail($sformatf("lane 3 %0d words ahead: slip flag set", lead));
      if (data[0] != (data[20:16] >= 15))
        fail($sformatf("lane 3 %0d words ahead: overflow flag %0d with occupancy up to %0d", lead, data[0], data[20:16]));
      if (data[1] != (data[12:8] == 0))
        fail($sformatf("lane 3 %0d words ahead: underflow flag %0d with occupancy down to %0d", lead, data[1], data[12:8]));
      occ_start[lead] = data[12:8];
      if (occ_start[lead] != (occ_start[0] + lead) % 16)
        fail($sformatf("lane 3 %0d words ahead starts at occupancy %0d, %0d when level", lead, occ_start[lead], occ_start[0]));
      if (data[12:8] == 0) seen_empty = 1;
      if (data[12:8] == 15 && data[20:16] == 15) seen_full = 1;
    end
    if (occ_start[0] < 1 || occ_start[0] > 14) fail($sformatf("level lanes start lane 3 at occupancy %0d", occ_start[0]));
    if (!seen_empty || !seen_full) fail("no lead gave a start at occupancy 0 and at 15");
    lane_skew[3] = 0;
  endtask

  // LANE_MASK 0 THROUGH A CORE RESET
  // No lane is waited for, so the start goes out as the partitions leave reset, before the next
  // FRM, and every channel then processes what its lane delivers.
  task automatic test_mask_zero_reset();
    logic [31:0] data;
    int          rel;
    int          count;
    int          frm_next;
    load_case("reset_core");
    lanes_clocks_on();
    bring_up(0);
    while (cyc < lane_c0 + frm_first + K_START + 200) wait_cycles(1);
    wr(A_LANE_MASK, 32'h0);
    core_pulse(16);
    rel = cyc;
    wait_cycles(4);
    configure(0);
    frm_next = frm_first + frm_period;
    if (cyc > lane_c0 + frm_next - 20) fail("configuration not finished before the next FRM");

    // started before any FRM
    expect_rd(A_SYNC_STATUS, 32'h10, "SYNC_STATUS with LANE_MASK 0 after a core reset");
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_LANE_STATUS), data);
      if (data[4:3] != 2'b10) fail($sformatf("LANE_STATUS %h of lane %0d before the next FRM, expected started", data, ch));
    end

    // estimates once the pulses after the next FRM arrive
    while (cyc < lane_c0 + frm_next + K_START + 400) wait_cycles(1);
    expect_rd(A_SYNC_STATUS, 32'h1F, "SYNC_STATUS with LANE_MASK 0 after the FRM");
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_LANE_STATUS), data);
      if (data[4:3] != 2'b11) fail($sformatf("LANE_STATUS %h of lane %0d after the FRM", data, ch));
      count = 0;
      for (int c = rel; c < cyc; c++) if (rec[ch*MAX_CYCLES + c] != 0) count++;
      note($sformatf("LANE_MASK 0: channel %0d shows %0d estimate words after the core reset", ch, count));
      if (count < 16) fail($sformatf("channel %0d shows %0d estimate words with LANE_MASK 0", ch, count));
    end
    print_lane_status("LANE_MASK 0");
  endtask

  // COMMIT DURING A CORE RESET
  // The write waits for the partitions, as a channel write does, and then commits exactly once on
  // every channel, whether it came in mid-reset or just before the release.
  task automatic commit_over_reset(input int lead, input int accept_ref, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          rel;
    int          valid_at;
    wait_cycles(1);
    #(1.7);
    core_rst_n = 0;
    wait_cycles(16 - lead);
    done = 0;
    fork
      axi_write_full(A_COMMIT, 32'h1, 4'hF, 0, resp, done);
    join_none

    // VALID rises between core edges, so the next edge is the first to see it
    wait (s_axi_awvalid);
    valid_at = cyc + 1;
    while (cyc < valid_at + lead - 1 || core_low_cycles < 16) wait_cycles(1);
    if (done) fail($sformatf("%s: COMMIT answered during the core reset", what));
    #(2.1);
    core_rst_n = 1;
    rel = cyc;
    wait (done);
    if (resp != OKAY) fail($sformatf("%s: COMMIT held over the core reset answered %b", what, resp));
    note($sformatf("%s: VALID at the last %0d edges before the release, accepted %0d cycles after it (a channel write %0d)",
                   what, rel - valid_at + 1, last_aw_cyc - rel, accept_ref));
    if (last_aw_cyc - rel < accept_ref - 1)
      fail($sformatf("%s: COMMIT accepted %0d cycles after the release, a channel write waits %0d", what, last_aw_cyc - rel, accept_ref));
    for (int ch = 0; ch < 4; ch++) begin
      rd(ch_addr(ch, C_TMPL_STATUS), data);
      if (data[2:1] != 2'b01) fail($sformatf("%s: TMPL_STATUS %h on channel %0d, expected one commit", what, data, ch));
    end
  endtask

  task automatic test_commit_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          rel;
    int          accept_ref;
    int          slverr;
    int          held;
    logic [1:0]  want;
    lanes_clocks_on();
    lanes_idle();
    full_reset(20, 10);
    wait_cycles(4);

    // a channel write held over a core reset
    wait_cycles(1);
    #(1.7);
    core_rst_n = 0;
    wait_cycles(10);
    done = 0;
    fork
      axi_write_full(ch_addr(1, C_HIST_ADDR), 32'h5A, 4'hF, 0, resp, done);
    join_none
    wait_cycles(8);
    release_core();
    rel = cyc;
    wait (done);
    if (resp != OKAY) fail("channel write held over the core reset not answered OKAY");
    accept_ref = last_aw_cyc - rel;

    // COMMIT in mid-reset and in each of the last three cycles before the release
    commit_over_reset(10, accept_ref, "COMMIT in mid-reset");
    expect_rd(ch_addr(2, C_PEAK_THR), 32'd200, "first read after a COMMIT held over the core reset");
    for (int lead = 1; lead <= 3; lead++) begin
      commit_over_reset(lead, accept_ref, $sformatf("COMMIT %0d cycles before the release", lead));
      wr(ch_addr(0, C_HIST_ADDR), 32'(lead));
      expect_rd(ch_addr(0, C_HIST_ADDR), 32'(lead), "channel write after a COMMIT held over the core reset");
    end

    // COMMIT met by the reset assertion: performed before it and cleared, refused, or held over it
    slverr = 0;
    held = 0;
    for (int k = 0; k < 10; k++) begin
      done = 0;
      fork
        begin
          wait_cycles(k);
          axi_write_full(A_COMMIT, 32'h1, 4'hF, 0, resp, done);
        end
      join_none
      wait_cycles(3);
      core_pulse(16);
      rel = cyc;
      wait (done);
      if (resp == SLVERR) slverr++;
      if (resp == OKAY && last_aw_cyc > rel) held++;
      want = (resp == OKAY && last_aw_cyc > rel) ? 2'b01 : 2'b00;
      for (int ch = 0; ch < 4; ch++) begin
        rd(ch_addr(ch, C_TMPL_STATUS), data);
        if (data[2:1] != want)
          fail($sformatf("TMPL_STATUS %h on channel %0d after a COMMIT answered %b %0d cycles from the release",
                         data, ch, resp, last_aw_cyc - rel));
      end
    end
    note($sformatf("COMMIT met by a core reset: %0d refused with SLVERR, %0d held over it, in 10", slverr, held));
    if (slverr == 0 || held == 0) fail("the COMMIT sweep missed the reset assertion");
  endtask

  // LANES THAT FRAMED WHILE MASKED
  // Lane 3 is silent and alone enabled while lanes 0 to 2 frame; writing LANE_MASK 0x7 then
  // releases the start, which must keep the latency of an ordinary start.
  task automatic test_mask_framed();
    real phases [2][4] = '{'{0.9, 2.6, 4.4, 6.1}, '{5.6, 0.7, 3.2, 1.5}};
    int  offsets [2][2] = '{'{0, 7}, '{3, 12}};
    int  lat_ref [4];
    int  lat_max;
    int  c_lo;
    int  write_at;
    int  setting;
    logic [31:0] data;
    load_case("mask_start");
    lane_frm_off[3] = 1;
    check_chans = 4'h7;
    lanes_clocks_on();
    lanes_idle();
    full_reset(20, 10);
    for (int p = 0; p < 2; p++) begin
      lanes_setting(phases[p][0], phases[p][1], phases[p][2], phases[p][3], 0.5);

      // ordinary start, lane 3 masked before the lanes frame
      wr(A_LANE_MASK, 32'h7);
      restart_core(16);
      c_lo = cyc;
      lanes_start_from(meta_get("cand_first") + 8);
      while (cyc < lane_c0 + 16 + K_START + 400) wait_cycles(1);
      check_stream(c_lo, cyc, $sformatf("phases %0d, start after FRM", p), meta_trim, 1);
      for (int ch = 0; ch < 3; ch++) lat_ref[ch] = rec_lat[ch];

      // lanes 0 to 2 frame while masked, then the mask write releases the start
      for (int w = 0; w < 2; w++) begin
        setting = 2 * p + w;
        wr(A_LANE_MASK, 32'h8);
        restart_core(16);
        lanes_start();
        lane_c0 = released_at + 1500 - frm_first + 5 * setting + 1;
        while (cyc < released_at + 4200) wait_cycles(1);
        while (cyc < released_at + 4283 + offsets[p][w]) wait_cycles(1);
        c_lo = cyc;
        wr(A_LANE_MASK, 32'h7);
        write_at = last_aw_cyc - released_at;
        while (cyc < c_lo + 400) wait_cycles(1);
        rd(A_SYNC_STATUS, data);
        if (!data[4]) fail($sformatf("setting %0d: not started after LANE_MASK 0xE (SYNC_STATUS %h)", setting, data));
        check_stream(c_lo, cyc, $sformatf("setting %0d, start by LANE_MASK at cycle %0d", setting, write_at), meta_trim, 1);
        lat_max = max_latency();
        for (int ch = 0; ch < 3; ch++) begin
          if (rec_lat[ch] != lat_ref[ch] && rec_lat[ch] != lat_ref[ch] + 1)
            fail($sformatf("setting %0d: latency %0d on channel %0d after a LANE_MASK write, %0d after the FRM",
                           setting, rec_lat[ch], ch, lat_ref[ch]));
        end
        note($sformatf("setting %0d: LANE_MASK written %0d cycles after the release, latency %0d, %0d after the FRM",
                       setting, write_at, lat_max, lat_ref[0]));
        if (lat_max > 36) fail($sformatf("setting %0d: latency %0d exceeds 36 cycles", setting, lat_max));
      end
    end
    lane_frm_off[3] = 0;
    check_chans = 4'hF;
  endtask

  // One process per test, so that no generated function holds every test. A run takes one test or
  // several separated by commas (+test=frm,mask_start), run in that order.
  string test_names [17] = '{"workload", "reset_core", "reset_axi", "reset_min", "lanes", "frm", "delay", "commit",
                             "histogram", "snapshot", "saturation", "regs", "mask_start", "start_phase",
                             "mask_zero_reset", "commit_reset", "mask_framed"};
  string test_list [$];
  int    test_now = -1;                    // index in test_names of the running test

  initial begin
    wait (test_now == 0);
    test_workload();
    test_now = -1;
  end
  initial begin
    wait (test_now == 1);
    test_reset_core();
    test_now = -1;
  end
  initial begin
    wait (test_now == 2);
    test_reset_axi();
    test_now = -1;
  end
  initial begin
    wait (test_now == 3);
    test_reset_min();
    test_now = -1;
  end
  initial begin
    wait (test_now == 4);
    test_lanes();
    test_now = -1;
  end
  initial begin
    wait (test_now == 5);
    test_frm();
    test_now = -1;
  end
  initial begin
    wait (test_now == 6);
    test_delay();
    test_now = -1;
  end
  initial begin
    wait (test_now == 7);
    test_commit();
    test_now = -1;
  end
  initial begin
    wait (test_now == 8);
    test_histogram();
    test_now = -1;
  end
  initial begin
    wait (test_now == 9);
    test_snapshot();
    test_now = -1;
  end
  initial begin
    wait (test_now == 10);
    test_saturation();
    test_now = -1;
  end
  initial begin
    wait (test_now == 11);
    test_regs();
    test_now = -1;
  end
  initial begin
    wait (test_now == 12);
    bench_defaults();
    test_mask_start();
    test_now = -1;
  end
  initial begin
    wait (test_now == 13);
    bench_defaults();
    test_start_phase();
    test_now = -1;
  end
  initial begin
    wait (test_now == 14);
    bench_defaults();
    test_mask_zero_reset();
    test_now = -1;
  end
  initial begin
    wait (test_now == 15);
    bench_defaults();
    test_commit_reset();
    test_now = -1;
  end

  initial begin
    wait (test_now == 16);
    bench_defaults();
    test_mask_framed();
    test_now = -1;
  end

  function automatic void split_tests(input string names);
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == ",") begin
        test_list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // MAIN
  initial begin
    core_rst_n = 0;
    axi_rst_n = 0;
    drive_idle();
    wait_cycles(2);
    note($sformatf("test %s, core period %0.3f ns", test_name, period_ns));
    split_tests(test_name);
    foreach (test_list[i]) begin
      int index;
      index = -1;
      foreach (test_names[n]) if (test_names[n] == test_list[i]) index = n;
      if (index < 0) fail({"unknown test ", test_list[i]});
      note({"start of test ", test_list[i]});
      test_now = index;
      wait (test_now < 0);
    end
    if (errors != 0) fail($sformatf("%0d errors", errors));
    $display("FIGURE cycles %0d", cyc);
    $display("BENCH PASS");
    $finish;
  end

endmodule
