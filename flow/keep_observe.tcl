# The observation flops at the SRAM inputs drive only the scan chains, which are stitched after global
# placement, so the floorplan's dead-logic removal must leave them. The scan swap lifts the mark.
set observe [get_cells -hier *observe*]
set_dont_touch $observe
puts "keep observe: [llength $observe] observation flops kept until the scan swap"
