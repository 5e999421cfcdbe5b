# Edits of the ECO stage on the routed top of release 1.1 (commit 536870f), kept for that
# layout. The build does not read this file: flow/achernar_pfe/eco.mk holds the edits of the
# current layout.
# ECO on the routed top (flow/scripts/eco.tcl):
# - The register bus stage's down_req flop of channel 2 drove 309.8 fF at slow against
#   its 300 fF limit in run r13's sign-off (228.5 fF in the flow's own extraction of the
#   release 1.1 layout, which read 1.0's below the limit too): a buffer behind the flop.
# - The repeater that global route's load repair puts on partition 1's channel_ack
#   drives the register bus stage's gates and the partition pin's diodes, over the
#   fanout limit of 8: 23 loads in release 1.0 (load_slew7242), 48 in release 1.1
#   (wire6995, 26 gates and 22 diodes, the flow's own report of the routed top). Its
#   loads are cut into groups of eight behind buffers of their own.
# - Under the strict antenna deck on r13's GDS, delay line 1's memory input A_DIN[1]
#   read a cumulative ratio of 210.5 (203.9 up to Metal3, 177.6 of it on Metal3): its net
#   runs 346 um from a placement buffer, and the kit's deck passes it, so
#   repair_antennas places nothing there. It gets a diode beside the pin. On the
#   release 1.1 GDS (run r17) delay line 3's memory input A_DIN[7] read 215.0 (189.6 of
#   it on Metal3) the same way, and gets one too.
ECO_EDITS_RELEASE_1_1_achernar_pfe = driver g_bus?2?.u_reg_pipe/down_req*/Q sg13g2_buf_8 \
  split wire6995/X 8 sg13g2_buf_8 \
  diode g_band?1?.u_delay_line/u_memory/u_macro/A_DIN?1? \
  diode g_band?3?.u_delay_line/u_memory/u_macro/A_DIN?7?
