// Lane receiver: lclk capture, 16-entry FIFO and start alignment.
module pfe_lane_rx (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        lclk,
  input  logic        scan_mode,
  input  logic        scan_en,

  // LANE
  input  logic [19:0] lane_data,
  input  logic        lane_frm,

  // ALIGNMENT
  input  logic        start,
  input  logic [1:0]  trim,
  output logic        frm_seen,
  output logic        started,

  // STATUS
  input  logic        clear_overflow,
  input  logic        clear_underflow,
  input  logic        clear_slip,
  output logic        overflow,
  output logic        underflow,
  output logic        slip,
  output logic [4:0]  occ_min,
  output logic [4:0]  occ_max,

  // WORD TO THE RESTORER
  output logic        word_valid,
  output logic        word_first,
  output logic [19:0] word_data
);

  localparam logic [3:0] START_OFFSET = 4'd5;

  // LANE CLOCK
  logic lane_clk;

  pfe_clock_mux u_lane_clk_mux (
    .func_clk    (lclk),
    .test_clk    (core_clk),
    .select_test (scan_mode),
    .clk_out     (lane_clk)
  );

  logic write_rst_n;

  pfe_reset_sync u_write_reset (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (write_rst_n)
  );

  // CAPTURE
  logic [19:0] capture_data;
  logic        capture_frm;

  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      capture_data <= '0;
      capture_frm <= 1'b0;
    end else begin
      capture_data <= lane_data;
      capture_frm <= lane_frm;
    end
  end

  // WRITE SIDE
  logic       locked;
  logic [4:0] write_ptr;
  logic [4:0] write_ptr_next;
  logic [4:0] write_gray;
  logic       write_en;
  logic       slip_toggle;

  assign write_en = locked || capture_frm;
  assign write_ptr_next = write_ptr + 5'd1;

  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      locked <= 1'b0;
      write_ptr <= '0;
      write_gray <= '0;
      slip_toggle <= 1'b0;
    end else begin
      if (write_en) begin
        locked <= 1'b1;
        write_ptr <= write_ptr_next;
        write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      end
      if (locked && capture_frm && (write_ptr[3:0] != 4'd0)) begin
        slip_toggle <= ~slip_toggle;
      end
    end
  end

  // FIFO STORAGE
  logic [19:0] fifo [16];

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic entry_clk;

    pfe_clock_gate u_entry_gate (
      .clk         (lane_clk),
      .enable      ((write_en && (write_ptr[3:0] == 4'(entry))) || !write_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [19:0] stored;

    // Reset so that a lane which never framed is read as zeros, not unknowns.
    always_ff @(posedge entry_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        stored <= '0;
      end else begin
        stored <= capture_data;
      end
    end

    assign fifo[entry] = stored;
  end

  // POINTER AND SLIP SYNCHRONIZERS
  logic [4:0] sync_gray;
  logic       sync_slip;

  pfe_sync #(
    .WIDTH (5)
  ) u_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (write_gray),
    .sync_out (sync_gray)
  );

  pfe_sync #(
    .WIDTH (1)
  ) u_sync_slip (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (slip_toggle),
    .sync_out (sync_slip)
  );

  // READ POINTER
  logic [4:0] sync_ptr;
  logic [4:0] read_ptr;
  logic [3:0] start_addr;
  logic [4:0] start_ptr;
  logic [4:0] current_ptr;
  logic [4:0] occupancy;
  logic       active;
  logic       not_empty;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_gray
    assign sync_ptr[bit_index] = ^sync_gray[4:bit_index];
  end

  // Lanes that locked on different FRM words sit a multiple of 16 apart, so the start keeps the
  // low pointer bits and picks the top bit that puts the occupancy in 0 to 15. The synchronized
  // write pointer trails the written entries by its two synchronizer stages, so the true
  // occupancy is above the one counted here: a start at 0 underflows and a start at 15 has
  // already overrun, and each sets its sticky flag at once.
  assign start_addr = START_OFFSET + {{2{trim[1]}}, trim};
  assign start_ptr = {sync_ptr[4] ^ (sync_ptr[3:0] < start_addr), start_addr};

  assign active = start || started;
  assign current_ptr = start ? start_ptr : read_ptr;
  assign occupancy = sync_ptr - current_ptr;
  assign not_empty = occupancy != 5'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_seen <= 1'b0;
      started <= 1'b0;
      word_first <= 1'b0;
      read_ptr <= '0;
    end else begin
      frm_seen <= frm_seen || (sync_gray != 5'd0);
      started <= active;
      word_first <= start;
      if (active && not_empty) begin
        read_ptr <= current_ptr + 5'd1;
      end else begin
        read_ptr <= current_ptr;
      end
    end
  end

  assign word_valid = started;

  // READ REGISTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
    end else if (active && not_empty) begin
      word_data <= fifo[current_ptr[3:0]];
    end
  end

  // OCCUPANCY RANGE
  logic       occ_valid;
  logic       occ_restart;
  logic [4:0] occ_sample;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      occ_valid <= 1'b0;
      occ_restart <= 1'b0;
      occ_sample <= '0;
      occ_min <= '0;
      occ_max <= '0;
    end else begin
      occ_valid <= active;
      occ_restart <= start;
      occ_sample <= occupancy;
      if (occ_restart) begin
        occ_min <= occ_sample;
        occ_max <= occ_sample;
      end else if (occ_valid) begin
        if (occ_sample < occ_min) begin
          occ_min <= occ_sample;
        end
        if (occ_sample > occ_max) begin
          occ_max <= occ_sample;
        end
      end
    end
  end

  // STICKY FLAGS
  logic slip_previous;
  logic slip_event;

  assign slip_event = sync_slip != slip_previous;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_previous <= 1'b0;
      overflow <= 1'b0;
      underflow <= 1'b0;
      slip <= 1'b0;
    end else begin
      slip_previous <= sync_slip;
      // At an occupancy of 15 here the writer has already overwritten the entry at the read
      // address, so the FIFO has overrun.
      overflow <= (active && (occupancy >= 5'd15)) || (overflow && !clear_overflow);
      underflow <= (active && !not_empty) || (underflow && !clear_underflow);
      slip <= slip_event || (slip && !clear_slip);
    end
  end

endmodule
