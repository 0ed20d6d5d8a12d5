# rows stop at each macro's halo
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# the SRAMs keep a wider halo, held by placement blockages, so their pin edges stay free for wiring
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(SRAM_HALO)]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
