# Each group of registers below a tap or a clock gate waits for the latest group: at the top, the lanes'
# registers, a lane's pin arrival plus the mean latency behind its pin (LANE_LATENCY, from the routed
# lane). A group that is early by more than CLOCK_DELAY_TOLERANCE gets delay cells ahead of its tap, the
# SRAMs' tap SRAM_CLOCK_LEAD ahead of the registers. Arrivals are taken from a global route, since the
# placement estimate reads the trunk's wide upper-layer runs several times slower than they are.
source [file join [file dirname [info script]] clock_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set tolerance $::env(CLOCK_DELAY_TOLERANCE)
set lead $::env(SRAM_CLOCK_LEAD)
set lane_latency [expr {[info exists ::env(LANE_LATENCY)] ? $::env(LANE_LATENCY) : 0.0}]
set plan [clock_plan]

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# The tree builder can hang more than the fanout limit of eight on a tap's own net. Such a net gets a
# level of buffers, each driving a run of its loads in order along the strip.
foreach node $plan {
  lassign $node name cell x y parent kind region
  if {$kind ni {tap macro}} continue
  set loads [loads_of [node_net $name]]
  if {[llength $loads] <= 8} continue
  set entries {}
  foreach iterm $loads { lappend entries [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
  set entries [lsort -integer -index 0 $entries]
  set count [expr {([llength $entries] + 7) / 8}]
  set size [expr {([llength $entries] + $count - 1) / $count}]
  for {set start 0} {$start < [llength $entries]} {incr start $size} {
    set part [lrange $entries $start [expr {$start + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $part {
      set iterm [lindex $entry 1]
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lassign [[$iterm getInst] getLocation] px py
      incr sum_x $px
      incr sum_y $py
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $part]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $part]}]]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location -buffer_name clk_split \
      -net_name clk_split
  }
  puts "clock delays: $name drove [llength $loads] loads, now $count buffers"
}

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

# groups: node, pins below it, offset added to their mean, lead wanted ahead of the target; a tap that
# serves no register is left out
set groups {}
foreach node $plan {
  lassign $node name cell x y parent kind region
  switch $kind {
    tap   { set group [list $name [clock_sinks [node_net $name]] 0.0 0.0] }
    macro { set group [list $name [clock_sinks [node_net $name]] 0.0 $lead] }
    lane  { set group [list $name [get_pins $region/clk] $lane_latency 0.0] }
    default { set group {} }
  }
  if {[llength $group] && [llength [lindex $group 1]]} {
    lappend groups $group
  } elseif {[llength $group]} {
    puts "clock delays: $name serves no register"
  }
  if {$kind ni {trunk lane gates}} continue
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
set means [dict create]
foreach group $groups {
  lassign $group name pins offset wanted
  set mean [expr {[mean_arrival $pins] + $offset}]
  dict set means $name $mean
  puts [format "clock delays: %-18s %4d pins  mean %.3f ns as built" $name [llength $pins] $mean]
  set target [expr {max($target, $mean + $wanted)}]
}
puts [format "clock delays: target %.3f ns" $target]

# Delay cells, each with its delay in place at the slow corner, which every step that uses one measures
# again. A group's node itself can also be made one size weaker or stronger, for steps finer than a cell.
set delays [dict create sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_2 0.15]
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set size_step 0.03

# a delay cell ahead of a group's node, or ahead of a gate's clock pin
proc add_delay {name cell} {
  set block [ord::get_db_block]
  set node [$block findInst $name]
  set pin [expr {[$node findITerm A] ne "NULL" ? "A" : "CLK"}]
  set net [[$node findITerm $pin] getNet]
  $node setDoNotTouch 0
  $net setDoNotTouch 0
  lassign [$node getLocation] x y
  set added [insert_buffer -buffer_cell $cell -load_pins [list $name/$pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clk_delay -net_name clk_delayed]
  set added [$block findInst [get_name $added]]
  $added setDoNotTouch 1
  if {[string match clk_* $name]} { $node setDoNotTouch 1 }
  if {[string match clk_trunk_* [$net getName]] || [string match clk_lane_* [$net getName]]} { $net setDoNotTouch 1 }
  return $added
}

# a delay cell taken out, its loads back on the net that feeds it
proc drop_delay {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  set held [$input isDoNotTouch]
  $input setDoNotTouch 0
  $cell setDoNotTouch 0
  odb::dbInst_destroy $cell
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    set load_held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $load_held
  }
  odb::dbNet_destroy $output
  $input setDoNotTouch $held
}

proc swap_cell {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

set inserted [dict create]
set added 0
for {set round 0} {$round < 12} {incr round} {
  set steps {}
  foreach group $groups {
    lassign $group name pins offset wanted
    set deficit [expr {$target - $wanted - [dict get $means $name]}]
    if {abs($deficit) <= $tolerance} continue

    # the step whose expected outcome lies nearest the target, and nearer than doing nothing; a cell that
    # would leave the group late by more than the tolerance is not taken
    set best [list none {} [expr {abs($deficit)}]]
    set node [$block findInst $name]
    set master [[$node getMaster] getName]
    if {$deficit > 0} {
      dict for {cell delay} $delays {
        set left [expr {$deficit - $delay}]
        if {$left >= -$tolerance && abs($left) < [lindex $best 2]} { set best [list add $cell [expr {abs($left)}]] }
      }
      set weaker [lsearch $sizes $master]
      if {$weaker > 0 && [string match clk_* $name] && abs($deficit - $size_step) < [lindex $best 2]} {
        set best [list size [lindex $sizes [expr {$weaker - 1}]] [expr {abs($deficit - $size_step)}]]
      }
    } else {
      if {[dict exists $inserted $name] && [llength [dict get $inserted $name]]} {
        set last [lindex [dict get $inserted $name] end]
        set delay [dict get $delays [[$last getMaster] getName]]
        if {abs($deficit + $delay) < [lindex $best 2]} { set best [list drop $last [expr {abs($deficit + $delay)}]] }
        dict for {cell shorter} $delays {
          set left [expr {$deficit + $delay - $shorter}]
          if {$shorter < $delay && abs($left) < [lindex $best 2]} { set best [list shorten [list $last $cell] [expr {abs($left)}]] }
        }
      }
      set stronger [lsearch $sizes $master]
      if {$stronger >= 0 && $stronger < [llength $sizes] - 1 && [string match clk_* $name]
          && abs($deficit + $size_step) < [lindex $best 2]} {
        set best [list size [lindex $sizes [expr {$stronger + 1}]] [expr {abs($deficit + $size_step)}]]
      }
    }
    lassign $best action argument
    switch $action {
      none { continue }
      add {
        dict lappend inserted $name [add_delay $name $argument]
        incr added
      }
      drop {
        drop_delay $argument
        dict set inserted $name [lrange [dict get $inserted $name] 0 end-1]
        incr added -1
      }
      size { swap_cell $node $argument }
      shorten { swap_cell {*}$argument }
    }
    lappend steps [list $name $action $argument $deficit]
  }
  if {![llength $steps]} break
  route_estimate

  # each cell's delay as the step just taken shows it
  foreach step $steps {
    lassign $step name action argument deficit
    foreach group $groups {
      if {[lindex $group 0] ne $name} continue
      lassign $group name pins offset wanted
      set mean [expr {[mean_arrival $pins] + $offset}]
      set change [expr {$mean - [dict get $means $name]}]
      dict set means $name $mean
      if {$action eq "add" && $change > 0.02} { dict set delays $argument $change }
    }
  }
  foreach group $groups {
    lassign $group name pins offset wanted
    dict set means $name [expr {[mean_arrival $pins] + $offset}]
  }
}

foreach group $groups {
  lassign $group name pins offset wanted
  puts [format "clock delays: %-18s %4d pins  mean %.3f ns, %+.3f from the target" $name [llength $pins] \
    [dict get $means $name] [expr {[dict get $means $name] + $wanted - $target}]]
}
puts "clock delays: $added cells"

# the tree builder can take the rule off a trunk net that feeds a gate, so the trunk gets it again, and no
# trunk net may drive more than the fanout limit
set rule [$block findNonDefaultRule CLOCK_TRUNK]
foreach node $plan {
  lassign $node name cell x y parent kind region
  set net [[[$block findInst $name] findITerm X] getNet]
  if {$kind in {trunk lane gates}} { $net setNonDefaultRule $rule }
  if {[llength [loads_of $net]] > 8} { error "clock delays: $name drives [llength [loads_of $net]] loads" }
}
