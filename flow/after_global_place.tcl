# the regions only steer the global placer. Repair and clock buffers join no group, and legalization
# would push every one of them out to the edge of the region round its loads.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# spares join before the chains are stitched, so that their registers are stitched like any flop
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
