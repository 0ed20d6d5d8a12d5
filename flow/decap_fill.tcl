# decap cells in the empty stretches of the rows, ahead of the filler cells
# The rows' fill cells hold too little Activ for the kit's density rule, the decaps about a third more. They
# go in after routing, so each stretch keeps DECAP_END_SITES of plain fill at both ends, where the pins of
# its neighbours and their vias lie.
set block [ord::get_db_block]
set db [ord::get_db]
set end_sites $::env(DECAP_END_SITES)
set masters {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "decap fill: no master $name" }
  lappend masters $master
}

# everything placed, and the placement blockages, by the rows that they cover
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set first_y [lindex [lsort -integer [lmap row $rows { [$row getBBox] yMin }]] 0]
set taken [dict create]
set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { lappend boxes [$inst getBBox] }
}
foreach box $boxes {
  set y [expr {$first_y + (([$box yMin] - $first_y) / $row_height) * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# A guide's region admits only its own group's cells, so its edges end a stretch too, and a decap inside
# joins the group.
set guides {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] {
    lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    set y [expr {$first_y + (([$box yMin] - $first_y) / $row_height) * $row_height}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMin]] [list [$box xMax] [$box xMax]]
    }
  }
}

# each stretch between cells, less its ends, is filled with the widest decap that fits
set count 0
foreach row $rows {
  set box [$row getBBox]
  set orient [$row getOrient]
  set cells {}
  if {[dict exists $taken [$box yMin]]} { set cells [lsort -integer -index 0 [dict get $taken [$box yMin]]] }
  lappend cells [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach cell $cells {
    lassign $cell low high
    if {$high <= $x} continue
    if {$low > [$box xMax]} { set low [$box xMax] }
    # on the row's sites, since blockages need not be
    set origin [$box xMin]
    set start [expr {$origin + (($x - $origin + $site_width - 1) / $site_width + $end_sites) * $site_width}]
    set stop [expr {$origin + (($low - $origin) / $site_width - $end_sites) * $site_width}]
    foreach master $masters {
      set width [$master getWidth]
      while {$start + $width <= $stop} {
        set inst [odb::dbInst_create $block $master decap_fill_$count]
        $inst setOrient $orient
        $inst setLocation $start [$box yMin]
        $inst setPlacementStatus PLACED
        foreach guide $guides {
          lassign $guide low_x low_y high_x high_y group
          if {$start >= $low_x && $start + $width <= $high_x && [$box yMin] >= $low_y && [$box yMin] < $high_y} {
            $group addInst $inst
          }
        }
        set start [expr {$start + $width}]
        incr count
      }
    }
    set x $high
    if {$x >= [$box xMax]} break
  }
}
global_connect
puts "decap fill: $count cells"
