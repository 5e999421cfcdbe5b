# SCAN CHAINS
# Chains are stitched by location after global placement. Each chain keeps to one
# clock domain, so no lockup latch is needed, and no chain ends on the first stage of
# a synchronizer. Every domain gets at least one chain and the rest go by flop count.
set block [ord::get_db_block]
set chain_ports $::env(SCAN_CHAIN_PORTS)

# FLOPS BY DOMAIN
set domains {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *] {
  set clocks [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 20 "scan flop [get_full_name $cell] has [llength $clocks] clocks"
  }
  dict lappend domains [get_name $clocks] [sta::sta_to_db_inst $cell]
}

if {[llength $chain_ports] < [dict size $domains]} {
  utl::error FLW 21 "[dict size $domains] clock domains for [llength $chain_ports] chains"
}
set shares [dict map {clock flops} $domains { expr 1 }]
for {set extra [expr {[llength $chain_ports] - [dict size $domains]}]} {$extra > 0} {incr extra -1} {
  set longest ""
  dict for {clock flops} $domains {
    set load [expr {double([llength $flops]) / [dict get $shares $clock]}]
    if {$longest eq "" || $load > $most} { set longest $clock; set most $load }
  }
  dict incr shares $longest
}

# Serpentine order: 40 um bands from south to north, alternating direction.
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / 40000}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The first stage of a synchronizer takes its D from another domain.
proc first_sync_stage {inst domain} {
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set clocks [get_property [get_pins [[$driver getInst] getName]/CLK] clocks]
  return [expr {[get_name $clocks] ne $domain}]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain_index 0
set summary {}
dict for {clock flops} $domains {
  set share [dict get $shares $clock]
  set ordered [serpentine $flops]
  set length [expr {int(ceil(double([llength $ordered]) / $share))}]
  for {set part 0} {$part < $share} {incr part} {
    set chain [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    while {[first_sync_stage [lindex $chain end] $clock]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    set port [lindex $chain_ports $chain_index]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$q getNet]
    }
    set out [$block findBTerm "scan_out\[$port\]"]
    set tie [$out getNet]
    $out disconnect
    $out connect $previous
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      set tie_cell [[lindex [$tie getITerms] 0] getInst]
      odb::dbInst_destroy $tie_cell
      odb::dbNet_destroy $tie
    }
    lappend summary "$port:$clock:[llength $chain]"
    incr chain_index
  }
}
puts "Scan chains (port:clock:flops): $summary"

# SCAN PORT BUFFERS
# The flow buffered the ports before the chains existed, so each scan port gets its
# own buffer here, placed at the pin and legalized with the rest.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
proc buffer_port {block master port_name} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_[string map {[ _ ] {}} $port_name]"]
  set inner [odb::dbNet_create $block "[$buffer getName]_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
foreach port $chain_ports {
  buffer_port $block $port_buffer "scan_in\[$port\]"
  buffer_port $block $port_buffer "scan_out\[$port\]"
}
