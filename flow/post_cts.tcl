# port budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(TBIMS_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_delays.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
