# ----------------------------------------------------------------------
# unit_regions.tcl
# Placement regions of the blocks and the two strips
# ----------------------------------------------------------------------

# Sourced by floorplan.tcl after the scan swap, when UNIT_REGIONS is 1.
# Flat synthesis renames every combinational cell, so a unit is found by
# its registers' names and the fan-in cones behind them. A cell whose
# cones all lie in one region joins it; a cell shared by two regions
# stays free. The regions are inclusive: other cells may still be placed
# in them.

# Units
# Database names keep the netlist's escaped brackets.
set units {}
for {set index 0} {$index < $block_count} {incr index} {
    lappend units "g_block\\\[$index\\\]." pair_[expr {$index / 2}]
}
foreach prefix {u_ingress.} {
    lappend units $prefix request
}
foreach prefix {g_salu u_regs. u_egress. u_hit_select. u_cfg_port.} {
    lappend units $prefix result
}

# A block's request registers (req_*, and the stage-3 copies *3) take
# the row address and controls from the ingress, and drive the macro
# pins. In its region they put the whole die crossing into the hash path
# (g_block[11].req_row -56.6 ps after placement), so they and their
# cones stay free, and the placer sets them between the two.
proc is_request_copy {name} {
    return [regexp {u_block\.(req_[a-z_]+|[a-z_]+3)(\\\[|\$)} $name]
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [$master getName]]
}

# Fan-in cones
# Backwards from every data, enable and macro input of a unit's
# registers, through combinational cells, up to registers and ports.
# Scan inputs are left out: the chains are stitched after placement.
set registers {}
foreach inst [$block getInsts] {
    if {[is_register [$inst getMaster]] && ![is_request_copy [$inst getName]]} {
        lappend registers $inst
    }
}

set owners [dict create]
set unit_index 0
foreach {prefix region_name} $units {
    set seen [dict create]
    set queue {}
    foreach inst $registers {
        if {[string first $prefix [$inst getName]] != 0} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SI SE}} continue
            lappend queue $iterm
        }
    }
    for {set position 0} {$position < [llength $queue]} {incr position} {
        set iterm [lindex $queue $position]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock] || [is_register [$inst getMaster]]} continue
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            dict lappend owners $name $unit_index
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue $input
                }
            }
        }
    }
    incr unit_index
}

# Regions
# A pair of blocks owns the x span of its two macros and half of each
# back-to-back gap, from UNIT_REGION_SOUTH um below the macro row to
# UNIT_REGION_NORTH um above it. The request side takes the north strip
# above that, and the result side the south strip below it.
set south_depth [expr {round($::env(UNIT_REGION_SOUTH) * $dbu)}]
set north_depth [expr {round($::env(UNIT_REGION_NORTH) * $dbu)}]
set row_bottom  [[[lindex $macros 0] getBBox] yMin]
set row_top     [[[lindex $macros 0] getBBox] yMax]
set core_box    [$block getCoreArea]
set regions     [dict create]

proc make_region {name lx ly ux uy} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $lx $ly $ux $uy
    return [list $region [odb::dbGroup_create $region $name]]
}

for {set pair 0} {$pair < $pairs} {incr pair} {
    set left_box  [[lindex $macros [expr {2 * $pair}]] getBBox]
    set right_box [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
    if {$pair == 0} {
        set lx [$core_box xMin]
    } else {
        set previous [[lindex $macros [expr {2 * $pair - 1}]] getBBox]
        set lx [expr {([$previous xMax] + [$left_box xMin]) / 2}]
    }
    if {$pair == $pairs - 1} {
        set ux [$core_box xMax]
    } else {
        set next [[lindex $macros [expr {2 * $pair + 2}]] getBBox]
        set ux [expr {([$right_box xMax] + [$next xMin]) / 2}]
    }
    dict set regions pair_$pair [make_region pair_$pair $lx [expr {$row_bottom - $south_depth}] \
                                     $ux [expr {$row_top + $north_depth}]]
}
# The placer gives cells outside every region only the core area that no
# region covers (GPL-0301 when regions tile the core), so a free band of
# 4 um is left between the pairs and each strip's region.
set free_band [expr {round(4.0 * $dbu)}]
dict set regions request [make_region request [$core_box xMin] [expr {$row_top + $north_depth + $free_band}] \
                              [$core_box xMax] [$core_box yMax]]
dict set regions result [make_region result [$core_box xMin] [$core_box yMin] \
                             [$core_box xMax] [expr {$row_bottom - $south_depth - $free_band}]]

# Members
set counts [dict create]
set shared 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set name   [$inst getName]
    set member ""
    if {[is_register $master]} {
        if {[is_request_copy $name]} continue
        foreach {prefix region_name} $units {
            if {[string first $prefix $name] == 0} {
                set member $region_name
                break
            }
        }
    } elseif {[dict exists $owners $name]} {
        set region_list [lsort -unique [lmap unit [dict get $owners $name] {
            lindex $units [expr {2 * $unit + 1}]
        }]]
        if {[llength $region_list] == 1} {
            set member [lindex $region_list 0]
        } else {
            incr shared
        }
    }
    if {$member eq ""} continue
    lassign [dict get $regions $member] region group
    $region addInst $inst
    $group addInst $inst
    dict incr counts $member
}

foreach name [lsort [dict keys $counts]] {
    utl::info FLW 730 [format "unit_regions: %-8s %6d cells" $name [dict get $counts $name]]
}
utl::info FLW 731 "unit_regions: $shared cells shared by two or more regions stay free"
foreach name [dict keys $regions] {
    if {![dict exists $counts $name]} {
        utl::error FLW 732 "unit_regions: region $name has no member"
    }
}
