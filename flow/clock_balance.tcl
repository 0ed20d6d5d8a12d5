# The top's groups are balanced against the lanes' registers at the clock tree, from a global route. On
# the routed top, each lane whose registers see the core clock earlier than the top's registers by more
# than CLOCK_BALANCE_TOLERANCE gets delay buffers at its clock pin as a trim, and one that sees it later
# loses a delay cell ahead of its driver. A lane still outside the tolerance has its driver and that delay
# cell resized. Only the nets that change are routed again.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
source [file join [file dirname [info script]] corner_parasitics.tcl]
set spef [file rootname $::env(DATABASE)]_balance.spef
write_corner_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef
source [file join [file dirname [info script]] mean_latency.tcl]

set block [ord::get_db_block]
set lane_latency $::env(LANE_LATENCY)
set top [mean_latency clk]
puts [format "clock balance: top registers %.3f ns, lane registers %.3f ns after the lane's clock pin" \
  $top $lane_latency]

# at another corner the balance as built is only measured
if {[info exists ::env(CLOCK_BALANCE_MEASURE)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tbims_lane"} continue
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts [format "clock balance: %s registers %+.3f ns from the top's as built, %s corner" [$inst getName] \
      [expr {$lane_latency + $arrival - $top}] $::env(CLOCK_BALANCE_MEASURE)]
  }
  exit
}
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

# what each net connects before the change
set connections [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# every placed cell held where it is, so that only the new buffers are placed
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental
set touched {}
set resized {}

# The top's taps are balanced at the tree from a global route too, and the routed wires can leave a tap's
# registers early or late by more than TAP_BALANCE_TOLERANCE against the top's mean. An early tap gets up to
# two delay cells ahead of it, each the one whose delay at the tree comes nearest its lag if that brings it
# nearer, and a late one is made stronger while that helps. The top's mean is then taken again for the lanes.
proc clock_sinks {net} {
  set pins {}
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {buf|inv|lgcp|dlygate} $master] && ![string match *df* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
        }
        continue
      }
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc tap_offset {pins top} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / [llength $pins] - $top}
}

set tap_tolerance $::env(TAP_BALANCE_TOLERANCE)
set tap_delays {sg13g2_buf_2 0.15 sg13g2_dlygate4sd1_1 0.28 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd3_1 0.66}
set tap_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach tap [$block getInsts] {
  set name [$tap getName]
  if {![string match clk_tap_* $name] || $name eq "clk_tap_sram"} continue
  set pins [clock_sinks [[$tap findITerm X] getNet]]
  if {![llength $pins]} continue
  set offset [tap_offset $pins $top]
  puts [format "clock balance: %s %d pins %+.3f ns from the top's registers as built" $name [llength $pins] $offset]
  for {set added 0} {$offset < -$tap_tolerance && $added < 2} {incr added} {
    set choice ""
    set nearest [expr {abs($offset)}]
    dict for {cell delay} $tap_delays {
      if {abs($offset + $delay) < $nearest} {
        set choice $cell
        set nearest [expr {abs($offset + $delay)}]
      }
    }
    if {$choice ne ""} {
      set feed [[$tap findITerm A] getNet]
      $tap setDoNotTouch 0
      $feed setDoNotTouch 0
      lassign [$tap getLocation] x y
      set cell [insert_buffer -buffer_cell $choice -load_pins [list $name/A] \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 4.0}]] \
        -buffer_name ${name}_trim$added -net_name ${name}_trimmed$added]
      set cell [$block findInst [get_name $cell]]
      $cell setDoNotTouch 1
      $tap setDoNotTouch 1
      $feed setDoNotTouch 1
      lappend touched [$feed getName] [[[$cell findITerm X] getNet] getName]
      set offset [tap_offset $pins $top]
      puts [format "clock balance: %s gets %s, registers %+.3f ns from the top's" $name $choice $offset]
    }
    if {$choice eq ""} break
  }
  while {$offset > $tap_tolerance} {
    set master [[$tap getMaster] getName]
    set index [lsearch $tap_sizes $master]
    if {$index < 0 || $index == [llength $tap_sizes] - 1} break
    $tap setDoNotTouch 0
    $tap swapMaster [[ord::get_db] findMaster [lindex $tap_sizes [expr {$index + 1}]]]
    set now [tap_offset $pins $top]
    if {abs($now) >= abs($offset)} {
      $tap swapMaster [[ord::get_db] findMaster $master]
      $tap setDoNotTouch 1
      break
    }
    $tap setDoNotTouch 1
    $tap setPlacementStatus PLACED
    lappend resized [list $tap PLACED]
    lappend touched [[[$tap findITerm A] getNet] getName] [[[$tap findITerm X] getNet] getName]
    set offset $now
    puts [format "clock balance: %s now %s, registers %+.3f ns from the top's" $name [[$tap getMaster] getName] $offset]
  }
}
set top [mean_latency clk]
puts [format "clock balance: top registers %.3f ns after the taps' trim" $top]

# the lanes are listed first, since the trim may take out a delay cell
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tbims_lane"} { lappend lanes $inst }
}
foreach inst $lanes {
  set pin [get_pins [$inst getName]/clk]
  set early [expr {$top - $lane_latency - [get_property $pin arrival_max_rise]}]
  set added 0
  set box [[$inst findITerm clk] getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  puts [format "clock balance: %s registers %+.3f ns from the top's as built, slow corner" [$inst getName] [expr {-$early}]]
  while {$early > $tolerance && $added < 8} {
    set net [get_nets -of_objects $pin]

    # the trunk's nets are held from repair, and let go here for the trim alone
    set trunk_net [$block findNet [get_name $net]]
    set driver [$block findInst [get_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]]
    $trunk_net setDoNotTouch 0
    $driver setDoNotTouch 0
    set location [list [expr {$x + 2.4 * $added}] [expr {$y - 12.0}]]
    set cell [$block findInst [get_name [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_name $net] -location $location \
      -buffer_name [$inst getName]_clk_delay -net_name [$inst getName]_clk_delayed]]]
    set now [expr {$top - $lane_latency - [get_property $pin arrival_max_rise]}]

    # a buffer that leaves the lane further off than it was is taken out again
    if {abs($now) >= abs($early)} {
      set dropped [[$cell findITerm A] getNet]
      if {[$dropped getName] eq [$trunk_net getName]} { set dropped [[$cell findITerm X] getNet] }
      odb::dbInst_destroy $cell
      foreach iterm [$dropped getITerms] {
        $iterm disconnect
        $iterm connect $trunk_net
      }
      odb::dbNet_destroy $dropped
      lappend touched [$trunk_net getName]
      $trunk_net setDoNotTouch 1
      $driver setDoNotTouch 1
      break
    }
    $cell setDoNotTouch 1
    $trunk_net setDoNotTouch 1
    $driver setDoNotTouch 1
    set early $now
    incr added
  }

  # A lane that came out late loses the delay cell ahead of its driver, where the tree's balance put one
  # and its delay brings the lane nearer.
  set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver [$block findInst [get_name [get_cells -of_objects $driver_pin]]]
  set feed [[$driver findITerm A] getNet]
  set cell ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match clk_delay* [[$iterm getInst] getName]]} { set cell [$iterm getInst] }
  }
  if {$early < -$tolerance && $cell ne ""} {
    set delay [expr {[get_property [get_pins [$cell getName]/X] arrival_max_rise] \
      - [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
    if {abs($early + $delay) < abs($early)} {
      set input [[$cell findITerm A] getNet]
      $input setDoNotTouch 0
      $feed setDoNotTouch 0
      $cell setDoNotTouch 0
      $driver setDoNotTouch 0
      set held [lsearch -all -inline -not -exact $held $cell]
      odb::dbInst_destroy $cell
      foreach iterm [$feed getITerms] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $feed
      lappend touched [$input getName]
      $input setDoNotTouch 1
      $driver setDoNotTouch 1
      set early [expr {$top - $lane_latency - [get_property $pin arrival_max_rise]}]
      incr added -1
    }
  }

  # The balance at the tree rests on a global route, and the routed wires can leave a lane off by more
  # than the tolerance, in steps finer than a delay cell. The lane's driver and the delay cell ahead of it
  # then take, one at a time, the size of their ladder that brings the lane nearest, and a cell that
  # changes size is placed again beside its old place. A stronger cell is not always faster: a stronger
  # driver loads the delay cell ahead of it.
  set ladders {{sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}}
  set candidates [list $driver]
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match clk_delay* [[$iterm getInst] getName]]} {
      lappend candidates [$iterm getInst]
    }
  }
  for {set step 0} {$step < 4 && abs($early) > $tolerance} {incr step} {
    set best {}
    foreach cell $candidates {
      set master [[$cell getMaster] getName]
      set ladder [lindex $ladders [expr {$cell eq $driver ? 0 : 1}]]
      if {[lsearch $ladder $master] < 0} continue
      $cell setDoNotTouch 0
      foreach other $ladder {
        if {$other eq $master} continue
        $cell swapMaster [[ord::get_db] findMaster $other]
        set now [expr {$top - $lane_latency - [get_property $pin arrival_max_rise]}]
        if {abs($now) < abs($early) && ($best eq {} || abs($now) < abs([lindex $best 2]))} {
          set best [list $cell $other $now]
        }
      }
      $cell swapMaster [[ord::get_db] findMaster $master]
      $cell setDoNotTouch 1
    }
    if {$best eq {}} break
    lassign $best cell master now
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster $master]
    $cell setDoNotTouch 1
    set status [$cell getPlacementStatus]
    if {$status ne "PLACED" || [lsearch -index 0 $resized $cell] < 0} {
      lappend resized [list $cell [expr {$status eq "LOCKED" ? "PLACED" : $status}]]
    }
    $cell setPlacementStatus PLACED
    lappend touched [[[$cell findITerm A] getNet] getName] [[[$cell findITerm X] getNet] getName]
    puts [format "clock balance: %s %s now %s, registers %+.3f ns from the top's" [$inst getName] [$cell getName] \
      $master [expr {-$now}]]
    set early $now
  }
  puts [format "clock balance: %s %+d delay cells, registers %+.3f ns from the top's" [$inst getName] $added \
    [expr {-$early}]]
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach entry $resized { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
global_connect

# the nets whose pins changed lose their wires and are routed again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set now [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {[dict exists $connections [$net getName]] && [dict get $connections [$net getName]] eq $now
      && [$net getName] ni $touched} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "clock balance: $changed nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(DATABASE).balance_drc.rpt -verbose 1

write_corner_spef $spef
read_spef $spef
file delete $spef
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tbims_lane"} continue
  puts [format "clock balance: %s registers %+.3f ns from the top's after routing" [$inst getName] \
    [expr {$lane_latency + [get_property [get_pins [$inst getName]/clk] arrival_max_rise] - [mean_latency clk]}]]
}
write_db $::env(DATABASE)
