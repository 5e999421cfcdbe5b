// Snapshot of 256 restored words in a single-port 256x48 memory.
module pfe_snapshot (
  input  logic               core_clk,
  input  logic               rst_n,

  // RESTORED WORD
  input  logic               in_valid,
  input  logic [19:0]        in_raw,
  input  logic signed [10:0] in_r0,
  input  logic signed [10:0] in_r1,
  input  logic               in_over,
  input  logic               in_veto,

  // CONTROL AND STATUS
  input  logic               arm,
  input  logic               mode,
  output logic               busy,
  output logic               done,
  input  logic               clear_collision,
  output logic               collision,

  // READ
  input  logic               read_req,
  input  logic [7:0]         read_addr,
  output logic               read_ack,
  output logic [47:0]        read_data
);

  // CAPTURE CONTROL
  logic       armed;
  logic       capturing;
  logic [7:0] write_addr;
  logic       trigger;
  logic       write_now;

  assign trigger = armed && in_valid && (!mode || in_over);
  assign write_now = trigger || (capturing && in_valid);
  assign busy = armed || capturing;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      capturing <= 1'b0;
      write_addr <= '0;
      done <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
      capturing <= 1'b0;
      write_addr <= '0;
      done <= 1'b0;
    end else if (write_now) begin
      armed <= 1'b0;
      capturing <= write_addr != 8'd255;
      write_addr <= write_addr + 8'd1;
      done <= write_addr == 8'd255;
    end
  end

  // MEMORY
  logic        read_now;
  logic [47:0] word;
  logic [47:0] memory_rdata;

  assign read_now = read_req && !busy;
  assign word = {5'd0, in_veto, in_r1, in_r0, in_raw};

  pfe_sram_1p256x48 u_memory (
    .clk   (core_clk),
    .en    (write_now || read_now),
    .we    (write_now),
    .addr  (write_now ? write_addr : read_addr),
    .wdata (word),
    .rdata (memory_rdata)
  );

  // READ ANSWER
  logic        read_pending;
  logic        read_blocked;
  logic        answer_zero;
  logic [47:0] data;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_blocked <= 1'b0;
      read_ack <= 1'b0;
      answer_zero <= 1'b0;
      collision <= 1'b0;
    end else begin
      read_pending <= read_now;
      read_blocked <= read_req && busy;
      read_ack <= read_pending || read_blocked;
      answer_zero <= read_blocked;
      collision <= (read_req && busy) || (collision && !clear_collision);
    end
  end

  // The read data goes straight from the macro pins into this register because the macro's
  // clock-to-output uses most of the cycle.
  always_ff @(posedge core_clk) begin
    data <= memory_rdata;
  end

  assign read_data = answer_zero ? 48'd0 : data;

endmodule
