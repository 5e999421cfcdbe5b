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

  // ======================================================================
  // CLOCKS AND RESETS
  // ======================================================================

  logic axi_clk;
  logic axi_phase;
  logic top_rst_n;       // core domain of the top
  logic axi_domain_rst_n;

  pfe_clock_reset u_clock_reset (
    .core_clk       (core_clk),
    .core_rst_pin_n (core_rst_n),
    .axi_rst_pin_n  (axi_rst_n),
    .scan_mode      (scan_mode),
    .axi_clk        (axi_clk),
    .axi_clk_out    (axi_clk_out),
    .axi_phase      (axi_phase),
    .core_rst_n     (top_rst_n),
    .axi_rst_n      (axi_domain_rst_n)
  );

  // ======================================================================
  // AXI SLAVE AND GLOBAL REGISTERS
  // ======================================================================

  logic [3:0]            lane_mask;
  logic [1:0]            sync_trim;
  logic [23:0]           rate_window;
  logic [3:0][7:0]       delay;
  logic                  commit_strobe;
  logic                  core_ready;
  logic [3:0]            status_frm_seen;
  logic                  status_started;
  logic [3:0]            status_frm_missing;
  logic [15:0]           rate_seq;
  logic [3:0][2:0][31:0] rate_total;

  logic                  bus_req;
  logic                  bus_we;
  logic [9:0]            bus_addr;
  logic [31:0]           bus_wdata;
  logic [3:0]            bus_select;
  logic [3:0]            bus_ack;
  logic [31:0]           bus_rdata;

  pfe_axi_regs u_axi_regs (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_domain_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (top_rst_n),
    .axi_phase     (axi_phase),
    .core_ready    (core_ready),
    .scan_en       (scan_en),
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
    .lane_mask     (lane_mask),
    .sync_trim     (sync_trim),
    .rate_window   (rate_window),
    .delay         (delay),
    .commit_strobe (commit_strobe),
    .frm_seen      (status_frm_seen),
    .started       (status_started),
    .frm_missing   (status_frm_missing),
    .rate_seq      (rate_seq),
    .rate_total    (rate_total),
    .bus_req       (bus_req),
    .bus_we        (bus_we),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_select    (bus_select),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata)
  );

  // ======================================================================
  // PARTITION CONTROL PIPELINES
  // ======================================================================

  // One spine register per partition pitch from the west end, then local registers, so that
  // reset, commit and trim reach every partition with a depth of 4.
  logic [3:0]      reset_spine;
  logic [3:0]      commit_spine;
  logic [3:0][1:0] trim_spine;

  always_ff @(posedge core_clk) begin
    reset_spine[0] <= top_rst_n;
    trim_spine[0] <= sync_trim;
    for (int stage = 1; stage < 4; stage++) begin
      reset_spine[stage] <= reset_spine[stage-1];
      trim_spine[stage] <= trim_spine[stage-1];
    end
  end

  always_ff @(posedge core_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      commit_spine <= 4'd0;
    end else begin
      commit_spine[0] <= commit_strobe;
      for (int stage = 1; stage < 4; stage++) begin
        commit_spine[stage] <= commit_spine[stage-1];
      end
    end
  end

  logic [3:0]      channel_rst_n;
  logic [3:0]      channel_commit;
  logic [3:0][1:0] channel_trim;

  for (genvar channel = 0; channel < 4; channel++) begin : g_control
    localparam int LOCAL = 3 - channel;

    logic [LOCAL:0]      reset_local;
    logic [LOCAL:0]      commit_local;
    logic [LOCAL:0][1:0] trim_local;

    assign reset_local[0] = reset_spine[channel];
    assign commit_local[0] = commit_spine[channel];
    assign trim_local[0] = trim_spine[channel];

    for (genvar stage = 1; stage <= LOCAL; stage++) begin : g_stage
      always_ff @(posedge core_clk) begin
        reset_local[stage] <= reset_local[stage-1];
        trim_local[stage] <= trim_local[stage-1];
      end

      always_ff @(posedge core_clk or negedge top_rst_n) begin
        if (!top_rst_n) begin
          commit_local[stage] <= 1'b0;
        end else begin
          commit_local[stage] <= commit_local[stage-1];
        end
      end
    end

    assign channel_rst_n[channel] = reset_local[LOCAL];
    assign channel_commit[channel] = commit_local[LOCAL];
    assign channel_trim[channel] = trim_local[LOCAL];
  end

  // CORE READY
  // Channel accesses wait until the partitions have left reset: two registers after the
  // equal-depth reset, one for the partition's input register and one of margin.
  logic ready_stage;

  always_ff @(posedge core_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      ready_stage <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      ready_stage <= channel_rst_n[0];
      core_ready <= ready_stage;
    end
  end

  // ======================================================================
  // REGISTER BUS
  // ======================================================================

  logic [4:0]       pipe_req;
  logic [4:0]       pipe_we;
  logic [4:0][9:0]  pipe_addr;
  logic [4:0][31:0] pipe_wdata;
  logic [4:0][3:0]  pipe_select;
  logic [4:0][3:0]  pipe_ack;
  logic [4:0][31:0] pipe_rdata;

  logic [3:0]       channel_req;
  logic [3:0]       channel_ack;
  logic [3:0][31:0] channel_rdata;

  assign pipe_req[0] = bus_req;
  assign pipe_we[0] = bus_we;
  assign pipe_addr[0] = bus_addr;
  assign pipe_wdata[0] = bus_wdata;
  assign pipe_select[0] = bus_select;
  assign bus_ack = pipe_ack[0];
  assign bus_rdata = pipe_rdata[0];

  assign pipe_ack[4] = 4'd0;
  assign pipe_rdata[4] = 32'd0;

  for (genvar channel = 0; channel < 4; channel++) begin : g_bus
    pfe_reg_pipe #(
      .CHANNEL (channel)
    ) u_reg_pipe (
      .core_clk      (core_clk),
      .rst_n         (top_rst_n),
      .scan_en       (scan_en),
      .up_req        (pipe_req[channel]),
      .up_we         (pipe_we[channel]),
      .up_addr       (pipe_addr[channel]),
      .up_wdata      (pipe_wdata[channel]),
      .up_select     (pipe_select[channel]),
      .up_ack        (pipe_ack[channel]),
      .up_rdata      (pipe_rdata[channel]),
      .down_req      (pipe_req[channel+1]),
      .down_we       (pipe_we[channel+1]),
      .down_addr     (pipe_addr[channel+1]),
      .down_wdata    (pipe_wdata[channel+1]),
      .down_select   (pipe_select[channel+1]),
      .down_ack      (pipe_ack[channel+1]),
      .down_rdata    (pipe_rdata[channel+1]),
      .channel_req   (channel_req[channel]),
      .channel_ack   (channel_ack[channel]),
      .channel_rdata (channel_rdata[channel])
    );
  end

  // ======================================================================
  // CHANNEL PARTITIONS
  // ======================================================================

  logic [3:0][15:0] est_data;
  logic [3:0]       est_valid;
  logic [3:0][1:0]  evt_peaks;
  logic [3:0]       evt_lost;
  logic [3:0]       evt_resid;
  logic [3:0]       frm_seen;
  logic [3:0]       channel_start;

  pfe_channel u_channel0 (
    .core_clk      (core_clk),
    .rst_n         (channel_rst_n[0]),
    .lclk          (lclk0),
    .lane_data     (lane0_data),
    .lane_frm      (lane0_frm),
    .reg_req       (channel_req[0]),
    .reg_we        (pipe_we[1]),
    .reg_addr      (pipe_addr[1]),
    .reg_wdata     (pipe_wdata[1]),
    .reg_ack       (channel_ack[0]),
    .reg_rdata     (channel_rdata[0]),
    .est_data      (est_data[0]),
    .est_valid     (est_valid[0]),
    .evt_peaks     (evt_peaks[0]),
    .evt_lost      (evt_lost[0]),
    .evt_resid     (evt_resid[0]),
    .sync_frm_seen (frm_seen[0]),
    .sync_start    (channel_start[0]),
    .sync_trim     (channel_trim[0]),
    .sync_commit   (channel_commit[0]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  pfe_channel u_channel1 (
    .core_clk      (core_clk),
    .rst_n         (channel_rst_n[1]),
    .lclk          (lclk1),
    .lane_data     (lane1_data),
    .lane_frm      (lane1_frm),
    .reg_req       (channel_req[1]),
    .reg_we        (pipe_we[2]),
    .reg_addr      (pipe_addr[2]),
    .reg_wdata     (pipe_wdata[2]),
    .reg_ack       (channel_ack[1]),
    .reg_rdata     (channel_rdata[1]),
    .est_data      (est_data[1]),
    .est_valid     (est_valid[1]),
    .evt_peaks     (evt_peaks[1]),
    .evt_lost      (evt_lost[1]),
    .evt_resid     (evt_resid[1]),
    .sync_frm_seen (frm_seen[1]),
    .sync_start    (channel_start[1]),
    .sync_trim     (channel_trim[1]),
    .sync_commit   (channel_commit[1]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  pfe_channel u_channel2 (
    .core_clk      (core_clk),
    .rst_n         (channel_rst_n[2]),
    .lclk          (lclk2),
    .lane_data     (lane2_data),
    .lane_frm      (lane2_frm),
    .reg_req       (channel_req[2]),
    .reg_we        (pipe_we[3]),
    .reg_addr      (pipe_addr[3]),
    .reg_wdata     (pipe_wdata[3]),
    .reg_ack       (channel_ack[2]),
    .reg_rdata     (channel_rdata[2]),
    .est_data      (est_data[2]),
    .est_valid     (est_valid[2]),
    .evt_peaks     (evt_peaks[2]),
    .evt_lost      (evt_lost[2]),
    .evt_resid     (evt_resid[2]),
    .sync_frm_seen (frm_seen[2]),
    .sync_start    (channel_start[2]),
    .sync_trim     (channel_trim[2]),
    .sync_commit   (channel_commit[2]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  pfe_channel u_channel3 (
    .core_clk      (core_clk),
    .rst_n         (channel_rst_n[3]),
    .lclk          (lclk3),
    .lane_data     (lane3_data),
    .lane_frm      (lane3_frm),
    .reg_req       (channel_req[3]),
    .reg_we        (pipe_we[4]),
    .reg_addr      (pipe_addr[4]),
    .reg_wdata     (pipe_wdata[4]),
    .reg_ack       (channel_ack[3]),
    .reg_rdata     (channel_rdata[3]),
    .est_data      (est_data[3]),
    .est_valid     (est_valid[3]),
    .evt_peaks     (evt_peaks[3]),
    .evt_lost      (evt_lost[3]),
    .evt_resid     (evt_resid[3]),
    .sync_frm_seen (frm_seen[3]),
    .sync_start    (channel_start[3]),
    .sync_trim     (channel_trim[3]),
    .sync_commit   (channel_commit[3]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // The top's own chains are stitched by scan insertion.
  assign scan_out[3:0] = 4'd0;

  // ======================================================================
  // LANE ALIGNMENT
  // ======================================================================

  // Two band stages from each partition, the start register, two band stages back. The
  // start register therefore sits at the middle of the strip.
  //
  // The strobe waits for three things: every enabled lane's frm_seen, the partitions out of
  // reset (core_ready), and the pointer phase of the ordinary round trip. The lanes are
  // frequency-locked and frame on the same sample, so in a cycle a whole number of 16 cycles
  // after the last rise of any lane's frm_seen, masked or not, the write pointers are where the
  // round trip finds them, and the partitions start at the calibrated occupancy however late a
  // LANE_MASK write releases the strobe. Before any rise the strobe goes out at once.
  logic [3:0] seen_stage1;
  logic [3:0] seen_stage2;
  logic [3:0] mask_stage1;
  logic [3:0] mask_stage2;
  logic       phase_rise;
  logic [3:0] phase_count;
  logic       phase_aligned;
  logic       all_seen;
  logic       start_due;
  logic       start;
  logic       started;
  logic [3:0] start_stage1;
  logic [3:0] start_stage2;

  always_ff @(posedge core_clk) begin
    mask_stage1 <= lane_mask;
    mask_stage2 <= mask_stage1;
  end

  assign all_seen = &(seen_stage2 | ~mask_stage2);

  // PHASE OF THE LAST RISE
  // phase_rise sees a rise one stage early, so phase_count is 0 in the cycle in which the rise
  // reaches seen_stage2, and again every 16 cycles after it.
  assign phase_rise = |(seen_stage1 & ~seen_stage2);
  assign phase_aligned = (phase_count == 4'd0) || !(|seen_stage2);
  assign start_due = all_seen && phase_aligned && core_ready && !started;

  always_ff @(posedge core_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      seen_stage1 <= 4'd0;
      seen_stage2 <= 4'd0;
      phase_count <= 4'd0;
      start <= 1'b0;
      started <= 1'b0;
      start_stage1 <= 4'd0;
      start_stage2 <= 4'd0;
    end else begin
      seen_stage1 <= frm_seen;
      seen_stage2 <= seen_stage1;
      phase_count <= phase_rise ? 4'd0 : phase_count + 4'd1;
      start <= start_due;
      started <= started || start_due;
      start_stage1 <= {4{start}};
      start_stage2 <= start_stage1;
    end
  end

  assign channel_start = start_stage2;

  // MISSING FRM
  // Each enabled lane whose FRM has not been seen 4,096 cycles after the reset is flagged.
  logic [11:0] timeout_count;
  logic        timeout_done;
  logic [3:0]  frm_missing;

  always_ff @(posedge core_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      timeout_count <= 12'd0;
      timeout_done <= 1'b0;
      frm_missing <= 4'd0;
    end else if (!timeout_done) begin
      timeout_count <= timeout_count + 12'd1;
      if (timeout_count == 12'd4095) begin
        timeout_done <= 1'b1;
        frm_missing <= mask_stage2 & ~seen_stage2;
      end
    end
  end

  // SYNC_STATUS toward the slave, one register per two partition pitches.
  logic [8:0] status_stage1;
  logic [8:0] status_stage2;

  always_ff @(posedge core_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      status_stage1 <= 9'd0;
      status_stage2 <= 9'd0;
    end else begin
      status_stage1 <= {frm_missing, started, seen_stage2};
      status_stage2 <= status_stage1;
    end
  end

  assign status_frm_missing = status_stage2[8:5];
  assign status_started = status_stage2[4];
  assign status_frm_seen = status_stage2[3:0];

  // ======================================================================
  // BAND PIPELINE, DELAY LINES, RATE COUNTERS
  // ======================================================================

  logic [3:0][15:0] corr_est;
  logic [3:0][1:0]  rate_peaks;
  logic [3:0]       rate_lost;
  logic [3:0]       rate_resid;

  for (genvar channel = 0; channel < 4; channel++) begin : g_band
    // BAND STAGES
    logic [1:0][15:0] est_stage;
    logic [1:0]       valid_stage;
    logic [1:0][3:0]  event_stage;

    always_ff @(posedge core_clk) begin
      est_stage[0] <= est_data[channel];
      valid_stage[0] <= est_valid[channel];
      event_stage[0] <= {evt_resid[channel], evt_lost[channel], evt_peaks[channel]};
      est_stage[1] <= est_stage[0];
      valid_stage[1] <= valid_stage[0];
      event_stage[1] <= event_stage[0];
    end

    // DELAY PIPELINE
    logic [3:0][7:0] delay_stage;

    always_ff @(posedge core_clk) begin
      delay_stage[0] <= delay[channel];
      for (int stage = 1; stage < 4; stage++) begin
        delay_stage[stage] <= delay_stage[stage-1];
      end
    end

    pfe_delay_line u_delay_line (
      .core_clk (core_clk),
      .rst_n    (top_rst_n),
      .delay    (delay_stage[3]),
      .in_data  (est_stage[1]),
      .in_valid (valid_stage[1]),
      .out_data (corr_est[channel])
    );

    // EVENTS TO THE RATE COUNTERS
    // Four stages along the band to the west end, equal on every channel.
    logic [3:0][3:0] rate_stage;

    always_ff @(posedge core_clk) begin
      rate_stage[0] <= event_stage[1];
      for (int stage = 1; stage < 4; stage++) begin
        rate_stage[stage] <= rate_stage[stage-1];
      end
    end

    assign rate_peaks[channel] = rate_stage[3][1:0];
    assign rate_lost[channel] = rate_stage[3][2];
    assign rate_resid[channel] = rate_stage[3][3];
  end

  assign corr0_est = corr_est[0];
  assign corr1_est = corr_est[1];
  assign corr2_est = corr_est[2];
  assign corr3_est = corr_est[3];

  pfe_rate_counters u_rate_counters (
    .core_clk    (core_clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .rate_window (rate_window),
    .evt_peaks   (rate_peaks),
    .evt_lost    (rate_lost),
    .evt_resid   (rate_resid),
    .rate_total  (rate_total),
    .rate_seq    (rate_seq)
  );

endmodule
