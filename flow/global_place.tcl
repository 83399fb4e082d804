# ----------------------------------------------------------------------
# global_place.tcl
# Scan stitching and scan-enable tree after global placement
# ----------------------------------------------------------------------

# Chains are stitched by location, so they wait for global placement.
if {[file exists flow/scan_stitch.tcl]} {
    source flow/scan_stitch.tcl
}

# scan_en gets its buffer tree before repair_design sees it
source flow/scan_enable_tree.tcl

# New cells from port buffering, stitching and the scan-enable tree
global_connect
estimate_parasitics -placement
