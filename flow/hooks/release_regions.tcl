# The pair regions steer global placement only. They are removed before the first legalization, so that
# repair, tree and antenna cells, which join no group, are legalized beside the logic they serve. Kept, they
# pushed such cells out of a full region, up to 2 mm from their nets.
set block [ord::get_db_block]
set grouped 0
foreach group [$block getGroups] {
  incr grouped [llength [$group getInsts]]
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "regions: released after global placement, $grouped cells had been grouped"
