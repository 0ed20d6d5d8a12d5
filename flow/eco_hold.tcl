# hold repair on the routed database, one mode at one corner a session, with parasitics extracted at the
# corner's RC
# Placement estimates read some long wires several times slower than extraction does (a scan input's first
# hop of 1.2 mm: 0.23 ns estimated, 0.04 ns extracted), so hold that met before routing can fail after it.
# The port budgets count from the mean clock arrival of the corner at hand, as sign-off takes them, which a
# session with both corners loaded does not see. Only new buffers are placed, and only their nets are
# routed again.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

# parasitics at the corner's RC, read before the constraints, as sign-off reads them, so that the port
# budgets count from the same mean clock arrival, and again after them for the SDC's loads
source [file join [file dirname [info script]] corner_parasitics.tcl]
set spef [file rootname $::env(DATABASE)]_eco_$::env(MODE)_$::env(CORNER).spef
write_corner_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set margin $::env(ECO_HOLD_MARGIN)
set before [sta::worst_slack -min]
set label "eco hold $::env(MODE) $::env(CORNER)"
puts [format "%s: worst hold slack %.3f ns, margin %.3f ns" $label $before $margin]
if {$before >= $margin} {
  file delete $spef
  exit
}

set block [ord::get_db_block]
source [file join [file dirname [info script]] fastroute.tcl]

# what each net connects before the repair, and every placed cell held where it is
set connections [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_connect

# the nets whose pins changed lose their wires and are routed again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set now [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {[dict exists $connections [$net getName]] && [dict get $connections [$net getName]] eq $now} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "$label: $changed nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(DATABASE).eco_drc.rpt -verbose 1

write_corner_spef $spef
read_spef $spef
file delete $spef
puts [format "%s: worst hold slack %.3f ns after the repair" $label [sta::worst_slack -min]]
write_db $::env(DATABASE)
