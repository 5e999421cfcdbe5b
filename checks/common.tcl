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

proc give_up {message} {
  puts "FAIL: $message"
  puts "$::check_title FAIL"
  exit 1
}

proc figure {name value} {
  puts [format "FIGURE %s %.3f" $name $value]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "setting $name is missing"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    give_up "input $path ($name) is missing or empty"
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

# A spare flop's clock pin: a scan flop named spare_* whose clock a tie-low cell holds
# (flow/scripts/spares_lib.tcl). Such a pin has no clock by design, until an ECO that
# uses the flop joins it to the tree.
proc spare_clock_pin {pin} {
  set cell [$pin instance]
  if {![string match sg13g2_sdf* [get_property $cell ref_name]]} { return 0 }
  if {![regexp {(^|/)spare_[^/]*$} [get_full_name $cell]]} { return 0 }
  if {[get_property $pin lib_pin_name] ne "CLK"} { return 0 }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_property [$driver instance] ref_name] eq "sg13g2_tielo"} { return 1 }
  }
  return 0
}
