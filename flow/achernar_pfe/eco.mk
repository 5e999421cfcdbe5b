# Edits of the ECO stage on the routed top (make eco-achernar_pfe). They sit apart from
# backend.mk, which the earlier stages hash, so that a changed edit redoes the ECO alone.
# ECO on the routed top (flow/scripts/eco.tcl):
# - The register bus stage's down_req flop of channel 2 drove 309.8 fF at slow against its
#   300 fF limit in run r13's sign-off, with the bus stages where they still are: a buffer
#   behind the flop.
# - The tree reaches the payload clock gates of the register bus stages at uneven depths. In
#   run r20 the flops behind stage 1's gate arrived from 4.907 ns and those behind stage 3's
#   from about 4.95 ns at slow, against a flat core_clk mean of 5.307 ns and a latest arrival
#   of 5.596 ns (stage 2's), so the flat core_clk skew read 0.690 ns against 0.6. Buffers
#   ahead of the two gates' clock pins (two at stage 1, one at stage 3) delay those flops.
#   The gates' enables come from registers a full cycle earlier.
# Release 1.1's other edits (flow/achernar_pfe/eco_release_1_1.mk) found nothing to mend on
# this layout: partition 1's channel_ack has no repeater (the partition pin drives five gates
# and its diodes), and the strict antenna deck read no marker on the top's GDS before this ECO
# (run r20).
ECO_EDITS_achernar_pfe = driver g_bus?2?.u_reg_pipe/down_req*/Q sg13g2_buf_8 \
  pin g_bus?1?.u_reg_pipe/u_payload_gate/u_gate/CLK sg13g2_buf_4 \
  pin g_bus?1?.u_reg_pipe/u_payload_gate/u_gate/CLK sg13g2_buf_4 \
  pin g_bus?3?.u_reg_pipe/u_payload_gate/u_gate/CLK sg13g2_buf_4
