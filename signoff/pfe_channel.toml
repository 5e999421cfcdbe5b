include = "signoff/pfe_channel.limits.toml"
# A full-size level: every tool gets four times its default time.
patience = 4
design = "designs/pfe_channel.json"

[files]
synth = "build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/base/1_2_yosys.v"
odb = "build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.odb"
gds = "build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.gds"

# The layout is the routed database after its scripted ECO (make eco-pfe_channel, edits
# in flow/pfe_channel/eco.mk): three delay cells ahead of three load pins, two diodes,
# three gates of more drive and a buffer behind a fourth, placed and routed incrementally.
# The ECO keeps the logic but for the added cells, the pins, their order, the outline and
# the clock tree of its start, the flow's final database. Fill cells are taken out and put
# back, so placement is not held.
[frozen]
start = "build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_0_start.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/pfe_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pfe_channel/shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's delay lines, which the bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# PORT BUDGETS
# Set from the top: every port but the lane inputs is registered on both sides, and
# the top's band register and wire take the outside half of the period.
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [1.9, 5.243]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# BENCH AT THE PARTITION'S PORTS
# The top's bench tests the partition where it stands. This one drives the register bus ports
# alone, so that an answer the top would drop (one with no request outstanding, after a reset
# that takes effect while an answer is under way) still fails a run.
[[extra_bench]]
top = "pfe_channel_tb"
files = ["tb/pfe_channel_tb.sv"]
plusargs = ["+test=reset_answer"]
timescale = "1ns/1ps"

# The partition bench's own verdict (make check-partition-bench, in Icarus), which must fail
# when the answer register of the channel registers loses its reset. Sign-off's coverage and
# mutants checks run the bench too, but count a failing run as an error, not as a catch.
[[fault]]
patch = "tests/faults/regs_ack_reset.patch"
command = "make check-partition-bench"
says = "BENCH FAIL: reg_ack"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into chains after synthesis"

# CROSSINGS
# The lane chain ends on whichever lclk flop the stitcher puts last; its path to the
# scan port comes first, ahead of that flop's own crossing.
[[crossing]]
scheme = "other"
from = ["u_lane_rx.*"]
to = ["scan_out"]
reason = "the lane chain's last flop drives scan_out[3], read only in shift mode, where every lane flop runs on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx.write_gray", "u_lane_rx.slip_toggle"]
reason = "the lane FIFO's Gray write pointer and slip toggle, each bit through a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx.g_entry*.stored"]
reason = "FIFO words, read only at addresses that the synchronized Gray pointer has passed"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_q"]
to = ["u_lane_rx.u_write_reset*"]
reason = "the core reset clears the lclk write side through its reset synchronizer"

# DECKS
# Over 10,000 cells the kit's extra rules run only as at a release; the main rules
# take the block in minutes, the extra ones take hours.
[decks]
extra_rules = false

# HAND-OFF VIEWS
# The committed copies of the routed partition's views equal the rebuilt ones.
[[rebuilt]]
committed = "views/pfe_channel.lef"
built = "build/views/pfe_channel/pfe_channel.lef"

[[rebuilt]]
committed = "views/pfe_channel_slow.lib"
built = "build/views/pfe_channel/pfe_channel_slow.lib"

[[rebuilt]]
committed = "views/pfe_channel_fast.lib"
built = "build/views/pfe_channel/pfe_channel_fast.lib"
