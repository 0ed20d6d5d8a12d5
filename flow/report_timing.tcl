# setup and hold of a database in one mode at one corner, with placement estimates or, once routed,
# parasitics extracted at the corner's RC

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

# a routed level is read as sign-off reads it: the corner's parasitics before the constraints, so that the
# port budgets see the same clock arrivals, and again after them for the SDC's loads
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
if {$routed} {
  source [file join [file dirname [info script]] corner_parasitics.tcl]
  set spef $::env(REPORT).spef
  write_corner_spef $spef
  read_spef $spef
}

# after the clock tree, port budgets count from the mean clock arrival and clocks are propagated
set built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"}]
if {$built} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {$built} { set_propagated_clock [all_clocks] }

if {$routed} {
  read_spef $spef
  file delete $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing $::env(MODE) $::env(CORNER): setup wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]\
 hold wns [format %.3f [sta::worst_slack -min]] tns [format %.3f [sta::total_negative_slack -min]]"
