# setup and hold of a routed level in one mode at one corner, extracted with or without its density fill

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set label "fill timing $::env(MODE) $::env(CORNER) $::env(FILL_STATE)"

# The GDS fill becomes the wires of one grounded special net, so extraction counts each box as a
# neighbour of the signal wires around it. Fill that floats couples less, so this is an upper bound.
set boxes 0
if {$::env(FILL_STATE) eq "filled"} {
  if {[$block findNet FILL] ne "NULL"} { error "$label: the database already has a net FILL" }
  set fill [odb::dbNet_create $block FILL]
  if {$fill eq "NULL"} { error "$label: net FILL could not be created" }
  $fill setSpecial
  $fill setSigType GROUND
  set swire [odb::dbSWire_create $fill ROUTED]
  if {$swire eq "NULL"} { error "$label: no special wire for FILL" }

  # corners in nm, as the box list gives them
  set scale [expr {[$tech getDbUnitsPerMicron] / 1000.0}]
  set layers [dict create]
  set die [$block getDieArea]
  set in [open $::env(FILL_BOXES)]
  while {[gets $in line] >= 0} {
    lassign $line name x0 y0 x1 y1
    set corners [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]
    if {$name eq "die"} {
      if {$corners ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
        error "$label: the GDS outline $corners is not the die of the database"
      }
      continue
    }
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "$label: no routing layer $name" }
      dict set layers $name $layer
    }
    set box [odb::dbSBox_create $swire [dict get $layers $name] {*}$corners FILLWIRE]
    if {$box eq "NULL"} { error "$label: a $name box at $corners could not be added" }
    incr boxes
  }
  close $in
  if {$boxes == 0 || [llength [$swire getWires]] != $boxes} {
    error "$label: FILL holds [llength [$swire getWires]] boxes of the $boxes listed"
  }
}

# parasitics at the corner's RC, read before the constraints, as sign-off reads them, and again after
source [file join [file dirname [info script]] corner_parasitics.tcl]
set spef $::env(REPORT).spef
write_corner_spef $spef

# total capacitance of the extracted nets, in pF at the corner
set in [open $spef]
set text [read $in]
close $in
set capacitance 0.0
foreach {match total} [regexp -all -line -inline {^\*D_NET \S+ (\S+)} $text] {
  set capacitance [expr {$capacitance + $total}]
}
set capacitance [expr {$capacitance * $::env(CAP_SCALE)}]
unset text

read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(REPORT).rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(REPORT).rpt

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set out [open $::env(REPORT).txt w]
puts $out "setup_wns $setup"
puts $out "hold_wns $hold"
puts $out "capacitance_pf $capacitance"
puts $out "fill_boxes $boxes"
puts $out "slew_violations [sta::max_slew_violation_count]"
puts $out "capacitance_violations [sta::max_capacitance_violation_count]"
foreach pin [sta::endpoints] {
  puts $out "endpoint [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}
close $out
puts [format "%s: setup wns %.3f hold wns %.3f, %.3f pF on the nets, %d fill boxes" \
  $label $setup $hold $capacitance $boxes]
