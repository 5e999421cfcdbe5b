set check_title FLAT-TIMING
source [file dirname [info script]]/flat_load.tcl

# SLACK AND WORST PATHS
set session ${mode}_$corner
foreach {side check} {max setup min hold} {
  set slack [worst_slack -$side]
  set total [total_negative_slack -$side]
  figure flat_${check}_${session}_ns $slack
  figure flat_${check}_tns_${session}_ns $total
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    verdict 0 "$check $session: no constrained path"
    continue
  }
  puts [format "worst %s %s: %s -> %s, slack %.3f ns" $check $session \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
  verdict [expr {$slack >= 0.0}] [format "%s %s worst slack %.3f ns, TNS %.3f ns" $check $session $slack $total]
}

if {$misses} {
  puts "$check_title FAIL"
  exit 1
}
puts "$check_title PASS"
