# views of a level for the level above: LEF and one Liberty per corner, each corner in a session of its own

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

# The views are written from the clocks alone. A driving cell on a clock port would be counted into every
# arc of the model, and the port budgets belong to the level above.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 8.695}]
set clocks [list clk $core_period reg_clk 40.0 tck 50.0]
foreach {name period} $clocks {
  if {[llength [get_ports -quiet $name]]} { create_clock -name $name -period $period [get_ports $name] }
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# a routed level carries its clock tree's latency into the model, and is extracted at the corner's RC
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
if {$routed} {
  set_propagated_clock [all_clocks]
  source [file join [file dirname [info script]] corner_parasitics.tcl]
  set spef $::env(VIEWS)/$::env(DESIGN)_$::env(CORNER).spef
  write_corner_spef $spef
  read_spef $spef
  file delete $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set corner $::env(CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEWS)/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef
}
