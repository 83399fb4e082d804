# ----------------------------------------------------------------------
# tapcell.tcl
# Well taps, including the rows in the macro channels
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short rows
# tapcell can leave a short row beside a macro without a tap, and narrow
# channels are made of such rows. A row without a tap gets one at each
# end, which keeps every site within 30 um of a tap.
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
        lappend taps [$inst getBBox]
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    foreach tap $taps {
        if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
            set tapped 1
            break
        }
    }
    if {$tapped} continue

    set ends [list [$box xMin] [expr {[$box xMax] - [$master getWidth]}]]
    foreach x [lsort -unique -integer $ends] {
        set name "TAP_CHANNEL_[$row getName]_$x"
        set tap [odb::dbInst_create $block $master $name]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "tapcell: $added taps added in rows that tapcell left empty"
