// One channel partition: lane receiver to photon estimates.
module pfe_channel #(
  parameter int TEMPLATE_TAPS = 6
) (
  // CLOCKS AND RESET
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        lclk,

  // LANE (south, lclk)
  input  logic [19:0] lane_data,
  input  logic        lane_frm,

  // REGISTER BUS (north, core_clk)
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // ESTIMATES AND RATE EVENTS (north, core_clk)
  output logic [15:0] est_data,
  output logic        est_valid,
  output logic [1:0]  evt_peaks,
  output logic        evt_lost,
  output logic        evt_resid,

  // LANE ALIGNMENT AND TEMPLATE COMMIT (north, core_clk)
  output logic        sync_frm_seen,
  input  logic        sync_start,
  input  logic [1:0]  sync_trim,
  input  logic        sync_commit,

  // SCAN (north)
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // RESET AND INPUT REGISTERS
  logic rst_q;
  logic core_rst_n;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  // The scan_mode term follows the last register on the reset path, so shifting cannot reset.
  assign core_rst_n = rst_q || scan_mode;

  logic       start_q;
  logic       commit_q;
  logic [1:0] trim_q;
  logic       req_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_q <= 1'b0;
      commit_q <= 1'b0;
      trim_q <= '0;
      req_q <= 1'b0;
    end else begin
      start_q <= sync_start;
      commit_q <= sync_commit;
      trim_q <= sync_trim;
      req_q <= reg_req;
    end
  end

  // The request fields are held from one request to the next, which keeps them stable until
  // the answer because only one request is outstanding.
  logic        request_clk;
  logic        we_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;

  pfe_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (reg_req || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      we_q <= reg_we;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // LANE RECEIVER
  logic        frm_seen;
  logic        started;
  logic        clear_overflow;
  logic        clear_underflow;
  logic        clear_slip;
  logic        lane_overflow;
  logic        lane_underflow;
  logic        lane_slip;
  logic [4:0]  occ_min;
  logic [4:0]  occ_max;
  logic        word_valid;
  logic        word_first;
  logic [19:0] word_data;

  pfe_lane_rx u_lane_rx (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n),
    .lclk            (lclk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .lane_data       (lane_data),
    .lane_frm        (lane_frm),
    .start           (start_q),
    .trim            (trim_q),
    .frm_seen        (frm_seen),
    .started         (started),
    .clear_overflow  (clear_overflow),
    .clear_underflow (clear_underflow),
    .clear_slip      (clear_slip),
    .overflow        (lane_overflow),
    .underflow       (lane_underflow),
    .slip            (lane_slip),
    .occ_min         (occ_min),
    .occ_max         (occ_max),
    .word_valid      (word_valid),
    .word_first      (word_first),
    .word_data       (word_data)
  );

  // BASELINE RESTORER
  logic [2:0]         bl_shift;
  logic [3:0]         bl_hold;
  logic [7:0]         veto_max;
  logic [9:0]         veto_thr;
  logic               rest_valid;
  logic               rest_first;
  logic [19:0]        rest_raw;
  logic signed [10:0] rest_r0;
  logic signed [10:0] rest_r1;
  logic               rest_over;
  logic               rest_veto;

  pfe_baseline u_baseline (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n),
    .word_valid (word_valid),
    .word_first (word_first),
    .word_data  (word_data),
    .bl_shift   (bl_shift),
    .bl_hold    (bl_hold),
    .veto_max   (veto_max),
    .veto_thr   (veto_thr),
    .rest_valid (rest_valid),
    .rest_first (rest_first),
    .rest_raw   (rest_raw),
    .rest_r0    (rest_r0),
    .rest_r1    (rest_r1),
    .rest_over  (rest_over),
    .rest_veto  (rest_veto)
  );

  // TEMPLATE
  logic                            tap_write;
  logic [3:0]                      tap_index;
  logic [5:0]                      tap_data;
  logic                            tmpl_ready;
  logic                            active_bank;
  logic                            commit_refused;
  logic [6*TEMPLATE_TAPS-1:0]      shadow_taps;
  logic [6*TEMPLATE_TAPS-1:0]      active_taps;
  logic [12*(TEMPLATE_TAPS-1)-1:0] shadow_rho;
  logic [12*(TEMPLATE_TAPS-1)-1:0] rho_bank0;
  logic [12*(TEMPLATE_TAPS-1)-1:0] rho_bank1;

  pfe_template #(
    .TEMPLATE_TAPS (TEMPLATE_TAPS)
  ) u_template (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .tap_write      (tap_write),
    .tap_index      (tap_index),
    .tap_data       (tap_data),
    .commit         (commit_q),
    .tmpl_ready     (tmpl_ready),
    .active_bank    (active_bank),
    .commit_refused (commit_refused),
    .shadow_taps    (shadow_taps),
    .active_taps    (active_taps),
    .shadow_rho     (shadow_rho),
    .rho_bank0      (rho_bank0),
    .rho_bank1      (rho_bank1)
  );

  // MATCHED FILTER
  logic               filt_valid;
  logic               filt_first;
  logic signed [15:0] filt_y0;
  logic signed [15:0] filt_y1;
  logic               filt_bank;

  pfe_matched_filter #(
    .TEMPLATE_TAPS (TEMPLATE_TAPS)
  ) u_matched_filter (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n),
    .in_valid   (rest_valid),
    .in_first   (rest_first),
    .in_r0      (rest_r0),
    .in_r1      (rest_r1),
    .taps       (active_taps),
    .taps_bank  (active_bank),
    .filt_valid (filt_valid),
    .filt_first (filt_first),
    .filt_y0    (filt_y0),
    .filt_y1    (filt_y1),
    .filt_bank  (filt_bank)
  );

  // PILE-UP RESOLVER
  logic [14:0] peak_thr;
  logic        amp_valid;
  logic [15:0] amp0;
  logic [15:0] amp1;
  logic        amp_resid;

  pfe_pileup #(
    .TEMPLATE_TAPS (TEMPLATE_TAPS)
  ) u_pileup (
    .core_clk  (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (filt_valid),
    .in_first  (filt_first),
    .in_y0     (filt_y0),
    .in_y1     (filt_y1),
    .in_bank   (filt_bank),
    .rho_bank0 (rho_bank0),
    .rho_bank1 (rho_bank1),
    .peak_thr  (peak_thr),
    .amp_valid (amp_valid),
    .amp0      (amp0),
    .amp1      (amp1),
    .amp_resid (amp_resid)
  );

  // PHOTON ESTIMATOR
  logic [7:0]  gain;
  logic [3:0]  gain_shift;
  logic        est_word_valid;
  logic [15:0] est_word;
  logic [1:0]  est_peak;
  logic [15:0] est_amp0;
  logic [15:0] est_amp1;
  logic [1:0]  est_peaks;
  logic        est_resid;

  pfe_photon_est u_photon_est (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n),
    .in_valid   (amp_valid),
    .in_amp0    (amp0),
    .in_amp1    (amp1),
    .in_resid   (amp_resid),
    .gain       (gain),
    .gain_shift (gain_shift),
    .est_valid  (est_word_valid),
    .est_data   (est_word),
    .est_peak   (est_peak),
    .est_amp0   (est_amp0),
    .est_amp1   (est_amp1),
    .evt_peaks  (est_peaks),
    .evt_resid  (est_resid)
  );

  // SNAPSHOT
  logic        snap_arm;
  logic        snap_mode;
  logic        snap_busy;
  logic        snap_done;
  logic        snap_clear_collision;
  logic        snap_collision;
  logic        snap_read_req;
  logic [7:0]  snap_addr;
  logic        snap_read_ack;
  logic [47:0] snap_read_data;

  pfe_snapshot u_snapshot (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n),
    .in_valid        (rest_valid),
    .in_raw          (rest_raw),
    .in_r0           (rest_r0),
    .in_r1           (rest_r1),
    .in_over         (rest_over),
    .in_veto         (rest_veto),
    .arm             (snap_arm),
    .mode            (snap_mode),
    .busy            (snap_busy),
    .done            (snap_done),
    .clear_collision (snap_clear_collision),
    .collision       (snap_collision),
    .read_req        (snap_read_req),
    .read_addr       (snap_addr),
    .read_ack        (snap_read_ack),
    .read_data       (snap_read_data)
  );

  // HISTOGRAM
  logic        hist_enable;
  logic [3:0]  hist_shift;
  logic        hist_lost;
  logic        hist_op_req;
  logic        hist_op_write;
  logic [7:0]  hist_op_bin;
  logic [31:0] hist_op_wdata;
  logic        hist_op_ack;
  logic [31:0] hist_op_rdata;
  logic        hist_clear;
  logic        hist_clear_busy;

  pfe_histogram u_histogram (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .enable      (hist_enable),
    .shift       (hist_shift),
    .peak_valid  (est_word_valid),
    .peak        (est_peak),
    .amp0        (est_amp0),
    .amp1        (est_amp1),
    .lost        (hist_lost),
    .op_req      (hist_op_req),
    .op_write    (hist_op_write),
    .op_bin      (hist_op_bin),
    .op_wdata    (hist_op_wdata),
    .op_ack      (hist_op_ack),
    .op_rdata    (hist_op_rdata),
    .clear_start (hist_clear),
    .clear_busy  (hist_clear_busy)
  );

  // CHANNEL REGISTERS
  logic        regs_ack;
  logic [31:0] regs_rdata;

  pfe_channel_regs #(
    .TEMPLATE_TAPS (TEMPLATE_TAPS)
  ) u_regs (
    .core_clk             (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .req                  (req_q),
    .we                   (we_q),
    .addr                 (addr_q),
    .wdata                (wdata_q),
    .ack                  (regs_ack),
    .rdata                (regs_rdata),
    .lane_overflow        (lane_overflow),
    .lane_underflow       (lane_underflow),
    .lane_slip            (lane_slip),
    .lane_frm_seen        (frm_seen),
    .lane_started         (started),
    .lane_occ_min         (occ_min),
    .lane_occ_max         (occ_max),
    .clear_overflow       (clear_overflow),
    .clear_underflow      (clear_underflow),
    .clear_slip           (clear_slip),
    .bl_shift             (bl_shift),
    .bl_hold              (bl_hold),
    .veto_max             (veto_max),
    .veto_thr             (veto_thr),
    .peak_thr             (peak_thr),
    .gain                 (gain),
    .gain_shift           (gain_shift),
    .hist_shift           (hist_shift),
    .tmpl_ready           (tmpl_ready),
    .active_bank          (active_bank),
    .commit_refused       (commit_refused),
    .shadow_taps          (shadow_taps),
    .active_taps          (active_taps),
    .shadow_rho           (shadow_rho),
    .tap_write            (tap_write),
    .tap_index            (tap_index),
    .tap_data             (tap_data),
    .snap_arm             (snap_arm),
    .snap_mode            (snap_mode),
    .snap_busy            (snap_busy),
    .snap_done            (snap_done),
    .snap_collision       (snap_collision),
    .snap_clear_collision (snap_clear_collision),
    .snap_read_req        (snap_read_req),
    .snap_addr            (snap_addr),
    .snap_read_ack        (snap_read_ack),
    .snap_read_data       (snap_read_data),
    .hist_enable          (hist_enable),
    .hist_clear           (hist_clear),
    .hist_clear_busy      (hist_clear_busy),
    .hist_op_req          (hist_op_req),
    .hist_op_write        (hist_op_write),
    .hist_op_bin          (hist_op_bin),
    .hist_op_wdata        (hist_op_wdata),
    .hist_op_ack          (hist_op_ack),
    .hist_op_rdata        (hist_op_rdata)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      est_data <= '0;
      est_valid <= 1'b0;
      evt_peaks <= '0;
      evt_lost <= 1'b0;
      evt_resid <= 1'b0;
      sync_frm_seen <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      est_data <= est_word_valid ? est_word : 16'd0;
      est_valid <= est_word_valid;
      evt_peaks <= est_word_valid ? est_peaks : 2'd0;
      evt_lost <= hist_lost;
      evt_resid <= est_resid;
      sync_frm_seen <= frm_seen;
      reg_ack <= regs_ack;
      reg_rdata <= regs_rdata;
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
