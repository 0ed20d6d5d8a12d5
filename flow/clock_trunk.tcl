# core clock trunk, fixed on the rows once the grid is built, ahead of the spare cells and placement
source [file join [file dirname [info script]] clock_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# places taken: placed cells, macros with their halos and placement blockages
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { lappend taken [plan_box $inst] }
}
foreach blockage [$block getBlockages] {
  lappend taken [plan_rect [$blockage getBBox]]
}

proc site_free {box taken} {
  lassign $box x0 y0 x1 y1
  foreach other $taken {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} { return 0 }
  }
  return 1
}

# the free place on the rows nearest a point, searched row by row outwards
proc trunk_site {x y width taken} {
  set block [ord::get_db_block]
  set candidates {}
  foreach row [$block getRows] {
    lassign [plan_box $row] x0 y0 x1 y1
    set outside [expr {max(0.0, $x0 - $x, $x - $x1)}]
    lappend candidates [list [expr {abs(($y0 + $y1) / 2.0 - $y) + $outside}] $row]
  }
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 39] {
    set row [lindex $candidate 1]
    lassign [plan_box $row] x0 y0 x1 y1
    set pitch [ord::dbu_to_microns [[$row getSite] getWidth]]
    set start [expr {$x0 + round((min(max($x - $width / 2.0, $x0), $x1 - $width) - $x0) / $pitch) * $pitch}]
    for {set step 0} {$step < 200} {incr step} {
      foreach left [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
        if {$left < $x0 || $left + $width > $x1} continue
        set box [list [expr {$left - $pitch}] $y0 [expr {$left + $width + $pitch}] $y1]
        if {[site_free $box $taken]} { return [list $left $y0 [$row getOrient]] }
      }
    }
  }
  error "clock trunk: no free row near $x $y"
}

set plan [clock_plan]
set ndr [odb::dbTechNonDefaultRule_create $block CLOCK_TRUNK]
set tech [ord::get_db_tech]
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  set rule [odb::dbTechLayerRule_create $ndr $layer]
  $rule setWidth [expr {2 * [$layer getWidth]}]
  $rule setSpacing [expr {2 * [$layer getSpacing]}]
}

set clock_net [[$block findBTerm clk] getNet]
$clock_net setSigType CLOCK
foreach node $plan {
  lassign $node name cell x y parent kind region
  set master [$db findMaster $cell]
  set width [ord::dbu_to_microns [$master getWidth]]
  lassign [trunk_site $x $y $width $taken] left bottom orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
  $inst setPlacementStatus FIRM
  lappend taken [plan_box $inst]

  # the tree builder extends the taps' nets, and leaves the rest as they are
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$kind in {trunk lane gates}} { $net setNonDefaultRule $ndr }
  [$inst findITerm X] connect $net
  if {$parent eq "port"} {
    [$inst findITerm A] connect $clock_net
  } else {
    [$inst findITerm A] connect [node_net $parent]
  }
  if {$kind eq "lane"} {
    set lane [$block findInst $region]
    set pin [$lane findITerm clk]
    $pin disconnect
    $pin connect $net
  }
  puts [format "clock trunk: %s %s at %.2f %.2f from %s" $name $cell $left $bottom $parent]
}

# held from repair and the tree builder once every node is wired
foreach node $plan {
  lassign $node name cell x y parent kind region
  [$block findInst $name] setDoNotTouch 1
  if {$kind in {trunk lane gates}} { [node_net $name] setDoNotTouch 1 }
}
