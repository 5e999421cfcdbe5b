// Channel registers, their read mux and the register bus answer.
module pfe_channel_regs #(
  parameter int TEMPLATE_TAPS = 6
) (
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // REGISTER BUS (fields held from the request to the answer)
  input  logic                            req,
  input  logic                            we,
  input  logic [9:0]                      addr,
  input  logic [31:0]                     wdata,
  output logic                            ack,
  output logic [31:0]                     rdata,

  // LANE RECEIVER
  input  logic                            lane_overflow,
  input  logic                            lane_underflow,
  input  logic                            lane_slip,
  input  logic                            lane_frm_seen,
  input  logic                            lane_started,
  input  logic [4:0]                      lane_occ_min,
  input  logic [4:0]                      lane_occ_max,
  output logic                            clear_overflow,
  output logic                            clear_underflow,
  output logic                            clear_slip,

  // BASELINE RESTORER
  output logic [2:0]                      bl_shift,
  output logic [3:0]                      bl_hold,
  output logic [7:0]                      veto_max,
  output logic [9:0]                      veto_thr,

  // RESOLVER AND ESTIMATOR
  output logic [14:0]                     peak_thr,
  output logic [7:0]                      gain,
  output logic [3:0]                      gain_shift,
  output logic [3:0]                      hist_shift,

  // TEMPLATE
  input  logic                            tmpl_ready,
  input  logic                            active_bank,
  input  logic                            commit_refused,
  input  logic [6*TEMPLATE_TAPS-1:0]      shadow_taps,
  input  logic [6*TEMPLATE_TAPS-1:0]      active_taps,
  input  logic [12*(TEMPLATE_TAPS-1)-1:0] shadow_rho,
  output logic                            tap_write,
  output logic [3:0]                      tap_index,
  output logic [5:0]                      tap_data,

  // SNAPSHOT
  output logic                            snap_arm,
  output logic                            snap_mode,
  input  logic                            snap_busy,
  input  logic                            snap_done,
  input  logic                            snap_collision,
  output logic                            snap_clear_collision,
  output logic                            snap_read_req,
  output logic [7:0]                      snap_addr,
  input  logic                            snap_read_ack,
  input  logic [47:0]                     snap_read_data,

  // HISTOGRAM
  output logic                            hist_enable,
  output logic                            hist_clear,
  input  logic                            hist_clear_busy,
  output logic                            hist_op_req,
  output logic                            hist_op_write,
  output logic [7:0]                      hist_op_bin,
  output logic [31:0]                     hist_op_wdata,
  input  logic                            hist_op_ack,
  input  logic [31:0]                     hist_op_rdata
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_CH_INFO     = 10'h000;
  localparam logic [9:0] ADDR_LANE_STATUS = 10'h001;
  localparam logic [9:0] ADDR_BL_CFG      = 10'h002;
  localparam logic [9:0] ADDR_PEAK_THR    = 10'h003;
  localparam logic [9:0] ADDR_EST_CFG     = 10'h004;
  localparam logic [9:0] ADDR_TMPL_STATUS = 10'h005;
  localparam logic [5:0] PAGE_TMPL_SHADOW = 6'h01;   // words 0x010 to 0x01F
  localparam logic [5:0] PAGE_TMPL_ACTIVE = 6'h02;   // words 0x020 to 0x02F
  localparam logic [5:0] PAGE_RHO_SHADOW  = 6'h03;   // words 0x030 to 0x03F
  localparam logic [9:0] ADDR_SNAP_CTRL   = 10'h040;
  localparam logic [9:0] ADDR_SNAP_STATUS = 10'h041;
  localparam logic [9:0] ADDR_SNAP_ADDR   = 10'h042;
  localparam logic [9:0] ADDR_SNAP_DATA0  = 10'h043;
  localparam logic [9:0] ADDR_SNAP_DATA1  = 10'h044;
  localparam logic [9:0] ADDR_HIST_CTRL   = 10'h080;
  localparam logic [9:0] ADDR_HIST_STATUS = 10'h081;
  localparam logic [9:0] ADDR_HIST_ADDR   = 10'h082;
  localparam logic [9:0] ADDR_HIST_DATA   = 10'h083;

  // DECODE
  logic       write;
  logic [3:0] index;
  logic       index_tap;
  logic       index_rho;
  logic       snap_data_read;
  logic       hist_data_access;

  assign write = req && we;
  assign index = addr[3:0];
  assign index_tap = 32'(index) < TEMPLATE_TAPS;
  assign index_rho = (index != 4'd0) && (32'(index) < TEMPLATE_TAPS);
  assign snap_data_read = req && !we && ((addr == ADDR_SNAP_DATA0) || (addr == ADDR_SNAP_DATA1));
  assign hist_data_access = req && (addr == ADDR_HIST_DATA);

  // LANE STATUS CLEARS
  assign clear_overflow = write && (addr == ADDR_LANE_STATUS) && wdata[0];
  assign clear_underflow = write && (addr == ADDR_LANE_STATUS) && wdata[1];
  assign clear_slip = write && (addr == ADDR_LANE_STATUS) && wdata[2];

  // BL_CFG
  // Every gated bank also opens during reset, so that its clear is applied on a clock edge in
  // simulations that start with the reset already low.
  logic bl_cfg_clk;

  pfe_clock_gate u_bl_cfg_gate (
    .clk         (core_clk),
    .enable      ((write && (addr == ADDR_BL_CFG)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bl_cfg_clk)
  );

  always_ff @(posedge bl_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      bl_shift <= 3'd3;
      bl_hold <= 4'd4;
      veto_max <= 8'd64;
      veto_thr <= 10'd20;
    end else begin
      bl_shift <= wdata[2:0];
      bl_hold <= wdata[7:4];
      veto_max <= wdata[15:8];
      veto_thr <= wdata[25:16];
    end
  end

  // PEAK_THR
  logic peak_thr_clk;

  pfe_clock_gate u_peak_thr_gate (
    .clk         (core_clk),
    .enable      ((write && (addr == ADDR_PEAK_THR)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (peak_thr_clk)
  );

  always_ff @(posedge peak_thr_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_thr <= 15'd200;
    end else begin
      peak_thr <= wdata[14:0];
    end
  end

  // EST_CFG
  logic est_cfg_clk;

  pfe_clock_gate u_est_cfg_gate (
    .clk         (core_clk),
    .enable      ((write && (addr == ADDR_EST_CFG)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (est_cfg_clk)
  );

  always_ff @(posedge est_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 8'd16;
      gain_shift <= 4'd4;
      hist_shift <= 4'd4;
    end else begin
      gain <= wdata[7:0];
      gain_shift <= wdata[11:8];
      hist_shift <= wdata[19:16];
    end
  end

  // TEMPLATE
  logic commit_refused_flag;

  assign tap_write = write && (addr[9:4] == PAGE_TMPL_SHADOW) && index_tap;
  assign tap_index = index;
  assign tap_data = wdata[5:0];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_refused_flag <= 1'b0;
    end else begin
      commit_refused_flag <= commit_refused || (commit_refused_flag && !(write && (addr == ADDR_TMPL_STATUS) && wdata[2]));
    end
  end

  // SNAPSHOT
  assign snap_arm = write && (addr == ADDR_SNAP_CTRL) && wdata[0];
  assign snap_clear_collision = write && (addr == ADDR_SNAP_STATUS) && wdata[2];
  assign snap_read_req = snap_data_read;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_mode <= 1'b0;
      snap_addr <= '0;
    end else begin
      if (write && (addr == ADDR_SNAP_CTRL)) begin
        snap_mode <= wdata[1];
      end
      if (write && (addr == ADDR_SNAP_ADDR)) begin
        snap_addr <= wdata[7:0];
      end
    end
  end

  // HISTOGRAM
  logic hist_waiting;

  assign hist_clear = write && (addr == ADDR_HIST_CTRL) && wdata[1];
  assign hist_op_req = (hist_data_access || hist_waiting) && !hist_clear_busy;
  assign hist_op_write = we;
  assign hist_op_wdata = wdata;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_enable <= 1'b0;
      hist_op_bin <= '0;
      hist_waiting <= 1'b0;
    end else begin
      if (write && (addr == ADDR_HIST_CTRL)) begin
        hist_enable <= wdata[0];
      end
      if (write && (addr == ADDR_HIST_ADDR)) begin
        hist_op_bin <= wdata[7:0];
      end
      hist_waiting <= (hist_data_access || hist_waiting) && hist_clear_busy;
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (addr)
      ADDR_CH_INFO:     read_value[7:0] = 8'(TEMPLATE_TAPS);
      ADDR_LANE_STATUS: read_value[20:0] = {lane_occ_max, 3'd0, lane_occ_min, 3'd0, lane_started, lane_frm_seen, lane_slip, lane_underflow, lane_overflow};
      ADDR_BL_CFG:      read_value[25:0] = {veto_thr, veto_max, bl_hold, 1'b0, bl_shift};
      ADDR_PEAK_THR:    read_value[14:0] = peak_thr;
      ADDR_EST_CFG:     read_value[19:0] = {hist_shift, 4'd0, gain_shift, gain};
      ADDR_TMPL_STATUS: read_value[2:0] = {commit_refused_flag, active_bank, tmpl_ready};
      ADDR_SNAP_CTRL:   read_value[1] = snap_mode;
      ADDR_SNAP_STATUS: read_value[2:0] = {snap_collision, snap_done, snap_busy};
      ADDR_SNAP_ADDR:   read_value[7:0] = snap_addr;
      ADDR_HIST_CTRL:   read_value[0] = hist_enable;
      ADDR_HIST_STATUS: read_value[0] = hist_clear_busy;
      ADDR_HIST_ADDR:   read_value[7:0] = hist_op_bin;
      default: begin
        if ((addr[9:4] == PAGE_TMPL_SHADOW) && index_tap) begin
          read_value[5:0] = shadow_taps[6*index +: 6];
        end else if ((addr[9:4] == PAGE_TMPL_ACTIVE) && index_tap) begin
          read_value[5:0] = active_taps[6*index +: 6];
        end else if ((addr[9:4] == PAGE_RHO_SHADOW) && index_rho) begin
          read_value[11:0] = shadow_rho[12*(index-4'd1) +: 12];
        end
      end
    endcase
  end

  // ANSWER
  logic        answer_now;
  logic [31:0] answer_value;
  logic        answer_clk;

  always_comb begin
    if (hist_op_ack) begin
      answer_now = 1'b1;
      answer_value = we ? 32'd0 : hist_op_rdata;
    end else if (snap_read_ack) begin
      answer_now = 1'b1;
      answer_value = (addr == ADDR_SNAP_DATA1) ? {16'd0, snap_read_data[47:32]} : snap_read_data[31:0];
    end else begin
      answer_now = req && !snap_data_read && !hist_data_access;
      answer_value = we ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= answer_now;
    end
  end

  pfe_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (answer_now || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= answer_value;
    end
  end

endmodule
