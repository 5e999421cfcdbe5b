// Per-channel event counters over a programmable window.
module pfe_rate_counters (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // CONFIGURATION (axi_clk register, static)
  input  logic [23:0]           rate_window,

  // EVENTS
  input  logic [3:0][1:0]       evt_peaks,
  input  logic [3:0]            evt_lost,
  input  logic [3:0]            evt_resid,

  // TOTALS OF THE LAST WINDOW
  output logic [3:0][2:0][31:0] rate_total,  // channel, event (peaks, lost, resid)
  output logic [15:0]           rate_seq
);

  // WINDOW LIMIT
  logic [23:0] window_last;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_last <= 24'd15;
    end else if (rate_window < 24'd16) begin
      window_last <= 24'd15;
    end else begin
      window_last <= rate_window - 24'd1;
    end
  end

  // WINDOW COUNTER
  // The compare is >= so that a window shortened below the running count ends at once.
  logic [23:0] window_count;
  logic        window_end;

  assign window_end = window_count >= window_last;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 24'd0;
    end else if (window_end) begin
      window_count <= 24'd0;
    end else begin
      window_count <= window_count + 24'd1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_seq <= 16'd0;
    end else if (window_end) begin
      rate_seq <= rate_seq + 16'd1;
    end
  end

  // EVENT COUNTERS
  logic total_clk;

  pfe_clock_gate u_total_gate (
    .clk         (core_clk),
    .enable      (window_end),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [2:0][1:0] increment;

    assign increment[0] = evt_peaks[channel];
    assign increment[1] = {1'b0, evt_lost[channel]};
    assign increment[2] = {1'b0, evt_resid[channel]};

    for (genvar event_index = 0; event_index < 3; event_index++) begin : g_event
      logic [31:0] running;
      logic [32:0] sum;
      logic [31:0] saturated;

      assign sum = {1'b0, running} + {31'd0, increment[event_index]};
      assign saturated = sum[32] ? 32'hFFFF_FFFF : sum[31:0];

      always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          running <= 32'd0;
        end else if (window_end) begin
          running <= 32'd0;
        end else begin
          running <= saturated;
        end
      end

      // The last cycle's events belong to the window that ends with it.
      always_ff @(posedge total_clk or negedge rst_n) begin
        if (!rst_n) begin
          rate_total[channel][event_index] <= 32'd0;
        end else begin
          rate_total[channel][event_index] <= saturated;
        end
      end
    end
  end

endmodule
