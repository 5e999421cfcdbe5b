proc liberty_lines {path} {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  return $lines
}

# The first and last line of the group that opens at line start, by brace count.
proc liberty_group_end {lines start} {
  set depth 0
  for {set index $start} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} { return $index }
  }
  error "liberty: group at line [expr {$start + 1}] is not closed"
}

proc liberty_find_pin {lines name} {
  set index [lsearch -exact $lines "    pin(\"$name\") \{"]
  if {$index < 0} { error "liberty: no pin $name" }
  return $index
}

# The timing groups of one pin, each a list of lines.
proc liberty_pin_timing {lines pin} {
  set start [liberty_find_pin $lines $pin]
  set last [liberty_group_end $lines $start]
  set groups {}
  for {set index $start} {$index < $last} {incr index} {
    if {[lindex $lines $index] ne "      timing() \{"} continue
    set group_end [liberty_group_end $lines $index]
    lappend groups [lrange $lines $index $group_end]
    set index $group_end
  }
  return $groups
}

# {pin {group ...}} for every pin whose name matches pattern and has timing groups.
proc liberty_timing_groups {lines pattern} {
  set found {}
  foreach line $lines {
    if {![regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} continue
    if {![string match $pattern $pin]} continue
    set groups [liberty_pin_timing $lines $pin]
    if {[llength $groups]} { dict set found $pin $groups }
  }
  return $found
}

proc liberty_timing_field {group field} {
  foreach line $group {
    if {[regexp "^\\s*$field : \"?(\[^\";\]+)\"?;" $line -> value]} { return $value }
  }
  error "liberty: timing group without $field"
}

# Adds offset to the delay or constraint values of a timing group; slews stay.
proc liberty_shift_group {group offset} {
  set shifted {}
  set table ""
  foreach line $group {
    if {[regexp {^\s*(\w+)\([^)]*\) \{$} $line -> name]} { set table $name }
    if {$table in {cell_rise cell_fall rise_constraint fall_constraint}
        && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
      set values {}
      foreach number [split $numbers ","] {
        lappend values [format %.5f [expr {[string trim $number] + $offset}]]
      }
      set line "$head[join $values ,]$tail"
    }
    lappend shifted $line
  }
  return $shifted
}

# Replaces the timing groups of pin by groups; other attributes stay.
proc liberty_set_timing {lines pin groups} {
  set start [liberty_find_pin $lines $pin]
  set last [liberty_group_end $lines $start]
  set kept {}
  for {set index $start} {$index < $last} {incr index} {
    if {[lindex $lines $index] eq "      timing() \{"} {
      set index [liberty_group_end $lines $index]
      continue
    }
    lappend kept [lindex $lines $index]
  }
  foreach group $groups { lappend kept {*}$group }
  lappend kept [lindex $lines $last]
  return [lreplace $lines $start $last {*}$kept]
}

# A rising_edge arc from clock to pin, one table row per edge of the output.
proc liberty_clock_arc {clock index_line delays slews} {
  set group [list "      timing() \{" "        related_pin : \"$clock\";" "        timing_type : rising_edge;"]
  foreach edge {rise fall} {
    foreach {table values} [list cell_$edge [dict get $delays $edge] ${edge}_transition [dict get $slews $edge]] {
      lappend group "        $table\(template_1) \{" \
        "          $index_line" \
        "          values(\"[join [lmap value $values {format %.5f $value}] ,]\");" \
        "        \}"
    }
  }
  lappend group "      \}"
  return $group
}
