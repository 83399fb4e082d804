# ----------------------------------------------------------------------
# picture.tcl
# Picture of the placed design
# ----------------------------------------------------------------------

read_db $::env(PICTURE_ODB)

# The M7 straps cover half of the die, so the supply nets are hidden and
# the cells, macros and pins remain. The GUI draws no cell under a pixel,
# so the picture is drawn large and reduced afterwards.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 3200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
