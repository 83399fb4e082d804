# ----------------------------------------------------------------------
# detail_place.tcl
# Unit regions dropped before legalization
# ----------------------------------------------------------------------

# The unit regions guide global placement only. Their edges do not fall
# on rows and sites, and the legalizer could not place a cell at the
# corner of one (DPL-0017). Global placement has put every member inside
# its region, so legalization and every later repair work without them.
set block [ord::get_db_block]
set regions 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr regions
}
utl::info FLW 741 "detail_place: $regions placement regions dropped"
