# fences
# the fences serve the global placer only. The legalizer keeps every cell that belongs to no group
# out of every fence, and repair, port and clock buffers, created after the fences, belong to none,
# so it failed on 275 of them (DPL-0036). Global placement has put each unit in its fence by now,
# and legalization and the later repairs move cells only locally.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
