# supply taps: six a rail, on the rail's TopMetal2 strap nearest the middle of the strip, one in the middle of
# each sixth of its length; each is a 16 um pad on its strap, and the pads are the block's only supply pins
# A pad runs beside its neighbours for 16 um only, so the 5 um spacing of wide TopMetal2 lines does not
# apply to it; the pads of the two rails stand 8 um apart.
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
        set strap_wire $wire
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
    odb::dbSBox_create $strap_wire $layer [expr {$x - $half}] [expr {$strap_centre - $half}] \
      [expr {$x + $half}] [expr {$strap_centre + $half}] STRIPE
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$strap_centre - $half}] \
      [expr {$x + $half}] [expr {$strap_centre + $half}]
    puts [format "supply tap %s %d: TopMetal2 %.2f %.2f" $net_name $tap [expr {$x / double($units)}] \
      [expr {$strap_centre / double($units)}]]
  }
}
