# the regions only steer the global placer. Repair and clock buffers join no group, and legalization
# would push every one of them out to the edge of the region round its loads.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]
