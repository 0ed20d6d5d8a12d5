# Each group of registers below a tap waits for the latest group: at the top, the lanes' registers, a lane's
# pin arrival plus the mean latency behind its pin (LANE_LATENCY, from the routed lane). A group that is
# early by more than CLOCK_DELAY_TOLERANCE gets delay cells ahead of its tap, the SRAMs' tap to
# SRAM_CLOCK_LEAD ahead of the registers. Arrivals are taken from a global route, since the placement
# estimate reads the trunk's wide upper-layer runs several times slower than they are.
source [file join [file dirname [info script]] clock_plan.tcl]

set block [ord::get_db_block]
set tolerance $::env(CLOCK_DELAY_TOLERANCE)
set lead $::env(SRAM_CLOCK_LEAD)
set lane_latency [expr {[info exists ::env(LANE_LATENCY)] ? $::env(LANE_LATENCY) : 0.0}]

# delay cells and their delay at the slow corner into a light load
set ladder {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.32 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.10}

# register and macro clock pins below a net, through buffers, inverters and clock gates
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
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / [llength $pins]}
}

proc route_estimate {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# groups: node, pins below it, offset added to their mean, lead wanted ahead of the target
set groups {}
foreach node [clock_plan] {
  lassign $node name cell x y parent kind region
  switch $kind {
    tap   { lappend groups [list $name [clock_sinks [node_net $name]] 0.0 0.0] }
    macro { lappend groups [list $name [clock_sinks [node_net $name]] 0.0 $lead] }
    lane  { lappend groups [list $name [get_pins $region/clk] $lane_latency 0.0] }
  }
  if {$kind ni {trunk lane}} continue
  foreach iterm [[node_net $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *lgcp* [[$inst getMaster] getName]]} {
      lappend groups [list [$inst getName] [clock_sinks [[$inst findITerm GCLK] getNet]] 0.0 0.0]
    }
  }
}

set_global_routing_layer_adjustment $::env(CLOCK_ROUTING_LAYERS) 0.3
set_routing_layers -signal $::env(CLOCK_ROUTING_LAYERS)
route_estimate
set target 0.0
foreach group $groups {
  lassign $group name pins offset wanted
  set mean [expr {[mean_arrival $pins] + $offset}]
  puts [format "clock delays: %-18s %4d pins  mean %.3f ns as built" $name [llength $pins] $mean]
  set target [expr {max($target, $mean + $wanted)}]
}
puts [format "clock delays: target %.3f ns" $target]

set added 0
set inserted [dict create]
for {set round 0} {$round < 10} {incr round} {
  set changed 0
  foreach group $groups {
    lassign $group name pins offset wanted
    set deficit [expr {$target - $wanted - [mean_arrival $pins] - $offset}]

    # a group that came out late takes its last delay cell one step down the ladder
    if {$deficit < -$tolerance && [dict exists $inserted $name]} {
      set cell [lindex [dict get $inserted $name] end]
      set step [expr {[lsearch $ladder [[$cell getMaster] getName]] + 2}]
      if {$step < [llength $ladder]} {
        $cell setDoNotTouch 0
        $cell swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
        $cell setDoNotTouch 1
        incr changed
      }
      continue
    }
    if {$deficit <= $tolerance} continue

    # the cell that brings the group nearest the target, if any brings it nearer
    set choice ""
    set best $deficit
    foreach {cell delay} $ladder {
      if {abs($deficit - $delay) < $best} {
        set choice $cell
        set best [expr {abs($deficit - $delay)}]
      }
    }
    if {$choice eq ""} continue
    set node [$block findInst $name]
    set pin [expr {[$node findITerm A] ne "NULL" ? "A" : "CLK"}]
    set net [[$node findITerm $pin] getNet]
    $node setDoNotTouch 0
    $net setDoNotTouch 0
    lassign [$node getLocation] x y
    set cell [insert_buffer -buffer_cell $choice -load_pins [list $name/$pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clk_delay \
      -net_name clk_delayed]
    set_dont_touch $cell
    dict lappend inserted $name [$block findInst [get_name $cell]]
    if {[string match clk_* $name]} { $node setDoNotTouch 1 }
    if {[string match clk_trunk_* [$net getName]] || [string match clk_lane_* [$net getName]]} { $net setDoNotTouch 1 }
    incr added
    incr changed
  }
  if {!$changed} break
  route_estimate
}

foreach group $groups {
  lassign $group name pins offset wanted
  puts [format "clock delays: %-18s %4d pins  mean %.3f ns, %+.3f from the target" $name [llength $pins] \
    [expr {[mean_arrival $pins] + $offset}] [expr {[mean_arrival $pins] + $offset + $wanted - $target}]]
}
puts "clock delays: $added cells"

# the tree builder can take the rule off a trunk net that feeds a gate, so the trunk gets it again
set rule [$block findNonDefaultRule CLOCK_TRUNK]
foreach node [clock_plan] {
  lassign $node name cell x y parent kind region
  if {$kind in {trunk lane}} { [node_net $name] setNonDefaultRule $rule }
}
