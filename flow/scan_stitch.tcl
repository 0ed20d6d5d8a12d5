set ::block [ord::get_db_block]
set db [ord::get_db]
set segments [expr {[info exists ::env(SCAN_SEGMENTS)] ? $::env(SCAN_SEGMENTS) : 4}]
set ::latch_master [$db findMaster sg13g2_dllrq_1]
set ::tie_master [$db findMaster sg13g2_tiehi]
set flop_master [$db findMaster sg13g2_dfrbpq_1]
set ::latch_count 0

# the synchronizers name their first stage stage1
set ::first_stage {*.stage1*}

proc net_of {inst pin} { return [[$inst findITerm $pin] getNet] }

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "scan stitch: net $name exists" }
  return $net
}

# a tie cell or net left without loads once the RTL's scan constants are taken off
proc drop_if_unused {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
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
      set inputs {}
      foreach other [$driver getITerms] {
        if {[$other isInputSignal]} { lappend inputs [$other getNet] }
      }
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
        foreach input $inputs { drop_if_unused $input }
      }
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

# a cell whose reset is tied off (RESET_B high), placed for the legalizer to settle
proc add_tied {name master x y} {
  set cell [odb::dbInst_create $::block $master $name]
  set tie [odb::dbInst_create $::block $::tie_master ${name}_tie]
  foreach inst [list $cell $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set high [new_net ${name}_reset_b]
  [$tie findITerm L_HI] connect $high
  [$cell findITerm RESET_B] connect $high
  return $cell
}

proc add_latch {name after gate {x ""} {y ""}} {
  if {$x eq ""} { lassign [$after getLocation] x y }
  set latch [add_tied $name $::latch_master $x $y]
  [$latch findITerm GATE_N] connect $gate
  [$latch findITerm D] connect [output_net $after Q]
  incr ::latch_count
  return $latch
}

proc pin_place {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# nearest neighbour first, from a starting point; returns the order and the point where it ends
proc by_place {flops x y} {
  set left {}
  foreach inst $flops { lappend left [list {*}[$inst getLocation] $inst] }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return [list $order $x $y]
}

# flops grouped by the net on their clock pin, largest group first
proc by_branch {flops} {
  set groups {}
  foreach inst $flops { dict lappend groups [[net_of $inst CLK] getName] $inst }
  return [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} [dict values $groups]]
}

# the same groups from west to east by their mean place, since each clock tap serves one stretch of the
# strip
proc by_branch_west_to_east {flops} {
  set entries {}
  foreach group [by_branch $flops] {
    set sum 0
    foreach inst $group { incr sum [lindex [$inst getLocation] 0] }
    lappend entries [list [expr {$sum / [llength $group]}] $group]
  }
  return [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
}

# A chain's share starts on the core clock's branches. Its input is timed against the core clock in the
# functional modes, so a chain that began on the register port's flops began with a crossing, whose
# budget counts from the core tree's latency.
proc core_first {groups} {
  set port_clock [[$::block findBTerm reg_clk] getNet]
  set core {}
  set other {}
  foreach group $groups {
    if {[net_of [lindex $group 0] CLK] eq $port_clock} { lappend other $group } else { lappend core $group }
  }
  return [concat $core $other]
}

# Every run of one branch ends in a lockup latch. A synchronizer's first stage must not feed it, since
# the crossing check allows that stage no load but the next stage, so the run ends on another flop.
proc settle_runs {flops} {
  set result {}
  set run {}
  foreach inst [concat $flops [list ""]] {
    if {$run ne "" && ($inst eq "" || [net_of $inst CLK] ne [net_of [lindex $run end] CLK])} {
      for {set index [expr {[llength $run] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::first_stage [[lindex $run $index] getName]]} break
      }
      if {$index < 0} { error "scan stitch: a run of first stages at [[lindex $run 0] getName]" }
      lappend result {*}[lreplace $run $index $index] [lindex $run $index]
      set run {}
    }
    lappend run $inst
  }
  return $result
}

# SCD of each flop in turn from the input net, with a lockup latch (sg13g2_dllrq_1, RESET_B tied high)
# after each change of branch, gated by the launching branch; returns the last flop
proc stitch {name flops input} {
  set previous ""
  set count 0
  foreach flop $flops {
    if {$previous eq ""} {
      set net $input
    } elseif {[net_of $previous CLK] ne [net_of $flop CLK]} {
      set latch [add_latch scan_lockup_${name}_$count $previous [net_of $previous CLK]]
      set net [output_net $latch Q]
      incr count
    } else {
      set net [output_net $previous Q]
    }
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $net
    set previous $flop
  }
  return $previous
}

set flops {}
foreach inst [$::block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set lanes {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} { lappend lanes $inst }
}
set lanes [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $lanes]

if {[llength $lanes] == 0} {

  # partition: branches in turn, cut into segments of equal length (+-1)
  lassign [pin_place scan_in\[0\]] x y
  set order {}
  foreach group [by_branch $flops] {
    lassign [by_place $group $x $y] group x y
    lappend order {*}$group
  }
  set lane_clock [[$::block findBTerm clk] getNet]
  set start 0
  for {set segment 0} {$segment < $segments} {incr segment} {
    set length [expr {[llength $order] / $segments + ($segment < [llength $order] % $segments ? 1 : 0)}]
    set chain [settle_runs [lrange $order $start [expr {$start + $length - 1}]]]
    incr start $length
    set last [stitch $segment $chain [port_net scan_in\[$segment\]]]

    # The closing latch is on the lane clock and stands at the scan_out pin, so that its half-period
    # path to the top stays short.
    set box [[lindex [[$::block findBTerm scan_out\[$segment\]] getBPins] 0] getBBox]
    set y [expr {min([$box yMin], [[$::block getCoreArea] yMax] - [ord::microns_to_dbu 3.78])}]
    set latch [add_latch scan_lockup_${segment}_end $last $lane_clock [$box xMin] $y]
    [$latch findITerm Q] connect [port_net scan_out\[$segment\]]
    puts "scan stitch: segment $segment, $length flops"
  }

} else {

  # top: flops branch by branch, west to east, cut into shares of equal size (+-1); the shares are handed
  # to the chains from west to east by their mean place, chain 4i + j running into segment j of lane i
  set chains [expr {[llength $lanes] * $segments}]
  set order {}
  foreach group [by_branch_west_to_east $flops] {
    set entries {}
    foreach inst $group { lappend entries [list [lindex [$inst getLocation] 0] $inst] }
    foreach entry [lsort -integer -index 0 $entries] { lappend order [lindex $entry 1] }
  }
  set shares {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {[llength $order] / $chains + ($chain < [llength $order] % $chains ? 1 : 0)}]
    set share [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    set sum 0
    foreach inst $share { incr sum [lindex [$inst getLocation] 0] }
    lappend shares [list [expr {$sum / $length}] $share]
  }
  set shares [lsort -integer -index 0 $shares]

  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [pin_place scan_in\[$chain\]] x y
    set share {}
    foreach group [core_first [by_branch [lindex $shares $chain 1]]] {
      lassign [by_place $group $x $y] group x y
      lappend share {*}$group
    }
    set length [llength $share]
    set last [stitch $chain [settle_runs $share] [port_net scan_in\[$chain\]]]

    # into the lane through a lockup latch on the last flop's branch, placed beside that flop so that
    # the branch's clock stays local; the wire to the lane's pin is on the latch's output
    set lane [lindex $lanes [expr {$chain / $segments}]]
    set segment [expr {$chain % $segments}]
    set lane_input [$lane findITerm scan_in\[$segment\]]
    set latch [add_latch scan_lockup_${chain}_lane $last [net_of $last CLK]]
    set constant [$lane_input getNet]
    $lane_input disconnect
    drop_if_unused $constant
    $lane_input connect [output_net $latch Q]

    # Back from the lane through a flop beside the scan_out pin. The lane's closing latch opens on the
    # falling edge, which leaves too little of the period for the wire across the block and the tester's
    # 20 ns, so the port is driven from the rising edge.
    set lane_output [$lane findITerm scan_out\[$segment\]]
    set unused [$lane_output getNet]
    $lane_output disconnect
    drop_if_unused $unused
    set returning [new_net scan_out_${chain}_lane]
    $lane_output connect $returning
    set flop [add_tied scan_out_flop_$chain $flop_master {*}[pin_place scan_out\[$chain\]]]
    [$flop findITerm CLK] connect [[$::block findBTerm clk] getNet]
    [$flop findITerm D] connect $returning
    [$flop findITerm Q] connect [port_net scan_out\[$chain\]]
    puts "scan stitch: chain $chain, $length flops, into [$lane getName] segment $segment"
  }
}
puts "scan stitch: [llength $flops] flops, $::latch_count lockup latches"

# the new latches, flops and ties join the supply nets
global_connect
