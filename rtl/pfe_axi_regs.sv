// AXI4-Lite slave, global registers and the bridge to the core register bus.
module pfe_axi_regs (
  // CLOCKS AND RESETS
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  axi_phase,     // the next core edge is an axi_clk edge
  input  logic                  core_ready,    // core domain and partitions out of reset
  input  logic                  scan_en,

  // AXI4-LITE SLAVE
  input  logic [15:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [15:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  // GLOBAL REGISTERS (axi_clk)
  output logic [3:0]            lane_mask,
  output logic [1:0]            sync_trim,
  output logic [23:0]           rate_window,
  output logic [3:0][7:0]       delay,

  // COMMIT STROBE (core_clk)
  output logic                  commit_strobe,

  // CORE DOMAIN STATUS
  input  logic [3:0]            frm_seen,
  input  logic                  started,
  input  logic [3:0]            frm_missing,
  input  logic [15:0]           rate_seq,
  input  logic [3:0][2:0][31:0] rate_total,

  // REGISTER BUS (core_clk)
  output logic                  bus_req,
  output logic                  bus_we,
  output logic [9:0]            bus_addr,
  output logic [31:0]           bus_wdata,
  output logic [3:0]            bus_select,
  input  logic [3:0]            bus_ack,
  input  logic [31:0]           bus_rdata
);

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID = 32'h5046_0001;

  // ADDRESS REGIONS
  // Bits 15:12 select the space: 0 global, 1 to 4 channels, 5 broadcast, 6 up unmapped.
  function automatic logic region_core(input logic [3:0] region);
    return region >= 4'd1 && region <= 4'd5;
  endfunction

  // Addresses whose write reaches the partitions: the channel and broadcast regions, and the
  // global COMMIT, whose strobe goes to every channel. They wait for the core domain and the
  // partitions to leave reset.
  function automatic logic write_core(input logic [15:0] addr);
    return region_core(addr[15:12]) || (addr[15:12] == 4'd0 && addr[11:2] == 10'h004);
  endfunction

  // ======================================================================
  // AXI SIDE (axi_clk)
  // ======================================================================

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_WRITE_ACCEPT,
    SLAVE_READ_ACCEPT,
    SLAVE_CORE_WAIT,
    SLAVE_WRITE_RESPONSE,
    SLAVE_READ_RESPONSE
  } slave_state_t;

  slave_state_t slave_state;
  logic [15:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         request_write;
  logic         request_strobe_ok;
  logic         bridge_req;       // request held for the core side
  logic         commit_pulse;     // one axi_clk cycle per COMMIT write of 1

  // core side answer, read on axi_clk edges
  logic         core_answer;
  logic [31:0]  core_answer_rdata;

  logic [31:0]  global_rdata;

  // ACCEPT DECISION
  // READY is registered because the inputs and outputs each take 7.8 ns of the cycle. A
  // write waiting on a core reset does not block a read of the global registers.
  logic write_pending;
  logic write_allowed;
  logic read_allowed;

  assign write_pending = s_axi_awvalid && s_axi_wvalid;
  assign write_allowed = core_ready || !write_core(s_axi_awaddr);
  assign read_allowed = core_ready || !region_core(s_axi_araddr[15:12]);

  // REQUEST DECODE
  logic [3:0] request_region;
  logic [9:0] request_word;
  logic       request_global;
  logic       request_channel;
  logic       request_broadcast;
  logic       request_commit;
  logic       global_write;

  assign request_region = request_addr[15:12];
  assign request_word = request_addr[11:2];
  assign request_global = request_region == 4'd0;
  assign request_channel = request_region >= 4'd1 && request_region <= 4'd4;
  assign request_broadcast = request_region == 4'd5;
  assign request_commit = request_global && request_word == 10'h004;
  // A COMMIT accepted just before a core reset is refused like a channel write.
  assign global_write = slave_state == SLAVE_WRITE_ACCEPT && request_global && request_strobe_ok &&
                        !(request_commit && !core_ready);

  // REQUEST CAPTURE
  // Payload is taken when the request is first seen. AXI holds it stable until the handshake.
  logic request_clk;
  logic request_load;

  assign request_load = slave_state == SLAVE_IDLE && (write_pending || s_axi_arvalid);

  pfe_clock_gate u_request_gate (
    .clk         (axi_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (write_pending && write_allowed) begin
      request_addr <= s_axi_awaddr;
    end else begin
      request_addr <= s_axi_araddr;
    end
    request_wdata <= s_axi_wdata;
    request_strobe_ok <= s_axi_wstrb == 4'b1111;
  end

  // SLAVE STATE MACHINE
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      slave_state <= SLAVE_IDLE;
      request_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
      bridge_req <= 1'b0;
    end else begin
      case (slave_state)
        SLAVE_IDLE: begin
          if (write_pending && write_allowed) begin
            slave_state <= SLAVE_WRITE_ACCEPT;
            request_write <= 1'b1;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (s_axi_arvalid && read_allowed) begin
            slave_state <= SLAVE_READ_ACCEPT;
            request_write <= 1'b0;
            s_axi_arready <= 1'b1;
          end
        end

        SLAVE_WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (!request_strobe_ok || (request_commit && !core_ready) ||
              !(request_global || (region_core(request_region) && core_ready))) begin
            slave_state <= SLAVE_WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
          end else if (request_global) begin
            slave_state <= SLAVE_WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_OKAY;
          end else begin
            slave_state <= SLAVE_CORE_WAIT;
            bridge_req <= 1'b1;
          end
        end

        SLAVE_READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          if (request_global) begin
            slave_state <= SLAVE_READ_RESPONSE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= global_rdata;
          end else if (request_channel && core_ready) begin
            slave_state <= SLAVE_CORE_WAIT;
            bridge_req <= 1'b1;
          end else begin
            slave_state <= SLAVE_READ_RESPONSE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_SLVERR;
            s_axi_rdata <= 32'd0;
          end
        end

        SLAVE_CORE_WAIT: begin
          if (core_answer || !core_ready) begin
            if (request_write) begin
              slave_state <= SLAVE_WRITE_RESPONSE;
            end else begin
              slave_state <= SLAVE_READ_RESPONSE;
            end
            bridge_req <= 1'b0;
            s_axi_bvalid <= request_write;
            s_axi_rvalid <= !request_write;
            s_axi_bresp <= core_answer ? RESP_OKAY : RESP_SLVERR;
            s_axi_rresp <= core_answer ? RESP_OKAY : RESP_SLVERR;
            s_axi_rdata <= core_answer ? core_answer_rdata : 32'd0;
          end
        end

        SLAVE_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            slave_state <= SLAVE_IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end

        SLAVE_READ_RESPONSE: begin
          if (s_axi_rready) begin
            slave_state <= SLAVE_IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end

        default: begin
          slave_state <= SLAVE_IDLE;
        end
      endcase
    end
  end

  // GLOBAL REGISTERS
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      lane_mask <= 4'hF;
      sync_trim <= 2'd0;
      rate_window <= 24'd140000;
      delay <= '0;
      commit_pulse <= 1'b0;
    end else begin
      commit_pulse <= global_write && request_commit && request_wdata[0];
      if (global_write && request_word == 10'h001) begin
        lane_mask <= request_wdata[3:0];
      end
      if (global_write && request_word == 10'h002) begin
        sync_trim <= request_wdata[1:0];
      end
      if (global_write && request_word == 10'h005) begin
        rate_window <= request_wdata[23:0];
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (global_write && request_word == 10'h008 + 10'(channel)) begin
          delay[channel] <= request_wdata[7:0];
        end
      end
    end
  end

  // GLOBAL READ MUX
  // SYNC_STATUS and the RATE registers are core_clk registers, cleared by the core reset.
  always_comb begin
    global_rdata = 32'd0;
    case (request_word)
      10'h000: global_rdata = BLOCK_ID;
      10'h001: global_rdata = {28'd0, lane_mask};
      10'h002: global_rdata = {30'd0, sync_trim};
      10'h003: global_rdata = {20'd0, frm_missing, 3'd0, started, frm_seen};
      10'h005: global_rdata = {8'd0, rate_window};
      10'h006: global_rdata = {16'd0, rate_seq};
      10'h008: global_rdata = {24'd0, delay[0]};
      10'h009: global_rdata = {24'd0, delay[1]};
      10'h00A: global_rdata = {24'd0, delay[2]};
      10'h00B: global_rdata = {24'd0, delay[3]};
      10'h010: global_rdata = rate_total[0][0];
      10'h011: global_rdata = rate_total[0][1];
      10'h012: global_rdata = rate_total[0][2];
      10'h014: global_rdata = rate_total[1][0];
      10'h015: global_rdata = rate_total[1][1];
      10'h016: global_rdata = rate_total[1][2];
      10'h018: global_rdata = rate_total[2][0];
      10'h019: global_rdata = rate_total[2][1];
      10'h01A: global_rdata = rate_total[2][2];
      10'h01C: global_rdata = rate_total[3][0];
      10'h01D: global_rdata = rate_total[3][1];
      10'h01E: global_rdata = rate_total[3][2];
      default: global_rdata = 32'd0;
    endcase
  end

  // ======================================================================
  // CORE SIDE (core_clk)
  // ======================================================================

  // COMMIT STROBE
  logic commit_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_seen <= 1'b0;
      commit_strobe <= 1'b0;
    end else begin
      commit_seen <= commit_pulse;
      commit_strobe <= commit_pulse && !commit_seen;
    end
  end

  // BRIDGE
  // A request is taken only after bridge_req has been high at two core edges in a row. An
  // answer is presented from one axi_clk edge to the next, so the slave samples it once.
  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_BUSY,
    BRIDGE_DONE,
    BRIDGE_ANSWER
  } bridge_state_t;

  bridge_state_t bridge_state;
  logic          bridge_req_seen;
  logic          bridge_take;
  logic [3:0]    expected_ack;
  logic [3:0]    received_ack;
  logic          orphan;           // the slave dropped the request, so the answer is dropped

  assign bridge_take = bridge_state == BRIDGE_IDLE && bridge_req && bridge_req_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bridge_state <= BRIDGE_IDLE;
      bridge_req_seen <= 1'b0;
      expected_ack <= 4'd0;
      received_ack <= 4'd0;
      orphan <= 1'b0;
      bus_req <= 1'b0;
      core_answer <= 1'b0;
    end else begin
      bridge_req_seen <= bridge_req;
      bus_req <= bridge_take;
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (bridge_take) begin
            bridge_state <= BRIDGE_BUSY;
            expected_ack <= request_broadcast ? 4'b1111 : 4'b0001 << (request_region[1:0] - 2'd1);
            received_ack <= 4'd0;
            orphan <= 1'b0;
          end
        end

        BRIDGE_BUSY: begin
          received_ack <= received_ack | bus_ack;
          if (!bridge_req) begin
            orphan <= 1'b1;
          end
          if ((received_ack | bus_ack) == expected_ack) begin
            bridge_state <= BRIDGE_DONE;
          end
        end

        BRIDGE_DONE: begin
          if (!bridge_req) begin
            orphan <= 1'b1;
          end
          if (axi_phase && (orphan || !bridge_req)) begin
            bridge_state <= BRIDGE_IDLE;
          end else if (axi_phase) begin
            bridge_state <= BRIDGE_ANSWER;
            core_answer <= 1'b1;
          end
        end

        BRIDGE_ANSWER: begin
          if (axi_phase) begin
            bridge_state <= BRIDGE_IDLE;
            core_answer <= 1'b0;
          end
        end

        default: begin
          bridge_state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // REQUEST AND ANSWER PAYLOAD
  logic issue_clk;
  logic answer_clk;

  pfe_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (bridge_take),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    bus_we <= request_write;
    bus_addr <= request_word;
    bus_wdata <= request_wdata;
    bus_select <= request_broadcast ? 4'b1111 : 4'b0001 << (request_region[1:0] - 2'd1);
  end

  pfe_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (|bus_ack),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    core_answer_rdata <= bus_rdata;
  end

endmodule
