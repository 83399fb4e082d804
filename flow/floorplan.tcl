# ----------------------------------------------------------------------
# floorplan.tcl
# Die, macro row, keep-outs and pins of mau_cluster
# ----------------------------------------------------------------------

# ORFS sources this file twice: before initialize_floorplan, to size the
# die, and after it, to place the macros and pins. Rows exist only then.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Cell and macro area in um2
proc instance_areas {} {
    set cells  0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc snap_down {value offset pitch} {
    return [expr {$offset + floor(($value - $offset) / $pitch + 1e-9) * $pitch}]
}

set macro_names [lsort -dictionary [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
set macros [lmap name $macro_names {$block findInst $name}]
set block_count [llength $macros]

# ----------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------

if {[llength [$block getRows]] == 0} {
    lassign [instance_areas] cell_area macro_area
    set utilization [expr {$::env(CORE_UTIL_TARGET) / 100.0}]
    set core_target [expr {($cell_area + $macro_area) / $utilization}]

    # The die is exactly 2:1 with an equal margin on every side, so the
    # core is W = 2H + 2m wide. The height is a whole count of row pairs.
    set margin    2.16
    set row_pair  0.54
    set height    [expr {(-$margin + sqrt($margin * $margin + 2.0 * $core_target)) / 2.0}]
    set height    [expr {ceil($height / $row_pair - 1e-9) * $row_pair}]
    set die_y     [expr {$height + 2.0 * $margin}]
    set die_x     [expr {2.0 * $die_y}]

    # The outline was fixed at RTL freeze (DIE_OUTLINE), so later RTL
    # changes fill the same die. The pipelined readback would otherwise
    # have grown it to 325.08 x 162.54 um.
    if {[info exists ::env(DIE_OUTLINE)] && [llength $::env(DIE_OUTLINE)] == 2} {
        puts [format "floorplan: area gives die %.3f x %.3f um, outline fixed at %s um" \
                  $die_x $die_y [join $::env(DIE_OUTLINE) " x "]]
        lassign $::env(DIE_OUTLINE) die_x die_y
    }

    set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_x $die_y]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                              [expr {$die_x - $margin}] [expr {$die_y - $margin}]]

    puts [format "floorplan: cells %.1f um2, %d macros %.1f um2, target utilization %.0f%%" \
              $cell_area $block_count $macro_area [expr {100.0 * $utilization}]]
    puts "floorplan: asked for die $::env(DIE_AREA), core $::env(CORE_AREA)"
    return
}

# ----------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------

set core      [$block getCoreArea]
set core_lx   [microns [$core xMin]]
set core_ly   [microns [$core yMin]]
set core_ux   [microns [$core xMax]]
set core_uy   [microns [$core yMax]]
set core_w    [expr {$core_ux - $core_lx}]
set core_h    [expr {$core_uy - $core_ly}]

set die       [$block getDieArea]
set die_ux    [microns [$die xMax]]
set die_uy    [microns [$die yMax]]

lassign [instance_areas] cell_area macro_area
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, utilization %.1f%%" \
          $die_ux $die_uy [expr {$die_ux / $die_uy}] $core_w $core_h \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

set macro_master [[lindex $macros 0] getMaster]
set macro_w   [microns [$macro_master getWidth]]
set macro_h   [microns [$macro_master getHeight]]
set pairs     [expr {$block_count / 2}]
if {$block_count % 2} {
    utl::error FLW 701 "floorplan: $block_count macros do not form facing pairs"
}

# The row fills the core from edge to edge, so no sliver of rows is left
# without taps at its ends. Back-to-back gaps start at their minimum and
# the channels take the rest, rounded to the site. The rounding goes back
# into the gaps.
set site_w      [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set gap_min     2.0
set spare       [expr {$core_w - $block_count * $macro_w}]
set channel     [snap_down [expr {($spare - ($pairs - 1) * $gap_min) / $pairs}] 0 $site_w]
set gap         [expr {$pairs > 1 ? ($spare - $pairs * $channel) / ($pairs - 1) : 0.0}]
set row_length  [expr {$block_count * $macro_w + $pairs * $channel + ($pairs - 1) * $gap}]

# A channel must hold the two 128-bit read registers and their 4:1
# multiplexers beside the rd_out pins (about 170 um2 over the 37 um of
# those pins) at the placement density, and the halos of both macros.
# A row that leaves less than that does not fit.
set read_area   170.0
set read_edge   37.0
set channel_min [expr {$read_area / $read_edge / $::env(PLACE_DENSITY) + 2.0 * $::env(MACRO_ROWS_HALO_X)}]
set fits [expr {$channel >= $channel_min && $gap >= $gap_min - 1e-6}]
puts [format "floorplan: %d blocks, %d pairs of %.2f um macros, core %.2f x %.2f um" \
          $block_count $pairs $macro_w $core_w $core_h]
puts [format "floorplan: channel %.3f um (minimum %.1f), back-to-back gap %.3f um (minimum %.1f)" \
          $channel $channel_min $gap $gap_min]
puts [format "floorplan: row %.2f of %.2f um, %s" $row_length $core_w \
          [expr {$fits ? "fits" : "does not fit"}]]
if {!$fits} {
    utl::error FLW 702 "floorplan: $block_count blocks do not fit a [format %.1f $core_w] um core"
}

# The row stands in the middle of the core. Its top edge decides the
# strips above and below it.
set row_y [expr {$core_ly + ($core_h - $macro_h) / 2.0}]

# The left macro of each pair is mirrored, so both pin edges face the
# channel between them.
for {set pair 0} {$pair < $pairs} {incr pair} {
    set left_x  [expr {$core_lx + $pair * (2.0 * $macro_w + $channel + $gap)}]
    set right_x [expr {$left_x + $macro_w + $channel}]
    set left    [lindex $macros [expr {2 * $pair}]]
    set right   [lindex $macros [expr {2 * $pair + 1}]]
    place_macro -macro_name [$left getName]  -location [list $left_x  $row_y] -orientation MY
    place_macro -macro_name [$right getName] -location [list $right_x $row_y] -orientation R0
}

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

set row_box   [[lindex $macros 0] getBBox]
set row_ly    [microns [$row_box yMin]]
set row_uy    [microns [$row_box yMax]]

# Keep-outs
# Cells in a back-to-back gap would sit on rows too short for a tap, so
# the gaps and their halo are closed to placement.
set halo_y $::env(MACRO_ROWS_HALO_Y)
for {set pair 0} {$pair < $pairs - 1} {incr pair} {
    set right_box [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
    set next_box  [[lindex $macros [expr {2 * $pair + 2}]] getBBox]
    odb::dbBlockage_create $block [$right_box xMax] [expr {[$right_box yMin] - round($halo_y * $dbu)}] \
        [$next_box xMin] [expr {[$right_box yMax] + round($halo_y * $dbu)}]
}

# Channel mouths
# Every read-data net that leaves a channel crosses its mouth, and the
# detailed router of the first full pass stalled on shorts and spacing at
# the south mouth of the middle channel, where the placer had packed the
# merge logic against the macros. Soft blockages keep the global placer
# out of a band of CHANNEL_MOUTH_KEEPOUT um below and above each channel;
# repair buffers and legalisation may still use it. 0 leaves them out.
set mouth_depth [expr {[info exists ::env(CHANNEL_MOUTH_KEEPOUT)] ? $::env(CHANNEL_MOUTH_KEEPOUT) : 0.0}]
if {$mouth_depth > 0} {
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set left_box  [[lindex $macros [expr {2 * $pair}]] getBBox]
        set right_box [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
        set depth [expr {round($mouth_depth * $dbu)}]
        foreach {ly uy} [list [expr {[$left_box yMin] - $depth}] [$left_box yMin] \
                             [$left_box yMax] [expr {[$left_box yMax] + $depth}]] {
            set mouth [odb::dbBlockage_create $block [$left_box xMax] $ly [$right_box xMin] $uy]
            $mouth setSoft
        }
    }
    puts [format "floorplan: soft blockages %.2f um deep at both mouths of %d channels" $mouth_depth $pairs]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc track {layer_name direction} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    set lines [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [microns [lindex $lines 0]] [microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]]
}

proc place_on_edge {names layer_name edge start pitch} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [microns [$layer getWidth]]
    set die   [[ord::get_db_block] getDieArea]
    lassign [track $layer_name [expr {$edge eq "south" ? "x" : "y"}]] offset step
    set position $start
    foreach name $names {
        set on_track [expr {$offset + round(($position - $offset) / $step) * $step}]
        switch $edge {
            west  { place_pin -pin_name $name -layer $layer_name -location [list 0 $on_track] \
                        -pin_size [list 0.5 $width] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer $layer_name -location [list [microns [$die xMax]] $on_track] \
                        -pin_size [list 0.5 $width] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer_name -location [list $on_track 0] \
                        -pin_size [list $width 0.5] -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}

proc bits {pattern} {
    return [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }]]
}

# West: the lookup bus enters the north strip beside the P1 registers,
# from the top of the strip downwards.
set west [concat [bits w_valid] [bits w_key*] [bits w_profile*] [bits w_sidx*] [bits w_operand*]]
set strip_ly [expr {$row_uy + $halo_y}]
set strip_uy [expr {$core_uy - 1.0}]
set west_pitch [snap_down [expr {($strip_uy - $strip_ly) / [llength $west]}] 0 0.048]
place_on_edge $west M4 west $strip_uy [expr {-$west_pitch}]
puts [format "floorplan: %d west pins on M4 from %.2f um down, pitch %.3f um" \
          [llength $west] $strip_uy $west_pitch]

# East: the result bus spreads over the whole edge from the south-east
# corner, where the east registers stand. Pins beside the macro row are
# on M6, so that they do not climb out of the row's M4 obstruction.
set east [concat [bits e_valid] [bits e_hit] [bits e_stateful*] [bits e_action_ptr*] [bits e_action_data*]]
set east_pitch [snap_down [expr {($core_h - 2.0) / [llength $east]}] 0 0.064]
set position [expr {$core_ly + 1.0}]
set east_m4 {}
set east_m6 {}
foreach name $east {
    if {$position > $row_ly - $halo_y && $position < $row_uy + $halo_y} {
        place_on_edge [list $name] M6 east $position 0
        lappend east_m6 $name
    } else {
        place_on_edge [list $name] M4 east $position 0
        lappend east_m4 $name
    }
    set position [expr {$position + $east_pitch}]
}
puts [format "floorplan: %d east pins, pitch %.3f um, %d on M4 and %d on M6" \
          [llength $east] $east_pitch [llength $east_m4] [llength $east_m6]]

# South: the register port and clk_cfg in the south-west, clk_core and
# its reset at the middle, the scan chains spread along the edge on M3.
set south_pitch 0.96
set register_port [concat clk_cfg rst_cfg_n [bits cfg_req] [bits cfg_we] [bits cfg_addr*] \
                       [bits cfg_wdata*] [bits cfg_ack] [bits cfg_rdata*]]
place_on_edge $register_port M5 south [expr {$core_lx + 4.0}] $south_pitch
set middle [expr {$die_ux / 2.0}]
place_on_edge {rst_core_n clk_core scan_en} M5 south [expr {$middle - $south_pitch}] $south_pitch
puts [format "floorplan: %d register-port pins on M5 from %.2f um, clk_core at %.2f um" \
          [llength $register_port] [expr {$core_lx + 4.0}] $middle]

set chains [llength [bits scan_in*]]
set chain_pitch [expr {$core_w / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set centre [expr {$core_lx + ($chain + 0.5) * $chain_pitch}]
    place_on_edge [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M3 south [expr {$centre - 0.36}] 0.72
}
puts [format "floorplan: %d scan chain port pairs on M3, pitch %.2f um" $chains $chain_pitch]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced] > 0} {
    utl::error FLW 703 "floorplan: pins without a place: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------

# The swap comes before placement, so that placement times the scan
# flip-flops.
if {[file exists flow/scan_replace.tcl]} {
    source flow/scan_replace.tcl
}

# Read registers in their channels, on trial. The scan swap makes new
# instances, so this comes after it.
if {[info exists ::env(CHANNEL_REGIONS)] && $::env(CHANNEL_REGIONS)} {
    source flow/channel_regions.tcl
}

# Blocks beside their macros, the request side in the north strip and the
# result side in the south strip
if {[info exists ::env(UNIT_REGIONS)] && $::env(UNIT_REGIONS)} {
    source flow/unit_regions.tcl
}
