# setup and hold of a database in one mode at one corner, with placement estimates or, once routed,
# extracted parasitics

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

# after the clock tree, port budgets count from the mean clock arrival and clocks are propagated
set built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"}]
if {$built} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {$built} { set_propagated_clock [all_clocks] }

set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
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
