set check_title INTEGRATION-FIGURES
source [file dirname [info script]]/flat_load.tcl
source [file dirname [info script]]/arrivals.tcl

if {$mode ne "func"} {
  give_up "the integration figures are taken in func mode, not $mode"
}

# Figures of one group of sinks; a group that no clock reaches cannot be measured.
proc sink_figures {name values} {
  global corner
  if {![llength $values]} {
    verdict 0 "$name: no register reached"
    return
  }
  puts "$name: [llength $values] registers"
  figure ${name}_mean_${corner}_ns [mean $values]
  figure ${name}_min_${corner}_ns [tcl::mathfunc::min {*}$values]
  figure ${name}_max_${corner}_ns [tcl::mathfunc::max {*}$values]
  figure ${name}_skew_${corner}_ns [spread $values]
}

# SINKS
# Each register's insertion delay is midway between its early and late arrival. The
# divider and the memories are kept apart from the leaves, as in the clock tree check.
# The path iterator does not update the timing, so a slack query does it first.
sta::worst_slack_cmd max
set memories [setting TIMING_MEMORIES]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [$pin instance] ref_name]
  dict for {clock sides} [rising_arrivals $pin] {
    if {$cell in $memories} {
      set group memory
    } elseif {[string match u_clock_reset/divider_q* $name]} {
      set group divider
    } elseif {[string match u_channel* $name]} {
      set group partition
    } else {
      set group top
    }
    dict lappend sinks $clock,$group [midpoint $sides]
  }
}

proc sinks {keys} {
  global sinks
  set values {}
  foreach key $keys {
    if {[dict exists $sinks $key]} { lappend values {*}[dict get $sinks $key] }
  }
  return $values
}

# CORE CLOCK
sink_figures core_clk [sinks {core_clk,top core_clk,partition}]
sink_figures core_clk_top [sinks core_clk,top]
sink_figures core_clk_partitions [sinks core_clk,partition]
if {![llength [sinks core_clk,top]] || ![llength [sinks core_clk,partition]]} {
  give_up "core_clk reaches no register of the top or of the partitions"
}
set core_mean [mean [sinks {core_clk,top core_clk,partition}]]
set top_mean [mean [sinks core_clk,top]]

# Each partition's clock pin, taken at the cells that it feeds.
foreach copy {u_channel0 u_channel1 u_channel2 u_channel3} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets $copy/core_clk] -filter "direction == input"] {
    set found [rising_arrivals $pin]
    if {[dict exists $found core_clk]} { lappend arrivals [midpoint [dict get $found core_clk]] }
  }
  if {![llength $arrivals]} {
    verdict 0 "$copy/core_clk: no clock arrival"
    continue
  }
  figure ${copy}_core_clk_pin_${corner}_ns [tcl::mathfunc::min {*}$arrivals]
}

set memory_values [sinks core_clk,memory]
if {[llength $memory_values] != [setting CLOCK_MEMORY_PINS]} {
  verdict 0 "[llength $memory_values] memory clock pins found, [setting CLOCK_MEMORY_PINS] expected"
} else {
  figure memory_clock_early_min_${corner}_ns [expr {$core_mean - [tcl::mathfunc::max {*}$memory_values]}]
  figure memory_clock_early_max_${corner}_ns [expr {$core_mean - [tcl::mathfunc::min {*}$memory_values]}]
}

# AXI CLOCK
set divider [sinks core_clk,divider]
if {[llength $divider] != 1} {
  verdict 0 "[llength $divider] axi_clk divider registers found, 1 expected"
} else {
  figure divider_clock_${corner}_ns [lindex $divider 0]
}
sink_figures axi_clk [sinks axi_clk,top]
set axi_port [rising_arrivals [sta::find_pin axi_clk_out]]
if {![dict exists $axi_port axi_clk_out]} {
  verdict 0 "axi_clk_out: no clock arrival at the port"
} else {
  set axi_out [midpoint [dict get $axi_port axi_clk_out]]
  figure axi_clk_out_port_${corner}_ns $axi_out
  figure axi_clk_out_after_core_clk_top_mean_${corner}_ns [expr {$axi_out - $top_mean}]
  if {[llength [sinks axi_clk,top]]} {
    figure axi_clk_out_after_axi_clk_mean_${corner}_ns [expr {$axi_out - [mean [sinks axi_clk,top]]}]
  }
}

# LANE CLOCKS
foreach lane {0 1 2 3} {
  sink_figures lclk$lane [sinks lclk$lane,partition]
}

# Latest and earliest data arrival at a set of ports, in ns after the launching edge.
proc port_arrivals {ports side} {
  set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] != [llength $ports]} { return {} }
  set times {}
  foreach path $paths {
    lappend times [get_property [lindex [get_property $path points] end] arrival]
  }
  return [tcl::mathfunc::$side {*}$times]
}

# Worst slack from or to a set of ports, with the pin at the far end.
proc worst_port_path {direction ports side} {
  set paths [find_timing_paths -$direction $ports -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  set far [expr {$direction eq "from" ? "endpoint" : "startpoint"}]
  return [list [get_property $path slack] [get_full_name [get_property $path $far]]]
}

# CORRELATOR PORT
# The correlator's flops are taken at the top's own mean insertion, as sign-off counts the
# port budget, and at the slow corner also at the 5.1 ns its tree is balanced to.
set period [get_property [get_clocks core_clk] period]
set correlator_output [setting CORRELATOR_OUTPUT_NS]
set correlator_insertion [setting CLOCK_CORE_MEAN_NS]
set setup_uncertainty [setting SETUP_UNCERTAINTY_NS]
set hold_uncertainty [setting HOLD_UNCERTAINTY_NS]
foreach lane {0 1 2 3} {
  set ports [get_ports "corr${lane}_est[*]"]
  set latest [port_arrivals $ports max]
  set earliest [port_arrivals $ports min]
  if {$latest eq "" || $earliest eq ""} {
    verdict 0 "corr${lane}_est: not every bit has a timed path"
    continue
  }
  figure corr${lane}_latest_${corner}_ns $latest
  figure corr${lane}_earliest_${corner}_ns $earliest
  figure corr${lane}_setup_at_top_mean_${corner}_ns \
    [expr {$top_mean + $period - $setup_uncertainty - $correlator_output - $latest}]
  figure corr${lane}_hold_at_top_mean_${corner}_ns [expr {$earliest - $top_mean - $hold_uncertainty}]
  if {$corner eq "slow"} {
    figure corr${lane}_setup_at_correlator_${corner}_ns \
      [expr {$correlator_insertion + $period - $setup_uncertainty - $correlator_output - $latest}]
    figure corr${lane}_hold_at_correlator_${corner}_ns [expr {$earliest - $correlator_insertion - $hold_uncertainty}]
  }
}

# AXI4-LITE
# Slack with the constraints' 7.8 ns each way from axi_clk_out at its port.
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
foreach {direction ports group} [list from $axi_inputs axi_inputs to $axi_outputs axi_outputs] {
  foreach {side check} {max setup min hold} {
    set found [worst_port_path $direction $ports $side]
    if {![llength $found]} {
      verdict 0 "$group $check: no timed path"
      continue
    }
    lassign $found slack far
    puts [format "worst %s %s %s: %s, slack %.3f ns" $group $check $corner $far $slack]
    figure ${group}_${check}_${corner}_ns $slack
  }
}

if {$misses} {
  puts "$check_title FAIL"
  exit 1
}
puts "$check_title PASS"
