# ----------------------------------------------------------------------
# channel_regions.tcl
# Read registers held in their macro channel
# ----------------------------------------------------------------------

# Sourced by floorplan.tcl after the macro row is placed, when
# CHANNEL_REGIONS is 1. The placer drew the read registers of the middle
# blocks out of their channels towards the ALUs and the merge tree, and
# their read data then crowded the channel mouths. Each pair's read
# registers go into an inclusive region over its channel, which other
# cells may still use.

set regions 0
for {set pair 0} {$pair < $pairs} {incr pair} {
    set left  [lindex $macros [expr {2 * $pair}]]
    set right [lindex $macros [expr {2 * $pair + 1}]]
    set x0 [[$left getBBox] xMax]
    set x1 [[$right getBBox] xMin]
    set y0 [[$left getBBox] yMin]
    set y1 [[$left getBBox] yMax]

    set name   read_channel_$pair
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]

    set members 0
    foreach macro [list $left $right] {
        set prefix [string map {u_sram.u_macro read_word} [$macro getName]]
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] != 0} continue
            $group addInst $inst
            $region addInst $inst
            incr members
        }
    }
    if {$members != 256} {
        utl::error FLW 720 "channel_regions: $name holds $members read register bits, not 256"
    }
    incr regions
}
utl::info FLW 721 "channel_regions: $regions channels, 256 read register bits each"
