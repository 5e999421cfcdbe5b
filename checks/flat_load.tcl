source [file dirname [info script]]/common.tcl

# LIBRARIES
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set cell_libraries {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_libraries $corner] || $mode ni {func shift}} {
  give_up "unknown mode $mode or corner $corner"
}
set libraries [list $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $cell_libraries $corner].lib]
foreach memory [setting TIMING_MEMORIES] {
  lappend libraries $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib
}
foreach library $libraries {
  if {![file isfile $library]} { give_up "Liberty file $library is missing" }
  read_liberty $library
}

# NETLISTS
# The partition's own netlist is linked under each copy, never its timing view.
read_verilog [input_file TIMING_PARTITION_NETLIST]
read_verilog [input_file TIMING_TOP_NETLIST]
if {[catch { link_design -no_black_boxes achernar_pfe } message]} {
  give_up "link: $message"
}
set partition_copies [lsort [lmap cell [get_cells -filter "ref_name == pfe_channel" *] { get_full_name $cell }]]
if {$partition_copies ne {u_channel0 u_channel1 u_channel2 u_channel3}} {
  give_up "expected partition copies u_channel0 to u_channel3, found '$partition_copies'"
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
    if {$port eq "NULL"} { give_up "unreadable annotation line '$line'" }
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
  give_up "$sdc: $message"
}

# PARTITION CONSTRAINTS
# The top's constraints see each partition through its timing view, which hides the
# lane to core crossing. Flat, every copy reads the partition's own constraint file
# for its exceptions, with its queries resolved inside the copy and its clocks taken
# as the top clocks that reach the copy's clock pins. Clocks, budgets, derates,
# drivers and design rules are the top's and are skipped. Any other command, and any
# query that matches nothing, fails the session.
namespace eval ::partition_sdc {
  variable copy {}
  variable clocks {}
  variable objects {}
  variable exceptions {}
  variable skipped {
    set_clock_uncertainty set_propagated_clock set_driving_cell set_load set_input_delay
    set_output_delay set_input_transition set_max_transition set_max_capacitance set_max_fanout
  }
  variable object_options {
    -from -to -through -rise_from -rise_to -rise_through -fall_from -fall_to -fall_through
  }
}

# Every tool command that is not mapped below stops the evaluation.
foreach pattern {set_* create_* remove_* unset_* reset_* all_* get_* current_* group_path
    read_* write_* report_* link_* define_* delete_* make_* connect_* disconnect_*} {
  foreach command [info commands ::$pattern] {
    set command [string range $command 2 end]
    if {$command in {get_property get_name get_full_name}} continue
    proc ::partition_sdc::$command {args} "error \"$command is not mapped onto the copies\""
  }
}

proc ::partition_sdc::register {found kind} {
  variable objects
  foreach object $found { dict set objects $object $kind }
  return $found
}

proc ::partition_sdc::kind {object} {
  variable objects
  if {![dict exists $objects $object]} {
    error "'$object' is no object found by a query of this file"
  }
  return [dict get $objects $object]
}

proc ::partition_sdc::readable {words} {
  variable objects
  return [lmap word $words {
    set names {}
    foreach object $word {
      if {![dict exists $objects $object]} {
        lappend names $object
      } elseif {[dict get $objects $object] eq "clock"} {
        lappend names [get_name $object]
      } else {
        lappend names [get_full_name $object]
      }
    }
    if {[llength $names] > 2} { set names [list {*}[lrange $names 0 1] "and [expr {[llength $names] - 2}] more"] }
    set names
  }]
}

proc ::partition_sdc::inside {found} {
  variable copy
  return [lmap object $found {
    if {![string equal -length [string length $copy/] $copy/ [get_full_name $object]]} continue
    set object
  }]
}

# Cells, pins and nets: a pattern is taken below the copy. A hierarchical search
# runs over the whole design and keeps what lies inside the copy.
proc ::partition_sdc::query {command kind arguments} {
  variable copy
  set hierarchical 0
  set quiet 0
  set options {}
  set patterns {}
  set of {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -hierarchical - -hier { set hierarchical 1 }
      -quiet { set quiet 1 }
      -filter { lappend options -filter [lindex $arguments [incr i]] }
      -of_objects {
        set of [lindex $arguments [incr i]]
        foreach object $of { kind $object }
      }
      default {
        if {[string match -* $word]} { error "$command $word is not mapped onto the copies" }
        lappend patterns {*}$word
      }
    }
  }
  set found {}
  if {[llength $of]} {
    set found [::$command -quiet {*}$options -of_objects $of]
  }
  foreach pattern $patterns {
    if {$command eq "get_ports"} {
      set matched [::get_pins -quiet {*}$options $copy/$pattern]
    } elseif {$hierarchical} {
      set matched [::$command -hierarchical -quiet {*}$options $pattern]
    } else {
      set matched [::$command -quiet {*}$options $copy/$pattern]
    }
    set matched [inside $matched]
    if {![llength $matched] && !$quiet} {
      error "$command $pattern matches nothing in $copy"
    }
    lappend found {*}$matched
  }
  return [register [inside $found] $kind]
}

proc ::partition_sdc::get_cells {args} { query get_cells copy $args }
proc ::partition_sdc::get_pins {args} { query get_pins copy $args }
proc ::partition_sdc::get_nets {args} { query get_nets copy $args }
proc ::partition_sdc::get_ports {args} { query get_ports port $args }

# A partition clock is the one top clock whose source reaches the copy's pin.
proc ::partition_sdc::create_clock {args} {
  variable clocks
  set name {}
  set period {}
  set sources {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -name { set name [lindex $args [incr i]] }
      -period { set period [lindex $args [incr i]] }
      -waveform - -comment { incr i }
      -add {}
      default {
        if {[string match -* $word]} { error "create_clock $word is not mapped onto the copies" }
        lappend sources {*}$word
      }
    }
  }
  if {[llength $sources] != 1 || [kind [lindex $sources 0]] ne "port"} {
    error "clock $name is not defined on one partition port"
  }
  set pin [lindex $sources 0]
  if {$name eq ""} { set name [get_name $pin] }
  set starts [lmap start [::get_fanin -to $pin -startpoints_only -flat] { get_full_name $start }]
  set matched {}
  foreach clock [::all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] in $starts} { lappend matched $clock }
    }
  }
  set matched [lsort -unique $matched]
  if {[llength $matched] != 1} {
    error "clock $name on [get_full_name $pin] is reached by [llength $matched] top clocks"
  }
  set top_period [get_property [lindex $matched 0] period]
  if {abs($top_period - $period) > 1e-3} {
    error "clock $name has a period of $period ns, the top's [get_name [lindex $matched 0]] $top_period ns"
  }
  dict set clocks $name [lindex $matched 0]
  register $matched clock
}

proc ::partition_sdc::get_clocks {args} {
  variable clocks
  set found {}
  foreach pattern [concat {*}$args] {
    if {[string match -* $pattern]} { error "get_clocks $pattern is not mapped onto the copies" }
    set matched [dict values [dict filter $clocks key $pattern]]
    if {![llength $matched]} { error "get_clocks $pattern matches no clock of the partition" }
    lappend found {*}$matched
  }
  return [lsort -unique $found]
}

proc ::partition_sdc::all_clocks {} {
  variable clocks
  return [lsort -unique [dict values $clocks]]
}

# Only the skipped commands may take these.
proc ::partition_sdc::all_inputs {args} { return partition:all_inputs }
proc ::partition_sdc::all_outputs {args} { return partition:all_outputs }
proc ::partition_sdc::at_mean_arrival {clock} { return [list -clock partition:$clock] }

proc ::partition_sdc::source {file} {
  if {[file normalize $file] ne "/opt/signoff/sdc.tcl"} {
    error "source $file is not mapped onto the copies"
  }
}

foreach command $::partition_sdc::skipped {
  proc ::partition_sdc::$command {args} {}
}

proc ::partition_sdc::set_timing_derate {args} {
  set values [lsearch -all -inline -not -glob $args -*]
  if {[llength $values] != 1} { error "set_timing_derate on objects is not mapped onto the copies" }
}

# Case analysis on the partition's ports comes from the top's own. On inner pins it
# is kept, as an exception.
proc ::partition_sdc::set_case_analysis {value objects} {
  set kinds [lsort -unique [lmap object $objects { kind $object }]]
  if {$kinds eq "port"} return
  if {$kinds ne "copy"} { error "set_case_analysis mixes partition ports and inner pins" }
  exception set_case_analysis [list $value $objects]
}

# A partition port in an exception becomes a -through at the copy's pin, ahead of the
# other points for a -from and after them for a -to.
proc ::partition_sdc::exception {command arguments} {
  variable copy
  variable exceptions
  variable object_options
  set before {}
  set middle {}
  set after {}
  set confined 0
  set named 0
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$command eq "set_disable_timing" && $word in {-from -to}} {
      lappend middle $word [lindex $arguments [incr i]]
    } elseif {$word in $object_options} {
      set objects [lindex $arguments [incr i]]
      set kinds [lsort -unique [lmap object $objects { kind $object }]]
      if {![llength $kinds]} { error "$command $word names no object" }
      incr named
      if {$kinds eq "port"} {
        set through [string map {from through to through} $word]
        if {[string match *from $word]} {
          lappend before $through $objects
        } elseif {[string match *to $word]} {
          lappend after $through $objects
        } else {
          lappend middle $word $objects
        }
        set confined 1
      } elseif {"port" in $kinds} {
        error "$command $word mixes partition ports with other objects"
      } else {
        if {"copy" in $kinds} { set confined 1 }
        lappend middle $word $objects
      }
    } elseif {$word eq "-comment"} {
      lappend middle $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word] || [string is double -strict $word]} {
      lappend middle $word
    } else {
      set kinds [lsort -unique [lmap object $word { kind $object }]]
      if {$kinds ne "copy"} { error "$command takes [readable $word], which is not inside the partition" }
      incr named
      set confined 1
      lappend middle $word
    }
  }
  if {!$named} { error "$command names no object, which would cover the whole block" }
  lappend exceptions [list $copy $command [concat $before $middle $after] $confined]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing} {
  proc ::partition_sdc::$command {args} "exception $command \$args"
}

set partition_sdc [setting TIMING_PARTITION_SDC_DIR]/$mode.sdc
if {![file isfile $partition_sdc]} { give_up "partition constraints $partition_sdc are missing" }
set partition_script [read [set channel [open $partition_sdc]]]
close $channel
foreach copy $partition_copies {
  set ::partition_sdc::copy $copy
  set ::partition_sdc::clocks {}
  if {[catch { apply [list {} $partition_script ::partition_sdc] } message options]} {
    set line ?
    regexp {lambda term ".*?" line (\d+)\)} [dict get $options -errorinfo] -> line
    give_up "$copy: $partition_sdc line $line: $message"
  }
}

# An exception that names only clocks is confined to one copy only by a clock of its
# own, such as its lane clock. One that every copy repeats would cover the whole top.
set repeated {}
set applied {}
foreach record $::partition_sdc::exceptions {
  lassign $record copy command arguments confined
  if {!$confined} { dict incr repeated [list $command $arguments] }
}
foreach record $::partition_sdc::exceptions {
  lassign $record copy command arguments confined
  set text "$command [::partition_sdc::readable $arguments]"
  if {!$confined && [dict get $repeated [list $command $arguments]] > 1} {
    give_up "$copy: $partition_sdc: '$text' names only clocks that every copy shares"
  }
  if {[catch { $command {*}$arguments } message]} {
    give_up "$copy: '$text': $message"
  }
  dict incr applied $copy
}
foreach copy $partition_copies {
  set count [expr {[dict exists $applied $copy] ? [dict get $applied $copy] : 0}]
  puts "$copy: $count exceptions of [file tail $partition_sdc] applied"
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
