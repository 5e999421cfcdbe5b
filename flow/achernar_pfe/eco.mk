# Edits of the ECO stage on the routed top (make eco-achernar_pfe). They sit apart from
# backend.mk, which the earlier stages hash, so that a changed edit redoes the ECO alone.
# ECO on the routed top (flow/scripts/eco.tcl), from run r13's sign-off: the register bus
# stage's down_req flop drove 309.8 fF at slow against its 300 fF limit, and the buffer
# that global route's load repair put behind partition 1's channel_ack drove 23 gates
# against the fanout limit of 8. The first gets a buffer behind the flop, the second
# its gates cut into groups of eight behind buffers of their own. Under the strict
# antenna deck on r13's GDS, delay line 1's memory input A_DIN[1] read a cumulative
# ratio of 210.5 (203.9 up to Metal3, 177.6 of it on Metal3): its net runs 346 um
# from a placement buffer, and the kit's deck passes it, so repair_antennas places
# nothing there. It gets a diode beside the pin.
ECO_EDITS_achernar_pfe = driver g_bus?2?.u_reg_pipe/down_req*/Q sg13g2_buf_8 \
  split load_slew7242/X 8 sg13g2_buf_8 \
  diode g_band?1?.u_delay_line/u_memory/u_macro/A_DIN?1?
