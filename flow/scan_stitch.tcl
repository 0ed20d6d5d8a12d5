set ::block [ord::get_db_block]
set db [ord::get_db]
set segments [expr {[info exists ::env(SCAN_SEGMENTS)] ? $::env(SCAN_SEGMENTS) : 4}]
set band [ord::microns_to_dbu 40.0]
set ::latch_master [$db findMaster sg13g2_dllrq_1]
set ::tie_master [$db findMaster sg13g2_tiehi]
set lane_clock [[$::block findBTerm clk] getNet]

proc net_of {inst pin} { return [[$inst findITerm $pin] getNet] }

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "scan stitch: net $name exists" }
  return $net
}

# the net that a port's scan signal rides on, freed of the constant that the RTL ties it to
proc port_net {name} {
  set term [$::block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [new_net ${name}_scan]
    $term connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $driver }
    }
  }
  return $net
}

proc output_net {inst pin} {
  set net [net_of $inst $pin]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName]_scan_q]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc add_latch {name after gate {x ""} {y ""}} {
  if {$x eq ""} { lassign [$after getLocation] x y }
  set latch [odb::dbInst_create $::block $::latch_master $name]
  set tie [odb::dbInst_create $::block $::tie_master ${name}_tie]
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set high [new_net ${name}_reset_b]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect $gate
  [$latch findITerm D] connect [output_net $after Q]
  return $latch
}

# scan flops by clock branch, largest first, in a serpentine through 40 um bands within a branch
set ::branches {}
foreach inst [$::block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend ::branches [[net_of $inst CLK] getName] [list $row $along $inst]
}
set order {}
foreach name [lsort -command {apply {{a b} {
  expr {[llength [dict get $::branches $b]] - [llength [dict get $::branches $a]]}
}}} [dict keys $::branches]] {
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $::branches $name]]] {
    lappend order [lindex $entry 2]
  }
}
set flops [llength $order]

# segments of equal length (+-1); a lockup latch (sg13g2_dllrq_1, RESET_B tied high) follows each change
# of branch, gated by the launching branch, and closes each segment on the lane clock
set start 0
set latches 0
for {set segment 0} {$segment < $segments} {incr segment} {
  set length [expr {$flops / $segments + ($segment < $flops % $segments ? 1 : 0)}]
  set chain [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  set previous_net [port_net scan_in\[$segment\]]
  set previous ""
  foreach flop $chain {
    set clock [net_of $flop CLK]
    if {$previous ne "" && [net_of $previous CLK] ne $clock} {
      set latch [add_latch scan_lockup_${segment}_$latches $previous [net_of $previous CLK]]
      incr latches
      set previous_net [output_net $latch Q]
    } elseif {$previous ne ""} {
      set previous_net [output_net $previous Q]
    }
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous $flop
  }

  # the closing latch stands at the scan_out pin, so its half-period path to the top stays short
  set pin [lindex [[$::block findBTerm scan_out\[$segment\]] getBPins] 0]
  set box [$pin getBBox]
  set latch [add_latch scan_lockup_${segment}_end $previous $lane_clock [$box xMin] \
    [expr {min([$box yMin], [[$::block getCoreArea] yMax] - [ord::microns_to_dbu 3.78])}]]
  [$latch findITerm Q] connect [port_net scan_out\[$segment\]]
  puts "scan stitch: segment $segment, $length flops"
}
puts "scan stitch: $flops flops in $segments segments, [expr {$latches + $segments}] lockup latches"
