// Pulse-height histogram, a forwarding read-modify-write over a 256x32 memory.
module pfe_histogram (
  input  logic        core_clk,
  input  logic        rst_n,

  // CONFIGURATION
  input  logic        enable,
  input  logic [3:0]  shift,

  // PEAKS OF THE ESTIMATE WORD
  input  logic        peak_valid,
  input  logic [1:0]  peak,
  input  logic [15:0] amp0,
  input  logic [15:0] amp1,
  output logic        lost,

  // REGISTER OPERATIONS
  input  logic        op_req,
  input  logic        op_write,
  input  logic [7:0]  op_bin,
  input  logic [31:0] op_wdata,
  output logic        op_ack,
  output logic [31:0] op_rdata,
  input  logic        clear_start,
  output logic        clear_busy
);

  typedef enum logic [1:0] {
    OP_COUNT = 2'd0,
    OP_READ  = 2'd1,
    OP_WRITE = 2'd2,
    OP_CLEAR = 2'd3
  } op_kind_t;

  // CLEAR SEQUENCER
  logic [7:0] clear_bin;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_bin <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_bin <= '0;
    end else if (clear_busy) begin
      clear_busy <= clear_bin != 8'd255;
      clear_bin <= clear_bin + 8'd1;
    end
  end

  // SLOT SELECTION
  logic        peak_any;
  logic        peak_both;
  logic        slot_taken;
  logic [15:0] peak_amp;
  logic [15:0] shifted_amp;
  logic [7:0]  peak_bin;

  assign peak_any = peak_valid && enable && (peak != 2'b00);
  assign peak_both = peak_valid && enable && (peak == 2'b11);
  assign slot_taken = clear_busy || op_req;
  assign lost = peak_both || (peak_any && slot_taken);

  assign peak_amp = peak[0] ? amp0 : amp1;
  assign shifted_amp = peak_amp >> shift;
  assign peak_bin = (shifted_amp[15:8] != 8'd0) ? 8'd255 : shifted_amp[7:0];

  // ISSUE
  logic        issue_valid;
  op_kind_t    issue_kind;
  logic [7:0]  issue_bin;
  logic [31:0] issue_data;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_kind <= OP_COUNT;
      issue_bin <= '0;
    end else begin
      issue_valid <= slot_taken || peak_any;
      if (clear_busy) begin
        issue_kind <= OP_CLEAR;
        issue_bin <= clear_bin;
      end else if (op_req && op_write) begin
        issue_kind <= OP_WRITE;
        issue_bin <= op_bin;
      end else if (op_req) begin
        issue_kind <= OP_READ;
        issue_bin <= op_bin;
      end else begin
        issue_kind <= OP_COUNT;
        issue_bin <= peak_bin;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    issue_data <= op_wdata;
  end

  // MEMORY
  logic        read_en;
  logic [31:0] memory_rdata;
  logic        write_valid;
  logic        write_en;
  op_kind_t    write_kind;
  logic [7:0]  write_bin;
  logic [31:0] write_data;

  assign read_en = issue_valid && ((issue_kind == OP_COUNT) || (issue_kind == OP_READ));
  assign write_en = write_valid && (write_kind != OP_READ);

  pfe_sram_2p256x32 u_memory (
    .clk     (core_clk),
    .rd_en   (read_en),
    .rd_addr (issue_bin),
    .rd_data (memory_rdata),
    .wr_en   (write_en),
    .wr_addr (write_bin),
    .wr_data (write_data)
  );

  // READ STAGE
  logic        read_valid;
  op_kind_t    read_kind;
  logic [7:0]  read_bin;
  logic [31:0] read_wdata;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_kind <= OP_COUNT;
      read_bin <= '0;
    end else begin
      read_valid <= issue_valid;
      read_kind <= issue_kind;
      read_bin <= issue_bin;
    end
  end

  always_ff @(posedge core_clk) begin
    read_wdata <= issue_data;
  end

  // DATA STAGE
  logic        data_valid;
  op_kind_t    data_kind;
  logic [7:0]  data_bin;
  logic [31:0] data_wdata;
  logic [31:0] data_memory;

  // The read data goes straight from the macro pins into this register because the macro's
  // clock-to-output uses most of the cycle.
  always_ff @(posedge core_clk) begin
    data_memory <= memory_rdata;
    data_wdata <= read_wdata;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_kind <= OP_COUNT;
      data_bin <= '0;
    end else begin
      data_valid <= read_valid;
      data_kind <= read_kind;
      data_bin <= read_bin;
    end
  end

  // FORWARDING
  logic        written1_valid;
  logic [7:0]  written1_bin;
  logic [31:0] written1_data;
  logic        written2_valid;
  logic [7:0]  written2_bin;
  logic [31:0] written2_data;
  logic [31:0] count;
  logic [31:0] count_next;

  always_comb begin
    if (write_en && (write_bin == data_bin)) begin
      count = write_data;
    end else if (written1_valid && (written1_bin == data_bin)) begin
      count = written1_data;
    end else if (written2_valid && (written2_bin == data_bin)) begin
      count = written2_data;
    end else begin
      count = data_memory;
    end
  end

  always_comb begin
    case (data_kind)
      OP_COUNT: count_next = (count == 32'hFFFF_FFFF) ? count : count + 32'd1;
      OP_WRITE: count_next = data_wdata;
      OP_CLEAR: count_next = '0;
      default:  count_next = count;
    endcase
  end

  // WRITE STAGE
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_kind <= OP_COUNT;
      write_bin <= '0;
      written1_valid <= 1'b0;
      written1_bin <= '0;
      written2_valid <= 1'b0;
      written2_bin <= '0;
    end else begin
      write_valid <= data_valid;
      write_kind <= data_kind;
      write_bin <= data_bin;
      written1_valid <= write_en;
      written1_bin <= write_bin;
      written2_valid <= written1_valid;
      written2_bin <= written1_bin;
    end
  end

  always_ff @(posedge core_clk) begin
    write_data <= count_next;
    written1_data <= write_data;
    written2_data <= written1_data;
  end

  // REGISTER ANSWER
  assign op_ack = write_valid && ((write_kind == OP_READ) || (write_kind == OP_WRITE));
  assign op_rdata = write_data;

endmodule
