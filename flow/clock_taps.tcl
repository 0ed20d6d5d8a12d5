# every sink of the core clock's pin moves to the tap of its region, once the cells have a place; the
# scan chains are stitched after this, so that a chain that passes from one tap to another gets a lockup
# latch there
source [file join [file dirname [info script]] clock_plan.tcl]

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set taps {}
set gate_feed ""
set macro_tap ""
set parents [dict create]
foreach node [clock_plan] {
  lassign $node name cell x y parent kind region
  if {$kind eq "tap"} { lappend taps [list [node_net $name] $region] }
  if {$kind eq "macro"} { set macro_tap [node_net $name] }
  dict set parents ${name}_net $parent
  if {$kind eq "gates"} { set gate_feed $name }
}

set moved [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clk_trunk_* [$inst getName]]} continue
  lassign [plan_centre [plan_box $inst]] x y
  set target ""
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set target $macro_tap
  } else {
    set best -1
    foreach tap $taps {
      lassign $tap net region
      lassign $region x0 y0 x1 y1
      set distance [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set target $net
      }
    }
  }
  $iterm disconnect
  $iterm connect $target
  dict incr moved [$target getName]
}
dict for {name count} $moved { puts "clock taps: $name $count sinks" }

# A clock gate takes the clock from the net that feeds its tap, beside the tap's own buffer, or from the
# level's feed for gates where the plan has one, so that the registers behind it are not a gate's delay
# and a second tree later than the tap's own.
foreach tap $taps {
  set net [lindex $tap 0]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match *lgcp* [[$inst getMaster] getName]]} continue
    set feed [node_net [expr {$gate_feed ne "" ? $gate_feed : [dict get $parents [$net getName]]}]]
    $iterm disconnect
    $feed setDoNotTouch 0
    $iterm connect $feed
    $feed setDoNotTouch 1
    puts "clock taps: [$inst getName] from [$feed getName]"
  }
}
