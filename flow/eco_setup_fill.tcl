# drive and setup repair on the routed database with the density fill in the extraction, at the slow corner
# Sign-off's extraction and the flow's other repairs leave the fill out, and its grounded metal can slow a
# weak driver on a long wire through an empty channel by 0.5 ns.
# The fill of a first pass through the finish joins the database as one grounded special net, as the fill
# timing check models it, and is removed again before the changed nets are routed.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set label "eco setup fill"

# fill boxes, corners in nm
if {[$block findNet FILL] ne "NULL"} { error "$label: the database already has a net FILL" }
set fill [odb::dbNet_create $block FILL]
$fill setSpecial
$fill setSigType GROUND
set swire [odb::dbSWire_create $fill ROUTED]
set scale [expr {[$tech getDbUnitsPerMicron] / 1000.0}]
set die [$block getDieArea]
set boxes 0
set in [open $::env(FILL_BOXES)]
while {[gets $in line] >= 0} {
  lassign $line name x0 y0 x1 y1
  set corners [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]
  if {$name eq "die"} {
    if {$corners ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
      error "$label: the fill's outline $corners is not the die of the database"
    }
    continue
  }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "$label: no routing layer $name" }
  odb::dbSBox_create $swire $layer {*}$corners FILLWIRE
  incr boxes
}
close $in
if {$boxes == 0 || [llength [$swire getWires]] != $boxes} {
  error "$label: FILL holds [llength [$swire getWires]] boxes of the $boxes listed"
}

# parasitics at the slow corner's RC with the fill, read before the constraints and again after them
source [file join [file dirname [info script]] corner_parasitics.tcl]
set spef [file rootname $::env(DATABASE)]_eco_setup_fill.spef
write_corner_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

set margin $::env(ECO_SETUP_MARGIN)
set before [sta::worst_slack -max]
puts [format "%s: %d fill boxes, worst setup slack %.3f ns with the fill, margin %.3f ns" $label $boxes $before $margin]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORT)_before.rpt

# what each net connects, and where each cell stands, before the repair; the clock tree stays in place
set connections [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
set cells [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}

source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

# drivers of long wires
# A net whose driver's slew with the fill passes ECO_SLEW_LIMIT gets a buffer beside the driver, which then
# drives the net's wire and all its loads, so that no weak driver stays on a long wire where its path has
# slack today. Clock nets and the nets that macros and lanes drive keep their drivers.
proc driver_slew {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return "" }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} { return "" }
  set pin [get_pins -quiet [$driver getName]]
  if {[llength $pin] != 1} { error "eco setup fill: no timing pin for [$driver getName]" }
  return [list [$driver getInst] [get_property $pin slew_max]]
}
set limit $::env(ECO_SLEW_LIMIT)
set weak {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set found [driver_slew $net]
  if {$found ne "" && [lindex $found 1] > $limit} { lappend weak [list [$net getName] {*}$found] }
}
puts [format "%s: %d nets over a driver slew of %.2f ns with the fill" $label [llength $weak] $limit]
foreach item $weak {
  lassign $item name inst slew
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets $name] -location [list $x $y] \
    -buffer_name eco_drive -net_name eco_drive
}
set over 0
foreach item $weak {
  set found [driver_slew [$block findNet [lindex $item 0]]]
  if {$found ne "" && [lindex $found 1] > $limit} { incr over }
}
puts [format "%s: %d of them still over it behind their buffers" $label $over]

set after [sta::worst_slack -max]
if {$after < $margin} {
  repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -verbose
}
puts [format "%s: worst setup slack %.3f ns with the fill as the repair estimates it" $label [sta::worst_slack -max]]

# the fill is no wire of the layout
odb::dbNet_destroy $fill

if {[llength $weak] > 0 || $before < $margin} {
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_connect

  # nets whose pins changed, and the nets of every cell that was sized or moved, are routed again
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend moved $inst
    }
  }
  set reroute [dict create]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] 1 }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set now [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne $now} {
      dict set reroute [$net getName] 1
    }
  }
  foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $cells]}]
  puts "$label: $added cells added, [llength $moved] sized or moved, [dict size $reroute] nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(DATABASE).eco_setup_drc.rpt -verbose 1
} else {
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# the routed result without fill, as sign-off extracts it
write_corner_spef $spef
read_spef $spef
file delete $spef
puts [format "%s: worst setup slack %.3f ns without the fill after the repair" $label [sta::worst_slack -max]]
write_db $::env(DATABASE)
