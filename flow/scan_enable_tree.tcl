# ----------------------------------------------------------------------
# scan_enable_tree.tcl
# Buffer tree of scan_en by location
# ----------------------------------------------------------------------

# Sourced by global_place.tcl. scan_en drives every scan flip-flop (7,474
# pins) over the whole core. repair_design buffers such a net one buffer
# at a time and re-estimates its whole Steiner tree after each, which on
# the placement with unit regions did not end in 15 minutes. The tree is
# therefore built here by location: a leaf buffer for each bin of 16 um
# (and for each 32 loads in a bin), a branch buffer for each sixth of the row and each
# strip, and one root buffer beside the port.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet scan_en]
set bin   [expr {round(16.0 * $dbu)}]

proc scan_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Leaves
set loads {}
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set bins [dict create]
foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $iterm $x $y]
}

set core       [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set middle_y   [expr {([$core yMin] + [$core yMax]) / 2}]
set branches   [dict create]
set count      0
# A bin with more than 32 loads is cut into slices along x.
set groups {}
dict for {key members} $bins {
    set members [lsort -integer -index 1 $members]
    set slices [expr {([llength $members] + 31) / 32}]
    set size   [expr {([llength $members] + $slices - 1) / $slices}]
    for {set start 0} {$start < [llength $members]} {incr start $size} {
        lappend groups [lrange $members $start [expr {$start + $size - 1}]]
    }
}

foreach members $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign $member iterm x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set leaf [scan_buffer scan_en_leaf_$count BUFx4_ASAP7_75t_R $x $y]
    set leaf_net [odb::dbNet_create $block scan_en_leaf_net_$count]
    [$leaf findITerm Y] connect $leaf_net
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $leaf_net
    }
    set column [expr {min(5, 6 * ($x - [$core xMin]) / $core_width)}]
    set half   [expr {$y < $middle_y ? 0 : 1}]
    dict lappend branches [list $column $half] $leaf
    incr count
}

# Branches and root
set port_x 0
set port_y 0
foreach bpin [[$block findBTerm scan_en] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {max([$core yMin], ([$box yMin] + [$box yMax]) / 2)}]
}
set root [scan_buffer scan_en_root BUFx12f_ASAP7_75t_R $port_x $port_y]
set root_net [odb::dbNet_create $block scan_en_root_net]
[$root findITerm A] connect $net
[$root findITerm Y] connect $root_net

set branch_count 0
dict for {key leaves} $branches {
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set branch [scan_buffer scan_en_branch_$branch_count BUFx12f_ASAP7_75t_R \
                    [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]]
    set branch_net [odb::dbNet_create $block scan_en_branch_net_$branch_count]
    [$branch findITerm A] connect $root_net
    [$branch findITerm Y] connect $branch_net
    foreach leaf $leaves {
        [$leaf findITerm A] connect $branch_net
    }
    incr branch_count
}
utl::info FLW 740 "scan_enable_tree: [llength $loads] loads, $count leaf buffers, $branch_count branch buffers"
