# The core clock's trunk at each level, planned from the floorplan. Each node is a buffer at a fixed
# place; its output net carries its name with _net added (a net may not share an instance's name in the
# netlist). A tap is a node whose net the tree builder extends to the
# sinks of its region. The plan is a list of {name cell x y parent kind region}, where the parent is
# a node or "port", kind is trunk, lane, tap, macro or gates (the node that feeds the clock gates), and
# region is {x0 y0 x1 y1} in microns for a tap.

proc plan_rect {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

proc plan_box {object} {
  plan_rect [$object getBBox]
}

proc plan_centre {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

proc node_net {name} {
  [ord::get_db_block] findNet ${name}_net
}

proc clock_plan {} {
  set block [ord::get_db_block]
  lassign [plan_rect [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set port_pins [[$block findBTerm clk] getBPins]
  lassign [plan_centre [plan_box [lindex $port_pins 0]]] port_x port_y
  set lanes {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "tbims_lane"} { lappend lanes [list [lindex [plan_box $inst] 0] $inst] }
    if {[string match RM_IHPSG13_* $master]} { lappend macros $inst }
  }
  if {[llength $lanes]} {
    return [top_plan $core_x0 $core_y0 $core_x1 $core_y1 $port_x $port_y \
      [lmap entry [lsort -real -index 0 $lanes] { lindex $entry 1 }] $macros]
  }
  lane_plan $core_x0 $core_y0 $core_x1 $core_y1 $port_x $port_y $macros
}

# Top: from the pin in the middle of the south edge, one run west and one east along the south channel
# to a point halfway between the clock pins of each pair of lanes, from where two equal runs reach the
# two pins. The top's register groups hang off the same points: the south channel under each lane, the
# north channel over each lane (up the channel between the lanes of a pair), the west and east columns,
# and the centre region with the working set, which has a tap of its own for the SRAMs.
proc top_plan {core_x0 core_y0 core_x1 core_y1 port_x port_y lanes macros} {
  set boxes [lmap lane $lanes { plan_box $lane }]
  set pins [lmap lane $lanes { plan_centre [plan_box [$lane findITerm clk]] }]
  set lane_y0 [lindex $boxes 0 1]
  set lane_y1 [lindex $boxes 0 3]
  set south_y [expr {($core_y0 + $lane_y0) / 2.0}]
  set north_y [expr {($lane_y1 + $core_y1) / 2.0}]
  set middle_y [expr {($lane_y0 + $lane_y1) / 2.0}]

  # region edges: halfway across each channel between lanes and beside the centre region
  set edges [list $core_x0]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lappend edges [expr {([lindex $left 2] + [lindex $right 0]) / 2.0}]
  }
  lappend edges $core_x1
  set west_x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2.0}]
  set east_x [expr {([lindex $pins 2 0] + [lindex $pins 3 0]) / 2.0}]
  set west_channel [expr {([lindex $boxes 0 2] + [lindex $boxes 1 0]) / 2.0}]
  set east_channel [expr {([lindex $boxes 2 2] + [lindex $boxes 3 0]) / 2.0}]

  # repeaters at most some 800 um apart keep each run's delay to its drivers rather than its wire
  set plan {}
  lappend plan [list clk_trunk_root sg13g2_buf_16 $port_x [expr {$core_y0 + 4.0}] port trunk {}]
  foreach side {west east} point [list $west_x $east_x] channel [list $west_channel $east_channel] {
    lappend plan [list clk_trunk_${side}_run sg13g2_buf_16 [expr {($port_x + $point) / 2.0}] $south_y clk_trunk_root trunk {}]
    lappend plan [list clk_trunk_$side sg13g2_buf_16 $point $south_y clk_trunk_${side}_run trunk {}]
    lappend plan [list clk_trunk_${side}_up sg13g2_buf_16 $channel $south_y clk_trunk_$side trunk {}]
    lappend plan [list clk_trunk_north_$side sg13g2_buf_16 $channel $north_y clk_trunk_${side}_up trunk {}]
  }
  foreach index {0 1 2 3} lane $lanes pin $pins box $boxes {
    set side [expr {$index < 2 ? "west" : "east"}]
    lassign $pin pin_x pin_y
    lassign $box x0 y0 x1 y1
    set region_x0 [expr {$index == 0 ? [lindex $boxes 0 0] : [lindex $edges $index]}]
    set region_x1 [expr {$index == 3 ? [lindex $boxes 3 2] : [lindex $edges [expr {$index + 1}]]}]
    if {$index == 1} { set region_x1 $x1 }
    if {$index == 2} { set region_x0 $x0 }
    lappend plan [list clk_lane_$index sg13g2_buf_16 $pin_x [expr {$y0 - 10.0}] clk_trunk_$side lane [$lane getName]]
    lappend plan [list clk_tap_south_$index sg13g2_buf_8 [expr {($x0 + $x1) / 2.0}] $south_y clk_trunk_$side tap \
      [list $region_x0 $core_y0 $region_x1 $y0]]
    lappend plan [list clk_tap_north_$index sg13g2_buf_8 [expr {($x0 + $x1) / 2.0}] $north_y clk_trunk_north_$side tap \
      [list $region_x0 $y1 $region_x1 $core_y1]]
  }
  set lane0_x0 [lindex $boxes 0 0]
  set lane3_x1 [lindex $boxes 3 2]
  lappend plan [list clk_tap_west sg13g2_buf_8 [expr {($core_x0 + $lane0_x0) / 2.0}] $north_y clk_trunk_north_west tap \
    [list $core_x0 $core_y0 $lane0_x0 $core_y1]]
  lappend plan [list clk_tap_east sg13g2_buf_8 [expr {($lane3_x1 + $core_x1) / 2.0}] $south_y clk_trunk_east tap \
    [list $lane3_x1 $core_y0 $core_x1 $core_y1]]
  set centre [list [lindex $boxes 1 2] $core_y0 [lindex $boxes 2 0] $core_y1]
  # the centre region's taps and its eight clock gates each have a feed of their own beside the root, so
  # that no trunk net drives more than the fanout limit of eight
  lappend plan [list clk_trunk_centre sg13g2_buf_16 $port_x [expr {$core_y0 + 4.0}] clk_trunk_root trunk {}]
  lappend plan [list clk_trunk_gates sg13g2_buf_16 $port_x [expr {$core_y0 + 4.0}] clk_trunk_root gates {}]
  lappend plan [list clk_tap_centre sg13g2_buf_16 $port_x $middle_y clk_trunk_centre tap $centre]
  lappend plan [list clk_tap_sram sg13g2_buf_8 $port_x [expr {$middle_y - 20.0}] clk_trunk_centre macro $centre]
  return $plan
}

# Lane: from the pin at the foot of the logic column, one run up the column to the corner where the
# band between the banks meets it, which is near the middle of the lane's registers, and a tap there.
# The banks have a tap of their own, so that they can be clocked ahead of the registers.
proc lane_plan {core_x0 core_y0 core_x1 core_y1 port_x port_y macros} {
  set bank_x1 [tcl::mathfunc::max {*}[lmap macro $macros { lindex [plan_box $macro] 2 }]]
  set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
  set plan {}
  lappend plan [list clk_trunk_root sg13g2_buf_16 $port_x [expr {$core_y0 + 4.0}] port trunk {}]
  lappend plan [list clk_tap_core sg13g2_buf_16 [expr {$bank_x1 + 40.0}] $middle_y clk_trunk_root tap \
    [list $core_x0 $core_y0 $core_x1 $core_y1]]
  lappend plan [list clk_tap_sram sg13g2_buf_8 [expr {$bank_x1 + 40.0}] [expr {$middle_y - 20.0}] clk_trunk_root macro \
    [list $core_x0 $core_y0 $core_x1 $core_y1]]
  return $plan
}
