set check_title CLOCK-TREE
source [file dirname [info script]]/flat_load.tcl
source [file dirname [info script]]/arrivals.tcl

if {$mode ne "func" || $corner ne "slow"} {
  give_up "the clock targets hold at the slow corner in func mode, not $mode $corner"
}
set core_mean_target [setting CLOCK_CORE_MEAN_NS]
set core_mean_tolerance [setting CLOCK_CORE_MEAN_TOLERANCE_NS]
set core_skew_target [setting CLOCK_CORE_SKEW_NS]
set lane_insertion_target [setting CLOCK_LANE_INSERTION_NS]
set lane_skew_target [setting CLOCK_LANE_SKEW_NS]

# SINKS
# A sink's insertion delay is taken midway between its early and late arrival, as the
# constraints' mean arrival does.
sta::worst_slack_cmd max
set memories [setting TIMING_MEMORIES]
set divider {}
set latency {}
set memory_latency {}
set unclocked {}
set spare_clocks 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [$pin instance] ref_name]
  set arrivals [rising_arrivals $pin]
  if {![dict size $arrivals]} {
    # Spare flops have their clock tied low, off the tree, by design.
    if {[spare_clock_pin $pin]} {
      incr spare_clocks
      continue
    }
    lappend unclocked $name
    continue
  }
  dict for {clock sides} $arrivals {
    set value [midpoint $sides]
    if {$cell in $memories} {
      dict set memory_latency $clock $name $value
    } elseif {[string match u_clock_reset/divider_q* $name]} {
      dict set divider $name $value
    } else {
      dict set latency $clock $name $value
    }
  }
}
verdict [expr {![llength $unclocked]}] "[llength $unclocked] register clock pins reached by no rising clock edge"
puts "spare flops, clock tied low off the tree: $spare_clocks"
foreach name [lrange $unclocked 0 4] { puts "  unclocked: $name" }
verdict [expr {[dict size $divider] == 1}] "axi_clk divider register found ([dict size $divider])"
if {![dict exists $latency core_clk]} {
  give_up "core_clk reaches no register"
}

# CORE CLOCK
# The divider register is fed from the root stage, ahead of the leaves, so that axi_clk
# reaches its registers at the core_clk mean. It is no leaf and stays out of the figures.
set core_values [dict values [dict get $latency core_clk]]
set core_mean [mean $core_values]
set core_skew [spread $core_values]
puts "core_clk registers: [llength $core_values] (top and partitions, divider left out)"
figure core_clk_mean_insertion_ns $core_mean
figure core_clk_skew_ns $core_skew
verdict [expr {abs($core_mean - $core_mean_target) <= $core_mean_tolerance}] \
  [format "core_clk mean insertion %.3f ns, target %.3f +/- %.3f ns" $core_mean $core_mean_target $core_mean_tolerance]
verdict [expr {$core_skew <= $core_skew_target}] \
  [format "core_clk skew %.3f ns, target at most %.3f ns" $core_skew $core_skew_target]
dict for {name value} $divider {
  figure divider_clock_early_ns [expr {$core_mean - $value}]
}

# MEAN OF THE PORT BUDGETS
# The constraints' at_mean_arrival counts from the top's own registers, as sign-off
# sees them with each partition behind its timing view and the memories left out.
# The correlator budget's 0.25 ns widening holds only if that mean lies in the same
# band as the flat one, so it is measured here by the same procedure.
set budget_latency {}
dict for {pin corners} [dict get [::clock_arrival::latencies $memories] core_clk] {
  set name [get_full_name $pin]
  if {[lsearch -exact $partition_copies [lindex [split $name /] 0]] >= 0} continue
  dict set budget_latency $name [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
if {![dict size $budget_latency]} {
  give_up "core_clk reaches none of the top's own registers"
}
set budget_mean [mean [dict values $budget_latency]]
set nearest [lindex [lsort -real -index 1 [lmap {name value} $budget_latency {
  list $name [expr {abs($value - $budget_mean)}]
}]] 0 0]
puts "core_clk registers of the top's own: [dict size $budget_latency] (as at_mean_arrival counts them)"
puts [format "nearest to their mean: %s at %.3f ns" $nearest [dict get $budget_latency $nearest]]
figure core_clk_budget_mean_insertion_ns $budget_mean
verdict [expr {abs($budget_mean - $core_mean_target) <= $core_mean_tolerance}] \
  [format "core_clk mean insertion over the top's own registers %.3f ns, target %.3f +/- %.3f ns" \
    $budget_mean $core_mean_target $core_mean_tolerance]
if {[dict exists $latency axi_clk]} {
  set axi_values [dict values [dict get $latency axi_clk]]
  figure axi_clk_mean_insertion_ns [mean $axi_values]
  figure axi_clk_skew_ns [spread $axi_values]
}

# LANE CLOCKS
foreach lane {0 1 2 3} {
  if {![dict exists $latency lclk$lane]} {
    verdict 0 "lclk$lane reaches no register"
    continue
  }
  set values [dict values [dict get $latency lclk$lane]]
  set insertion [tcl::mathfunc::max {*}$values]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
  puts "lclk$lane registers: [llength $values]"
  figure lclk${lane}_insertion_ns $insertion
  figure lclk${lane}_skew_ns $skew
  verdict [expr {$insertion <= $lane_insertion_target}] \
    [format "lclk%d insertion %.3f ns, target at most %.3f ns" $lane $insertion $lane_insertion_target]
  verdict [expr {$skew <= $lane_skew_target}] \
    [format "lclk%d skew %.3f ns, target at most %.3f ns" $lane $skew $lane_skew_target]
}

# MEMORY CLOCK PINS
# Reported against the mean of their own clock's registers, where the plan wants them
# about 0.5 ns early. Figures only.
set early {}
dict for {clock pins} $memory_latency {
  if {![dict exists $latency $clock]} {
    verdict 0 "memory clock $clock reaches no register"
    continue
  }
  set clock_mean [mean [dict values [dict get $latency $clock]]]
  dict for {name value} $pins {
    puts [format "memory %s: %.3f ns, early by %.3f ns on the %s mean" $name $value [expr {$clock_mean - $value}] $clock]
    lappend early [expr {$clock_mean - $value}]
  }
}
verdict [expr {[llength $early] == [setting CLOCK_MEMORY_PINS]}] \
  "[llength $early] memory clock pins found, [setting CLOCK_MEMORY_PINS] expected"
if {[llength $early]} {
  figure memory_clock_early_min_ns [tcl::mathfunc::min {*}$early]
  figure memory_clock_early_mean_ns [mean $early]
  figure memory_clock_early_max_ns [tcl::mathfunc::max {*}$early]
}

if {$misses} {
  puts "$check_title FAIL"
  exit 1
}
puts "$check_title PASS"
