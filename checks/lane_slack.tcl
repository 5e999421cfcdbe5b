set check_title LANE-SLACK

# WORST OF BOTH CORNERS
# Run after one session per corner, on their logs.
if {[info exists env(LANE_LOGS)]} {
  set misses 0
  set found {}
  foreach log $env(LANE_LOGS) {
    if {![file isfile $log]} {
      puts "FAIL: session log $log is missing"
      incr misses
      continue
    }
    set text [read [set channel [open $log]]]
    close $channel
    if {![regexp -line {^LANE-SLACK (PASS|FAIL)$} $text]} {
      puts "FAIL: session $log did not finish"
      incr misses
    }
    foreach {line name value} [regexp -all -inline -line {^FIGURE (lane\d_\w+?)_(?:slow|fast)_ns (\S+)$} $text] {
      dict lappend found $name $value
    }
  }
  set margin $env(LANE_MARGIN_NS)
  foreach lane {0 1 2 3} {
    foreach side {setup hold} {
      foreach {kind required} [list "" 0.0 _window $margin] {
        set name lane${lane}_$side$kind
        if {![dict exists $found $name] || [llength [dict get $found $name]] != [llength $env(LANE_LOGS)]} {
          puts "FAIL: $name is missing from a session"
          incr misses
          continue
        }
        set worst [tcl::mathfunc::min {*}[dict get $found $name]]
        puts [format "FIGURE %s_ns %.3f" $name $worst]
        set against [expr {$kind eq "" ? "with the constraints' input delays" : "against the bare window"}]
        set verdict [expr {$worst >= $required ? "PASS" : "FAIL"}]
        puts [format "%s: lane%d %s slack %.3f ns %s, at least %.3f ns required" \
          $verdict $lane $side $worst $against $required]
        if {$verdict eq "FAIL"} { incr misses }
      }
    }
  }
  puts "$check_title [expr {$misses ? "FAIL" : "PASS"}]"
  exit [expr {$misses ? 1 : 0}]
}

source [file dirname [info script]]/flat_load.tcl
if {$mode ne "func"} {
  give_up "lane capture is timed in func mode, not $mode"
}

# Worst slack from the lane inputs, its path, and how many inputs reach a register.
proc lane_paths {ports side} {
  set paths [find_timing_paths -from $ports -path_delay $side -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} { return {} }
  set starts {}
  foreach path $paths {
    dict set starts [get_full_name [get_property $path startpoint]] 1
  }
  set worst [lindex $paths 0]
  return [list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]] [dict size $starts] [llength $paths]]
}

proc measure {lane ports kind} {
  global corner
  foreach {side check} {max setup min hold} {
    set found [lane_paths $ports $side]
    if {![llength $found]} {
      verdict 0 "lane$lane $check: no timed path from the lane inputs"
      continue
    }
    lassign $found slack start end inputs registers
    verdict [expr {$inputs == [llength $ports]}] \
      "lane$lane $check$kind: $inputs of [llength $ports] inputs timed to $registers capture registers"
    puts [format "worst lane%d %s%s %s: %s -> %s, slack %.3f ns" $lane $check $kind $corner $start $end $slack]
    figure lane${lane}_$check${kind}_${corner}_ns $slack
    dict set ::slack $lane $check$kind $slack
  }
}

# LANES
# Data and FRM are valid from valid_ns before to valid_ns after the lclk rising edge at
# the pins. The constraints take the margin off that window, so their slack must not be
# negative; against the bare window it must be at least the margin.
set valid [setting LANE_VALID_NS]
set margin [setting LANE_MARGIN_NS]
set shift [setting LANE_SHIFT_NS]
set slack {}
foreach lane {0 1 2 3} {
  set ports [get_ports "lane${lane}_data[*] lane${lane}_frm"]
  if {[llength $ports] != 21} { give_up "lane$lane has [llength $ports] inputs, not 21" }
  measure $lane $ports ""
}

# The same inputs against the bare window, moved later by the shift.
foreach lane {0 1 2 3} {
  set ports [get_ports "lane${lane}_data[*] lane${lane}_frm"]
  set period [get_property [get_clocks lclk$lane] period]
  set_input_delay -clock lclk$lane -max [expr {$period - $valid + $shift}] $ports
  set_input_delay -clock lclk$lane -min [expr {$valid + $shift}] $ports
  measure $lane $ports _window
}

foreach lane {0 1 2 3} {
  foreach check {setup hold} {
    if {![dict exists $slack $lane $check] || ![dict exists $slack $lane ${check}_window]} continue
    set constrained [dict get $slack $lane $check]
    set window [dict get $slack $lane ${check}_window]
    verdict [expr {$constrained >= 0.0 && $window >= $margin}] [format \
      "lane%d %s at %s: slack %.3f ns in the constraints, %.3f ns against the window (at least %.3f)" \
      $lane $check $corner $constrained $window $margin]
  }
}

if {$misses} {
  puts "$check_title FAIL"
  exit 1
}
puts "$check_title PASS"
