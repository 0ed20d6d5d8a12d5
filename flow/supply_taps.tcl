# supply taps: six a rail, on the rail's TopMetal2 strap nearest the middle of the strip, one in the middle of
# each sixth of its length; each is a 16 um length of its strap, and the taps are the block's only supply pins
# A tap is no wider than its strap, since the lanes' TopMetal2 fill comes to 3 um from the straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal2]
set units [$block getDefUnits]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set half [expr {8 * $units}]
set taps 6

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # the strap of this rail nearest the middle of the strip
  set strap ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} { continue }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$strap eq "" || abs($centre - $middle) < abs($strap_centre - $middle)} {
        set strap $box
        set strap_centre $centre
      }
    }
  }
  if {$strap eq ""} { error "supply taps: $net_name has no TopMetal2 strap" }

  # the straps become plain wires, so that the taps are the net's pins
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
  }
  set pin [odb::dbBPin_create $port]
  $pin setPlacementStatus FIRM

  for {set tap 0} {$tap < $taps} {incr tap} {
    set x [expr {[$die xMin] + ((2 * $tap + 1) * ([$die xMax] - [$die xMin])) / (2 * $taps)}]
    set x [expr {$x - $x % 10}]
    if {$x - $half < [$strap xMin] || $x + $half > [$strap xMax]} {
      error "supply taps: tap $tap of $net_name at x [expr {$x / double($units)}] lies off its strap"
    }
    odb::dbBox_create $pin $layer [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]
    puts [format "supply tap %s %d: TopMetal2 %.2f %.2f" $net_name $tap [expr {$x / double($units)}] \
      [expr {$strap_centre / double($units)}]]
  }
}
