# After global routing and its repair (POST_GLOBAL_ROUTE_TCL). Hold repair comes after
# the load repair in that step, and its delay cells are weak drivers:
# - In run r11 a delay cell drove a delay line memory's address pin at 0.676 ns of
#   slew after extraction, against the 0.595 ns that the memory's tables cover, where
#   global route's estimate read 0.365 ns, so a margin on the estimate does not catch
#   it. Each memory input that a delay cell drives gets a buffer at the pin.
# - A hold buffer took over a net of 12 loads, against the fanout limit of 8. The load
#   repair runs once more, with the flow's margins.
# The changed nets are routed again incrementally, so that they keep routing guides.
global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} { continue }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} { continue }
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "sg13g2_dlygate*" [[[$driver getInst] getMaster] getName]]} { continue }
    set box [$term getBBox]
    set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin -buffer_cell sg13g2_buf_2 \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name "memory_input_$buffered" -net_name "memory_input_$buffered"
    incr buffered
  }
}
puts "GRT-POST: $buffered memory inputs driven by delay cells buffered"
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_post.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
