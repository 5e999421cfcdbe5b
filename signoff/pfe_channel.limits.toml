# Achernar-PFE channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                      # ceiling: twice the planned 18,000 cells

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.143                  # 140 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 7.143                  # forwarded lane clock, 140 MHz
uncertainty_ns = [0.05, 0.21]

# SCAN SHIFT MODE
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz on every clock
uncertainty_ns = [0.05, 0.21]

# OUTLINE
# Fixed at RTL freeze from 52% utilization of cells and memories over the core:
# 1,483.20 x 942.68 um.
[[goal]]
figure = "die_area_um2"
max = 1398200
