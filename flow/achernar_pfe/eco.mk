# Edits of the ECO stage on the routed top (make eco-achernar_pfe). They sit apart from
# backend.mk, which the earlier stages hash, so that a changed edit redoes the ECO alone.
# ECO on the routed top (flow/scripts/eco.tcl): the register bus stage's down_req flop of
# channel 2 drove 309.8 fF at slow against its 300 fF limit in run r13's sign-off, with the
# bus stages where they still are: a buffer behind the flop. Release 1.1's other edits
# (flow/achernar_pfe/eco_release_1_1.mk) found nothing to mend on this layout: partition 1's
# channel_ack has no repeater (the partition pin drives five gates and its diodes), and the
# strict antenna deck read no marker on the top's GDS before this ECO (run r20).
ECO_EDITS_achernar_pfe = driver g_bus?2?.u_reg_pipe/down_req*/Q sg13g2_buf_8
