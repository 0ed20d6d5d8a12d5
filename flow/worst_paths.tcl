# worst setup path of each endpoint in one mode at one corner, as a table for flow/path_classes.py

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
if {$routed} {
  source [file join [file dirname [info script]] corner_parasitics.tcl]
  set spef $::env(REPORT).spef
  write_corner_spef $spef
  read_spef $spef
}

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

# endpoints under SLACK_LIMIT, one path each
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 1.5}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
set out [open $::env(REPORT) w]
puts $out "slack\tstartpoint\tendpoint\tdata_arrival\tlevels"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  puts $out [format "%.3f\t%s\t%s\t%.3f\t%d" [get_property $path slack] $start $end $arrival [llength $points]]
}
close $out
puts "worst paths: [llength $paths] endpoints under $limit ns, worst [format %.3f [sta::worst_slack -max]]"

# the worst few in full
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $::env(REPORT).paths
