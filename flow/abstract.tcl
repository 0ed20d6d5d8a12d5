# lane views for the top: LEF and one Liberty per corner, each corner in a session of its own

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

# The views are written from the clock alone. The partition SDC's driving cell on clk would be counted
# into every arc of the model, and its port budgets belong to the top's side.
create_clock -name clk -period 8.695 [get_ports clk]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEWS)/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef
}
