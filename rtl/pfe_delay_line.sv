// Programmable delay of one channel's estimates, with the correlator output register.
module pfe_delay_line (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [7:0]  delay,

  input  logic [15:0] in_data,
  input  logic        in_valid,

  output logic [15:0] out_data
);

  // A word written at edge e is read at edge e + delay, so it spends exactly delay cycles in
  // the memory. The memory serves delays from SHORT_LIMIT up. Below that the word is taken
  // from the write register's shift chain, which keeps every read at least one full cycle
  // after the write of its address: the kit gives no cross-port write-to-read figure.
  localparam int SHORT_LIMIT = 2;

  // WRITE SIDE
  logic [15:0] write_data;
  logic [7:0]  write_addr;

  always_ff @(posedge core_clk) begin
    write_data <= in_data;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 8'd0;
    end else begin
      write_addr <= write_addr + 8'd1;
    end
  end

  // SHORT DELAYS
  logic [15:0] short_data2;
  logic [15:0] short_data3;
  logic [15:0] short_data4;

  always_ff @(posedge core_clk) begin
    short_data2 <= write_data;
    short_data3 <= short_data2;
    short_data4 <= short_data3;
  end

  // FILL COUNT
  // Valid words that have passed the input, saturating at 255.
  logic [7:0] fill_count;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 8'd0;
    end else if (in_valid && fill_count != 8'd255) begin
      fill_count <= fill_count + 8'd1;
    end
  end

  // READ ADDRESS AND SELECTION
  // Every decision of one word is taken with the same delay value, in the cycle before its
  // read address reaches the memory, and travels with it.
  logic [7:0] read_addr;
  logic       read_enable;
  logic [2:0] filled_pipe;
  logic [2:0] memory_pipe;
  logic [2:0] one_pipe;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= 8'd0;
      read_enable <= 1'b0;
      filled_pipe <= 3'd0;
      memory_pipe <= 3'd0;
      one_pipe <= 3'd0;
    end else begin
      read_addr <= write_addr + 8'd1 - delay;
      read_enable <= delay >= 8'(SHORT_LIMIT);
      filled_pipe <= {filled_pipe[1:0], fill_count >= delay};
      memory_pipe <= {memory_pipe[1:0], delay >= 8'(SHORT_LIMIT)};
      one_pipe <= {one_pipe[1:0], delay == 8'd1};
    end
  end

  // MEMORY
  logic [15:0] memory_data;

  pfe_sram_2p256x16 u_memory (
    .clk     (core_clk),
    .wr_en   (1'b1),
    .wr_addr (write_addr),
    .wr_data (write_data),
    .rd_en   (read_enable),
    .rd_addr (read_addr),
    .rd_data (memory_data)
  );

  // Read data goes straight from the macro pins into this register.
  logic [15:0] read_data;

  always_ff @(posedge core_clk) begin
    read_data <= memory_data;
  end

  // SELECT
  logic [15:0] selected;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 16'd0;
    end else if (!filled_pipe[2]) begin
      selected <= 16'd0;
    end else if (memory_pipe[2]) begin
      selected <= read_data;
    end else if (one_pipe[2]) begin
      selected <= short_data4;
    end else begin
      selected <= short_data3;
    end
  end

  // CORRELATOR OUTPUT REGISTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 16'd0;
    end else begin
      out_data <= selected;
    end
  end

endmodule
