# The video fences serve global placement only. Buffers added later join no group, and would
# otherwise be kept out of the strips whose nets they drive.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Port registers go to their pins first, so that the chains are stitched from their final places.
source flow/port_cells.tcl
source flow/scan_stitch.tcl
