# Port registers go to their pins first, so that the chains are stitched from their final places.
source flow/port_cells.tcl
source flow/scan_stitch.tcl
