source [file dirname [info script]]/../../checks/common.tcl
source [file dirname [info script]]/../../checks/sdc_commands.tcl

# The generator stops on a Tcl error, which its make target finds in the log.
proc give_up {message} {
  error $message
}

# Paths in the written file are given from the repository root.
proc from_root {path} {
  set root [setting HANDOFF_ROOT]/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return [file tail $path]
}

# LIBRARIES
# Both timing corners are loaded, so that each reference pin is the register nearest
# the mean clock arrival at both.
set source_sdc [file normalize [input_file HANDOFF_SOURCE_SDC]]
set corners [setting HANDOFF_CORNERS]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set memory_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set memories {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
define_corners {*}$corners
foreach corner $corners {
  set libraries [list $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib]
  foreach memory $memories {
    lappend libraries $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib
  }
  lappend libraries [setting HANDOFF_PARTITION_VIEWS]/pfe_channel_$corner.lib
  foreach library $libraries {
    if {![file isfile $library]} { error "Liberty file $library is missing" }
    read_liberty -corner $corner $library
  }
}

# DATABASE
# The routed database is read rather than its netlist, so that the clock arrival
# helper knows the partitions and memories as macros and leaves their clock pins out
# of the mean, as sign-off does.
set database [input_file HANDOFF_DATABASE]
read_db $database

# PARASITICS
foreach corner $corners {
  set spef [setting HANDOFF_PARASITICS]/[dict get $corner_names $corner].spef
  if {![file isfile $spef] || [file size $spef] == 0} { error "parasitics $spef are missing or empty" }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# COMMAND RECORDER
# Every SDC command is replaced by one that records its resolved arguments, then calls
# the real command. Only calls made by the mode's own file at global level are kept,
# so the helper library's inner calls and its procs leave no trace. The timer finds the
# SDC line of a warning by reading each frame's command as a list, so the replacement
# keeps {*} out of its own lines.
namespace eval handoff {
  variable calls {}
  variable exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_case_analysis set_clock_groups set_sense set_clock_sense}
}

proc handoff::record {command words} {
  variable calls
  if {[info level] != 2} return
  set caller [info frame -2]
  if {![dict exists $caller file] || [dict get $caller file] ne $::source_sdc} return
  lappend calls [list [dict get $caller line] $command $words]
}

foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    ::handoff::record COMMAND $args
    set call [linsert $args 0 ::handoff::real_COMMAND]
    uplevel 1 $call
  }]
}

# CONSTRAINTS
# As in sign-off, the SDC is read on the built tree.
set ::clock_tree_built 1
if {[catch { uplevel #0 [list source $source_sdc] } message]} {
  error "$source_sdc: $message"
}

# OBJECT NAMES
proc object_name {object} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} { return "" }
  switch $type {
    Port { set query get_ports; set name [get_full_name $object] }
    Pin { set query get_pins; set name [get_full_name $object] }
    Instance { set query get_cells; set name [get_full_name $object] }
    Net { set query get_nets; set name [get_full_name $object] }
    Clock { set query get_clocks; set name [get_name $object] }
    LibertyCell { set query get_lib_cells; set name [get_name [$object liberty_library]]/[get_name $object] }
    LibertyPort { set query get_lib_pins; set name [get_full_name $object] }
    default { error "no SDC query for a $type object" }
  }
  if {[regexp {[{}\\\s]} $name]} { error "object name '$name' can't be written in braces" }
  return [list $query $name]
}

# One argument: an object list becomes one query per object type, in the order met.
proc argument_text {word} {
  if {[llength $word] == 0 || ![regexp {^_[0-9a-f]+_p_\w+$} [lindex $word 0]]} {
    return [list $word]
  }
  set names {}
  foreach object $word {
    set found [object_name $object]
    if {$found eq ""} { error "object list '$word' mixes objects and names" }
    dict lappend names [lindex $found 0] [lindex $found 1]
  }
  set queries [dict values [dict map {query list} $names { format "\[%s\x01{%s}\]" $query [join $list] }]]
  if {[llength $queries] == 1} { return [lindex $queries 0] }
  return "\[list [join $queries]\]"
}

# Long commands go on continuation lines at about 100 columns. A query word and the
# brace that opens its names stay on one line (\x01 holds the space between them).
proc wrapped {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 96} {
      lappend lines "$line \\"
      set line "    $word"
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return [string map {\x01 " "} [join $lines "\n"]]
}

# COMMENT BLOCKS
# Each command takes the comment block nearest above its line in the source. A block is
# written before the first command that it governs, and again before an exception
# that follows a command of another block, so that every exception keeps its reason
# right above it. A heading in capitals is written once. A block at the left margin
# that governs no command (it explains a constraint left out) is written where it
# stands.
set handle [open $source_sdc]
set source_lines [split [read $handle] "\n"]
close $handle
set blocks {}
set margin_blocks {}
set block_start 0
set number 0
foreach text $source_lines {
  incr number
  if {[string match "#*" [string trimleft $text]]} {
    if {!$block_start} {
      set block_start $number
      if {[string match "#*" $text]} { lappend margin_blocks $number }
    }
    dict lappend blocks $block_start [string trimleft $text]
  } else {
    set block_start 0
  }
}

proc governing_block {line} {
  set found 0
  foreach start [dict keys $::blocks] {
    if {$start < $line} { set found $start }
  }
  return $found
}

proc write_block {handle block} {
  global blocks written_headings
  puts $handle ""
  foreach text [dict get $blocks $block] {
    set heading [regexp {^# [A-Z0-9][A-Z0-9 /.,-]*( \(.*\))?$} $text]
    if {$heading && $text in $written_headings} continue
    if {$heading} { lappend written_headings $text }
    puts $handle $text
  }
}

# WRITE
set output [setting HANDOFF_OUT]
file mkdir [file dirname $output]
set handle [open $output.tmp w]
puts $handle "# Generated by flow/scripts/handoff_sdc.tcl from [from_root $source_sdc],\
  with objects and clock arrivals resolved on [from_root $database] and its parasitics ($corners)"
set written_blocks {}
set written_headings {}
set last_block -1
set count 0
foreach call $handoff::calls {
  lassign $call line command words
  set block [governing_block $line]
  foreach start $margin_blocks {
    if {$start > $last_block && $start < $block && $start ni $written_blocks} {
      write_block $handle $start
      lappend written_blocks $start
    }
  }
  set repeat [expr {$command in $handoff::exceptions && $block != $last_block}]
  if {$block && ($block ni $written_blocks || $repeat)} {
    write_block $handle $block
    lappend written_blocks $block
  }
  set last_block $block
  set text [join [concat $command [lmap word $words { argument_text $word }]]]
  puts $handle [wrapped $text]
  incr count
}
close $handle
file rename -force $output.tmp $output
puts "wrote $count commands of [from_root $source_sdc] to [from_root $output]"

# The timer's own reading of the constraints, for the check to compare against.
write_sdc -no_timestamp [setting HANDOFF_EFFECTIVE]
