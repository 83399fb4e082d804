# ----------------------------------------------------------------------
# global_place.tcl
# Scan stitching after global placement
# ----------------------------------------------------------------------

# Chains are stitched by location, so they wait for global placement.
if {[file exists flow/scan_stitch.tcl]} {
    source flow/scan_stitch.tcl
}

# New cells from port buffering and stitching
global_connect
estimate_parasitics -placement
