# Achernar-PFE top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # ceiling: twice the planned 12,000 cells of the top alone

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.143                  # 140 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "axi_clk*"
modes = ["func"]
period_ns = 14.286                 # core_clk divided by two, and its copy on axi_clk_out
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "lclk*"
modes = ["func"]
period_ns = 7.143                  # forwarded lane clocks, 140 MHz
uncertainty_ns = [0.05, 0.21]

# SCAN SHIFT MODE
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz on every clock
uncertainty_ns = [0.05, 0.21]

# LANE INTERFACE
# Data valid from 2.3 ns before to 2.3 ns after the lclk rising edge at the pins,
# less the 0.4 ns capture margin on each side.
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [1.9, 5.243]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

# AXI4-LITE
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_4"
load_ff = 10

# CORRELATOR PORT
[[timing.port]]
name = "corr*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN SHIFT PORTS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_samples_per_cycle"  # sample pairs x2, all four lanes, sustained workload
min = 8.0

[[goal]]
figure = "bench_latency_cycles"     # lane pins to correlator port, zero programmed delay
max = 36

# OUTLINE
# Fixed at RTL freeze: four partitions at 52% utilization (1,483.20 x 942.68 um each),
# three 20 um channels, the north band and the south lane strip give a die of
# 6,008.92 x 1,201.68 um (5.0:1).
[[goal]]
figure = "die_area_um2"
max = 7221000
