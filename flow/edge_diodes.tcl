# The abstract of a hardened block carries no antenna values, so a net that crosses its edge can break the
# antenna rule in the merged layout while the checker at either level passes. A diode is therefore placed
# beside every input port, and beside every cell pin that a hardened block drives, before global routing.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set count 0

proc clamp {value low high} { expr {max($low, min($high, $value))} }

proc add_diode {block diode net x y core row_height name} {
  set cell [odb::dbInst_create $block $diode $name]
  set x [clamp $x [$core xMin] [expr {[$core xMax] - [$diode getWidth]}]]
  set y [clamp $y [$core yMin] [expr {[$core yMax] - $row_height}]]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
}

# input ports
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set box [$term getBBox]
  add_diode $block $diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $core $row_height edge_diode_$count
  incr count
}

# cell inputs driven by a hardened block; the SRAMs' views carry their own antenna values
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $block $diode $net $x $y $core $row_height edge_diode_$count
      incr count
    }
  }
}

global_connect
detailed_placement
puts "edge diodes: $count placed"
