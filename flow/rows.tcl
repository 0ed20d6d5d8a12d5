# rows stop at each macro's halo
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# The SRAMs keep a wider halo on their pin edge and their ends, held by placement blockages, so that those
# edges stay free for wiring. The far edge, which has no pins, keeps the common macro halo. The pins of an
# upright SRAM are on its south edge.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(SRAM_HALO)]
set far [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set south $halo
  set north $far
  if {[$inst getOrient] in {MX R180}} {
    set south $far
    set north $halo
  }
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $north}]

  # The corners of the far edge keep the full halo, since the wires that pass the SRAM turn round them.
  foreach x [list [$box xMin] [$box xMax]] {
    if {$south == $far} {
      odb::dbBlockage_create $block [expr {$x - $halo}] [expr {[$box yMin] - $halo}] [expr {$x + $halo}] [$box yMin]
    } else {
      odb::dbBlockage_create $block [expr {$x - $halo}] [$box yMax] [expr {$x + $halo}] [expr {[$box yMax] + $halo}]
    }
  }
}
