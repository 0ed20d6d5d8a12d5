proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

set top [setting SYNTH_TOP]
set platform [setting PLATFORM_DIR]
set results [setting SYNTH_RESULTS]
file mkdir $results

set_thread_count [setting NUM_CORES 4]

# libraries, slow corner; the first file sets the units and the SRAMs come last
read_liberty -dont_use [setting SYNTH_DONT_USE] \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[setting SYNTH_MACRO_LIBS]
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef {*}[setting SYNTH_MACRO_LEFS]

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay as written, each in its own polarity, so the RTL check and eqcheck pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources; hardened blocks of this level stay instances
set sources [list -top $top]
foreach module [setting SYNTH_BLACKBOXES] { lappend sources -blackbox $module }
read_rtl {*}$sources {*}[setting SYNTH_FILES]

# the clock gates of the RTL wrappers are kept as instantiated; none is inferred, because an inferred
# gate would leave its test enable tied low and stop the scan chains behind it
set_clock_gating -off

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium]

report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
report_checks -path_count 20 -format full > $results/synth_paths.txt
write_netlist $results/$top.v
