set misses 0

proc verdict {pass message} {
  global misses
  if {$pass} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr misses
  }
}

proc give_up {title message} {
  puts "FAIL: $message"
  puts "$title FAIL"
  exit 1
}

proc figure {name value} {
  puts [format "FIGURE %s %.3f" $name $value]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up $::check_title "setting $name is missing"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    give_up $::check_title "input $path ($name) is missing or empty"
  }
  return $path
}

# The sign-off parasitics of a flat layout use | as divider, since the slashes are part of
# the names. The Verilog reader stores those names with escaped slashes, so the copy read
# here goes back to / with every slash in a name escaped.
proc escaped_parasitics {spef copy} {
  if {[lindex [exec grep -m1 {^\*DIVIDER} $spef] 1] ne "|"} {
    return $spef
  }
  set rewrite {
    $body ||= /^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|D_NET|R_NET)/;
    s{^\*DIVIDER \|}{*DIVIDER /};
    s{(?<!\\)/}{\\/}g if $body;
  }
  exec perl -pe $rewrite $spef > $copy
  return $copy
}

# LIBRARIES
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set cell_libraries {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_libraries $corner] || $mode ni {func shift}} {
  give_up $check_title "unknown mode $mode or corner $corner"
}
set libraries [list $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $cell_libraries $corner].lib]
foreach memory [setting TIMING_MEMORIES] {
  lappend libraries $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib
}
foreach library $libraries {
  if {![file isfile $library]} { give_up $check_title "Liberty file $library is missing" }
  read_liberty $library
}

# NETLISTS
# The partition's own netlist is linked under each copy, never its timing view.
read_verilog [input_file TIMING_PARTITION_NETLIST]
read_verilog [input_file TIMING_TOP_NETLIST]
if {[catch { link_design -no_black_boxes achernar_pfe } message]} {
  give_up $check_title "link: $message"
}
set partition_copies [lsort [lmap cell [get_cells -filter "ref_name == pfe_channel" *] { get_full_name $cell }]]
if {$partition_copies ne {u_channel0 u_channel1 u_channel2 u_channel3}} {
  give_up $check_title "expected partition copies u_channel0 to u_channel3, found '$partition_copies'"
}

# PARASITICS
file mkdir [setting TIMING_WORK]
set top_spef [escaped_parasitics [input_file TIMING_TOP_SPEF] $env(TIMING_WORK)/top.spef]
set partition_spef [escaped_parasitics [input_file TIMING_PARTITION_SPEF] $env(TIMING_WORK)/partition.spef]
# The timer joins each partition port net to the top's net at the partition pin when
# the net is first timed, so every file is read before the first timing query.
read_spef $top_spef
foreach copy [setting TIMING_ANNOTATED_COPIES] {
  read_spef -path $copy $partition_spef
}
foreach spef [list $top_spef $partition_spef] {
  if {[string match $env(TIMING_WORK)/* $spef]} { file delete $spef }
}

# Every driver with a load must be annotated. Drivers of dangling nets (unused memory
# outputs, dummy clock loads) have no wire and are not extracted.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial 0
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    continue
  }
  if {[regexp {^Found} $line] || [string trim $line] eq ""} continue
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL"} {
    set port [sta::find_port [sta::top_instance] [string trim $line]]
    if {$port eq "NULL"} { give_up $check_title "unreadable annotation line '$line'" }
    set pin [sta::find_pin [get_full_name $port]]
  }
  set loads 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { incr loads }
  }
  $edges finish
  if {$loads} { lappend unannotated [get_full_name $pin] }
}
foreach copy $partition_copies {
  verdict [expr {$copy in $env(TIMING_ANNOTATED_COPIES)}] "$copy parasitics read"
  set missing [llength [lsearch -all -glob $unannotated $copy/*]]
  verdict [expr {$missing == 0}] "$copy parasitics: $missing loaded drivers unannotated"
}
set missing [llength [lsearch -all -not -glob $unannotated u_channel*]]
verdict [expr {$missing == 0}] "top parasitics: $missing loaded drivers unannotated"
verdict [expr {$partial == 0}] "$partial drivers partially annotated"
foreach pin [lrange $unannotated 0 4] { puts "  unannotated: $pin" }
if {$misses} {
  puts "$check_title FAIL"
  exit 1
}

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set clock_tree_built 1
set sdc [setting TIMING_SDC_DIR]/$mode.sdc
if {[catch { source $sdc } message]} {
  give_up $check_title "$sdc: $message"
}

# PARTITION CROSSINGS
# The top's constraints see each partition through its timing view, which hides the
# lane to core crossing. Flat, each copy gets the partition's own crossing exceptions,
# found by the same queries, with every lane clock in place of lclk.
if {$mode eq "func"} {
  foreach copy $partition_copies {
    set lane_clock_mux [get_cells -filter "ref_name =~ sg13g2_mux2*" $copy/u_lane_rx/*mux*]
    if {[llength $lane_clock_mux] != 1} { give_up $check_title "$copy: expected one lane clock mux" }
    # The clock network ignores case analysis: cut the core_clk arc as scan_mode = 0 does.
    set_disable_timing -from A1 -to X $lane_clock_mux
    set gray_pointer [get_cells -filter "ref_name =~ sg13g2_*df*" $copy/u_lane_rx/*gray*]
    if {![llength $gray_pointer]} { give_up $check_title "$copy: no Gray pointer register" }
    # Hold between clocks of unknown phase means nothing at the first synchronizer stage.
    set_false_path -hold -from $gray_pointer -to [get_clocks core_clk]
    set write_reset [get_pins $copy/u_lane_rx/u_write_reset*/RESET_B]
    if {![llength $write_reset]} { give_up $check_title "$copy: no write side reset synchronizer" }
    # Recovery of the write side reset is held to one period; removal means nothing.
    set_max_delay 7.143 -ignore_clock_latency -from [get_clocks core_clk] -to $write_reset
    set_false_path -hold -from [get_clocks core_clk] -to $write_reset
  }
  # The Gray pointer and the words that it qualifies settle within one lclk period.
  set_max_delay 7.143 -ignore_clock_latency -from [get_clocks lclk*] -to [get_clocks core_clk]
}

# ANALYSIS
# As in sign-off: every real clock propagated, on-chip variation, and the asynchronous
# and clock gating checks.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
