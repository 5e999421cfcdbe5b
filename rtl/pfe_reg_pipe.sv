// One register bus pipeline stage, placed over its channel partition.
module pfe_reg_pipe #(
  parameter int CHANNEL = 0
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // UPSTREAM (toward the bridge)
  input  logic        up_req,
  input  logic        up_we,
  input  logic [9:0]  up_addr,
  input  logic [31:0] up_wdata,
  input  logic [3:0]  up_select,
  output logic [3:0]  up_ack,
  output logic [31:0] up_rdata,

  // DOWNSTREAM (next stage east)
  output logic        down_req,
  output logic        down_we,
  output logic [9:0]  down_addr,
  output logic [31:0] down_wdata,
  output logic [3:0]  down_select,
  input  logic [3:0]  down_ack,
  input  logic [31:0] down_rdata,

  // CHANNEL PARTITION
  output logic        channel_req,
  input  logic        channel_ack,
  input  logic [31:0] channel_rdata
);

  // REQUEST FORWARD
  logic payload_clk;

  pfe_clock_gate u_payload_gate (
    .clk         (core_clk),
    .enable      (up_req),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    down_we <= up_we;
    down_addr <= up_addr;
    down_wdata <= up_wdata;
    down_select <= up_select;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      down_req <= 1'b0;
    end else begin
      down_req <= up_req;
    end
  end

  assign channel_req = down_req && down_select[CHANNEL];

  // ANSWER BACKWARD
  // Read data is masked by its strobe, so the answers of all stages can be ORed.
  logic [3:0]  local_ack;
  logic [31:0] local_rdata;

  assign local_ack = 4'(channel_ack) << CHANNEL;
  assign local_rdata = channel_ack ? channel_rdata : 32'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_ack <= 4'd0;
    end else begin
      up_ack <= down_ack | local_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    up_rdata <= down_rdata | local_rdata;
  end

endmodule
