# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# masters of the lanes and of the working set
set lanes {}
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match tbims_lane* $master]} {
    lappend lanes $master
    set lane_y [[$inst getBBox] yMin]
  }
  if {[string match RM_IHPSG13_* $master]} { lappend banks $master }
}

# core grid: Metal1 rails, TopMetal1 straps across the strip and TopMetal2 straps along it
# TopMetal2 lines stay 4 um wide, under the 5 um above which parallel lines must keep 5 um apart. The
# supply pins are the taps that flow/supply_taps.tcl places on the straps. The TopMetal2 straps are set
# on the bands that the lanes leave free of fill.
set core_y [[[ord::get_db_block] getCoreArea] yMin]
set units [[ord::get_db_block] getDefUnits]
set spacing $::env(TM2_STRAP_SPACING)
set strap_offset [expr {fmod(($lane_y - $core_y) / double($units) + $::env(TM2_STRAP_PHASE), $spacing)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TM2_STRAP_WIDTH) -pitch [expr {2 * $spacing}] \
  -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lanes: the strip's TopMetal2 straps land on their TopMetal1 supply pins
define_pdn_grid -name lanes -macro -cells [lsort -unique $lanes] -voltage_domains CORE -halo 1.0
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# working set: Metal5 straps across the banks' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells [lsort -unique $banks] -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
