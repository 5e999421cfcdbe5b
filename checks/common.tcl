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
