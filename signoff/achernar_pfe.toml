include = "signoff/achernar_pfe.limits.toml"
# A full-size level: every tool gets four times its default time.
patience = 4
design = "design.json"

# The routed partition's views after its ECO; the early run on the synthesized netlist takes
# the placed ones.
[vars]
partition_views = "views_eco"

[files]
synth = "build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/base/1_2_yosys.v"
odb = "build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.odb"
gds = "build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.gds"

# The layout is the routed database after its scripted ECO (make eco-achernar_pfe, edits
# in flow/achernar_pfe/eco.mk): four buffers, placed and routed incrementally. The
# ECO keeps the logic but for the added cells, the pins, their order, the outline and
# the clock tree of its start, the flow's final database. Fill cells are taken out and
# put back, so placement is not held.
[frozen]
start = "build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_0_start.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
except = ["g_bus[1].u_reg_pipe.u_payload_gate.*", "g_bus[3].u_reg_pipe.u_payload_gate.*"]
reason = "The ECO puts buffers ahead of the clock pins of register bus stages 1 and 3's payload gates, so that their flops land within the flat core_clk skew target; the rest of the tree is kept."

# MODES
[[mode]]
name = "func"
sdc = ["flow/achernar_pfe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/achernar_pfe/shift.sdc"]

# PARTITION AND MEMORIES
[[macro]]
name = "pfe_channel"
lef = "build/flow/pfe_channel/$partition_views/pfe_channel.lef"
gds = "build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.gds"
lib = { slow = "build/flow/pfe_channel/$partition_views/pfe_channel_slow.lib", typical = "build/flow/pfe_channel/$partition_views/pfe_channel_typ.lib", fast = "build/flow/pfe_channel/$partition_views/pfe_channel_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# PORT BUDGETS
# Clock, reset and forwarded clock pins take the same driver and load as the rest.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports carry data only in shift mode. In func they keep the partition's scan
# budget, counted from the core_clk mean.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

# CLOCK OFFSETS
# The axi_clk divider's flop is clocked ahead of the core_clk mean by the depth of the
# axi_clk tree behind it (1.76 ns at slow in run r11), so that the axi_clk registers,
# which time the AXI pins and cross to and from core_clk as one synchronous clock,
# land at the core_clk mean. With scan_en free in shift, every flop counts as a port
# register there, the divider too; a lead held within the shift mode's 1.2 ns put the
# axi_clk registers 0.76 ns late and broke the reset's removal check (run r11).
[[timing.offset]]
name = ["u_clock_reset/divider_q*"]
reason = "clocked ahead of the core_clk mean by the depth of the axi_clk tree that it drives, so that the axi_clk registers land at the core_clk mean"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into chains after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
reason = "outside pins, each taken by a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
reason = "scan inputs carry data only in shift mode, where every chain runs on core_clk; in func mode scan_en holds every flop on its functional input"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words on word addresses, so the two low address bits are not decoded"

# DECKS
# Over 10,000 cells the kit's extra rules run only as at a release; the main rules
# take the block in minutes, the extra ones take hours.
[decks]
extra_rules = false

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["lane*_data", "lane*_frm"]
to = ["u_channel*.lane_data", "u_channel*.lane_frm"]
reason = "in shift mode each partition's lane flops shift on core_clk through the partition's own clock mux; its func-only timing view relates the lane pins to lclk, which the shift mode clocks as a 40 ns stand-in"

[[crossing]]
scheme = "other"
from = ["u_channel0.scan_out[3]", "u_channel1.scan_out[3]", "u_channel2.scan_out[3]", "u_channel3.scan_out[3]"]
reason = "each partition's lane chain ends on its scan_out[3], read only in shift mode, where every lane flop runs on core_clk"

# HAND-OFF VIEWS
# The committed LEF and Liberty of the block equal the rebuilt ones.
[[rebuilt]]
committed = "views/achernar_pfe.lef"
built = "build/views/achernar_pfe/achernar_pfe.lef"

[[rebuilt]]
committed = "views/achernar_pfe_slow.lib"
built = "build/views/achernar_pfe/achernar_pfe_slow.lib"

[[rebuilt]]
committed = "views/achernar_pfe_fast.lib"
built = "build/views/achernar_pfe/achernar_pfe_fast.lib"
