# The guides of the floorplan steer global placement alone. They are dropped before repair, because the
# legalizer keeps every other cell out of a region, and port, repair and clock buffers join no group.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr released
}
puts "guides released: $released"
