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
set lane_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match tbims_lane* $master]} {
    lappend lanes $master
    set lane_y [[$inst getBBox] yMin]
    lappend lane_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  if {[string match RM_IHPSG13_* $master]} { lappend banks $master }
}

# core grid: Metal1 rails, TopMetal1 straps across the strip and TopMetal2 straps along it
# TopMetal2 lines stay 4 um wide, under the 5 um above which parallel lines must keep 5 um apart. The
# supply pins are the taps that flow/supply_taps.tcl places on the straps. The TopMetal2 straps are set
# on the bands that the lanes leave free of fill.
set core_x [[[ord::get_db_block] getCoreArea] xMin]
set core_y [[[ord::get_db_block] getCoreArea] yMin]
set units [[ord::get_db_block] getDefUnits]

# TopMetal1 pairs, VSS 7.56 um west of VDD every 75.6 um, phased to the middle of the narrow channels between
# lanes. Both rails then run the strip's full height in those channels and in the end columns, and feed the
# mesh of the south and north channels from both sides of every lane.
set tm1_pitch 75.6
set tm1_pair 7.56
set tm1_width 2.2
set phases {}
set lane_edges [lsort -real -index 0 $lane_edges]
foreach west [lrange $lane_edges 0 end-1] east [lrange $lane_edges 1 end] {
  set gap [expr {([lindex $east 0] - [lindex $west 1]) / double($units)}]
  if {$gap < $tm1_pitch} {
    set middle [expr {([lindex $east 0] + [lindex $west 1]) / 2.0 / $units - $core_x / double($units)}]
    lappend phases [expr {fmod($middle, $tm1_pitch)}]
  }
}
if {[llength $phases] != 2 || abs([lindex $phases 0] - [lindex $phases 1]) > 10.0} {
  error "pdn: channel phases '$phases' do not admit one TopMetal1 pattern"
}
set tm1_offset [expr {([lindex $phases 0] + [lindex $phases 1]) / 2.0 - $tm1_pair / 2.0}]
set spacing $::env(TM2_STRAP_SPACING)
set strap_offset [expr {fmod(($lane_y - $core_y) / double($units) + $::env(TM2_STRAP_PHASE), $spacing)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -spacing [expr {$tm1_pair - $tm1_width}] -starts_with GROUND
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
