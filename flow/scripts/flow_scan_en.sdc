# The flow leaves scan_en free only so that repair sees the shift paths into the
# flops' scan inputs. Sign-off holds scan_en constant in every mode, so its own
# fan-out carries no timing and must not draw repair.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_false_path -from [get_ports scan_en]
}
