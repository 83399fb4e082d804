# ----------------------------------------------------------------------
# eco_clock.tcl
# Clock tree edits of the ECO on the routed database
# ----------------------------------------------------------------------

# Sourced by eco.tcl, with the routed parasitics read and $block set.
# Two kinds of edit, both measured at the slow corner (the latest
# arrival of a rising clock edge at each register's clock pin):
#
# 1. Clock slew. Sign-off holds clock pins to 60 ps at the typical
#    corner. On this tree the slew is set by the wire, not the corner
#    (u_regs.u_req_sync first stage: 179 ps at SS, 174 ps at TT), so the
#    slow corner's slew stands in. Sinks over ECO_CLOCK_SLEW get a buffer
#    of their own at their centroid, driven from the same net.
#
# 2. Port registers. Sign-off wants every register on a port path within
#    5% of the period of the mean arrival of all registers. The tree's
#    port balance padded the port registers towards its latest port leaf
#    instead, so that the east registers sat behind four delay buffers
#    (about 55 ps over the mean). Delay buffers in front of port
#    registers that arrive more than ECO_PORT_TARGET over the mean are
#    bypassed, top of the tree first, while no port register below them
#    falls more than ECO_PORT_FLOOR under the mean.

set dbu [$block getDbUnitsPerMicron]

# ECO_CLOCK_EDITS = 0 leaves the tree as it is (a second round, on a
# database whose tree the first round has already edited).
if {!$::env(ECO_CLOCK_EDITS)} {
    utl::info FLW 935 "eco: clock edits skipped"
    return
}

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc clock_slew {pin} {
    return [get_property $pin slew_max_rise]
}

# The buffer or clock gate that drives a pin's net, or "" at the port.
proc driving_cell {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} { return "" }
    return $inst
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Clock pins of registers below a buffer or gate.
proc sinks_below {inst} {
    set count 0
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {([string match BUF* $master] && [$iterm getMTerm] eq [[$load findITerm A] getMTerm])
            || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            incr count [sinks_below $load]
        } elseif {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------
# Registers of clk_core
# ----------------------------------------------------------------------

set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend core_pins $pin
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
}

# ----------------------------------------------------------------------
# 1. Clock slew
# ----------------------------------------------------------------------

set slew_limit $::env(ECO_CLOCK_SLEW)
set slow_sinks {}
foreach pin [concat $core_pins [all_registers -clock clk_cfg -clock_pins]] {
    if {[clock_slew $pin] <= $slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_sinks [[$iterm getNet] getName] $pin
}

# The slow sinks of one net are grouped by place: a sink joins the first
# group whose first sink lies within ECO_CLOCK_CLUSTER um (Manhattan),
# and each group gets its own buffer. One buffer for all of a net's slow
# sinks drove 46 um of wire to two of them on the rebuild
# (u_regs.g_block[9] version_mask[7] and [1], 126 ps at TT after
# routing).
proc sink_groups {pins reach} {
    set groups {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] gx gy members
            if {abs($x - $gx) + abs($y - $gy) <= $reach} {
                lset groups $i [list $gx $gy [concat $members [list $pin]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $pin]]
        }
    }
    return [lmap group $groups {lindex $group 2}]
}

# Names that an earlier round of the ECO has not used yet
proc free_index {prefix index} {
    global block
    while {[$block findInst $prefix$index] ne "NULL" || [$block findNet $prefix$index] ne "NULL"} {
        incr index
    }
    return $index
}

set slew_count 0
set groups {}
dict for {net_name pins} $slow_sinks {
    foreach group [sink_groups $pins [expr {$::env(ECO_CLOCK_CLUSTER) * $dbu}]] {
        lappend groups $net_name $group
    }
}
foreach {net_name pins} $groups {
    set slew_count [free_index eco_clkbuf_ $slew_count]
    set slew_count [free_index eco_clknet_ $slew_count]
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set x [expr {$xs / [llength $pins] / $dbu}]
    set y [expr {$ys / [llength $pins] / $dbu}]
    set cell [expr {[llength $pins] <= 4 ? "BUFx4_ASAP7_75t_SL" : "BUFx12_ASAP7_75t_SL"}]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {clock_slew $pin}]]
    # Made by hand: insert_buffer with a location legalizes at once, and
    # the detailed placer is not set up yet (it crashed in legalCellPos).
    set net    [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_clkbuf_$slew_count]
    set output [odb::dbNet_create $block eco_clknet_$slew_count]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $output
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    utl::info FLW 920 [format "eco: clock net %s, %d sinks up to %.1f ps, behind %s (%s) at %.1f %.1f" \
                           $net_name [llength $pins] $worst [$inst getName] $cell $x $y]
    incr slew_count
}

# ----------------------------------------------------------------------
# 2. Port registers
# ----------------------------------------------------------------------

set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} { dict set port_pins [get_full_name $cell]/CLK 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} { dict set port_pins [get_full_name $cell]/CLK 1 }
}

set mean [mean_arrival $core_pins]
set arrival {}
set chain {}
foreach name [dict keys $port_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [lsearch -exact [get_property $pin clocks] [get_clocks clk_core]] < 0} continue
    dict set arrival $name [clock_arrival $pin]
    # The buffers and gates from the register up to the root, nearest
    # first.
    set buffers {}
    set iterm [sta::sta_to_db_pin $pin]
    while {[set inst [driving_cell $iterm]] ne ""} {
        lappend buffers [$inst getName]
        set iterm [clock_input $inst]
    }
    dict set chain $name $buffers
}
set values [dict values $arrival]
utl::info FLW 921 [format "eco: %d port registers of clk_core, %.1f to %.1f ps, mean of all registers %.1f ps" \
                       [dict size $arrival] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]

# Wire delay into each buffer of the chains, from its driver's output,
# taken before any edit changes the tree
set wire_delay {}
dict for {name buffers} $chain {
    for {set i 0} {$i + 1 < [llength $buffers]} {incr i} {
        set buffer [lindex $buffers $i]
        set driver [lindex $buffers $i+1]
        if {[dict exists $wire_delay $buffer]} continue
        if {![string match BUF* [[[$block findInst $driver] getMaster] getName]]} continue
        set input  [get_pins -quiet $buffer/[expr {[string match ICG* [[[$block findInst $buffer] getMaster] getName]] ? "CLK" : "A"}]]
        set output [get_pins -quiet $driver/Y]
        if {[llength $input] != 1 || [llength $output] != 1} continue
        dict set wire_delay $buffer [list $driver [expr {[clock_arrival $input] - [clock_arrival $output]}]]
    }
}

# Delay of each delay buffer: its output's arrival over its input's.
proc buffer_delay {name} {
    set a [get_pins $name/A]
    set y [get_pins $name/Y]
    return [expr {[get_property $y arrival_max_rise] - [get_property $a arrival_max_rise]}]
}

set high [expr {$mean + $::env(ECO_PORT_TARGET)}]
set low  [expr {$mean - $::env(ECO_PORT_FLOOR)}]
set bypassed {}
set progress 1
while {$progress} {
    set progress 0
    foreach {name value} [lsort -stride 2 -index 1 -real -decreasing $arrival] {
        if {$value <= $high} break
        # The list runs from the register upwards.
        foreach buffer [dict get $chain $name] {
            if {[dict exists $bypassed $buffer]} continue
            if {![string match clkdly_* $buffer] && ![string match delaybuf_* $buffer]} continue
            if {[sinks_below [$block findInst $buffer]] > $::env(ECO_BYPASS_SINKS)} continue
            set delay [buffer_delay $buffer]
            set below [dict keys [dict filter $chain script {key buffers} {
                expr {[lsearch -exact $buffers $buffer] >= 0}
            }]]
            set lowest [tcl::mathfunc::min {*}[lmap key $below {dict get $arrival $key}]]
            if {$lowest - $delay < $low} continue
            dict set bypassed $buffer $delay
            foreach key $below {
                dict set arrival $key [expr {[dict get $arrival $key] - $delay}]
            }
            set progress 1
            break
        }
        if {$progress} break
    }
}

# A bypass joins the buffer's loads to its input net and removes it.
dict for {buffer delay} $bypassed {
    set inst   [$block findInst $buffer]
    set source [[$inst findITerm A] getNet]
    set net    [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    utl::info FLW 922 [format "eco: delay buffer %s bypassed (%.1f ps, %d loads)" $buffer $delay [llength $loads]]
}
set values [dict values $arrival]
utl::info FLW 923 [format "eco: %d delay buffers bypassed; port registers estimated at %.1f to %.1f ps" \
                       [dict size $bypassed] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# A port register that is still late, with no delay buffer left to
# bypass (the scan ends among g_block[7]'s read registers, three tree
# buffers below their clock gate), gets a buffer of its own, driven from
# the net one or two levels up its branch, but never from above its clock
# gate. Its arrival is taken as that net's plus ECO_REHANG_DELAY.
# ECO_REHANG = 0 leaves them as they are: on the second pass the
# re-hung registers came out 66 to 74 ps late, because the new buffer's
# input wire crossed the region from the gate's output.
set rehang_count 0
foreach {name value} [lsort -stride 2 -index 1 -real -decreasing $arrival] {
    if {$value <= $high} break
    if {!$::env(ECO_REHANG)} {
        utl::warn FLW 926 [format "eco: port register %s stays at %.1f ps (no re-hang)" $name $value]
        continue
    }
    set buffers [dict get $chain $name]
    set choice ""
    for {set level 1} {$level <= 2 && $level < [llength $buffers]} {incr level} {
        if {[string match ICG* [[[$block findInst [lindex $buffers $level-1]] getMaster] getName]]} break
        set upper [$block findInst [lindex $buffers $level]]
        set output [expr {[string match ICG* [[$upper getMaster] getName]] ? "GCLK" : "Y"}]
        set upper_pin [get_pins -quiet "[$upper getName]/$output"]
        if {[llength $upper_pin] != 1} break
        set estimate [expr {[get_property $upper_pin arrival_max_rise] + $::env(ECO_REHANG_DELAY)}]
        set choice [list $upper $output $estimate]
        if {$estimate <= $high} break
    }
    if {$choice eq "" || [lindex $choice 2] >= $value} {
        utl::warn FLW 924 [format "eco: port register %s stays at %.1f ps" $name $value]
        continue
    }
    lassign $choice upper output estimate
    set rehang_count [free_index eco_clkport_ $rehang_count]
    set rehang_count [free_index eco_clkportnet_ $rehang_count]
    set iterm  [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] eco_clkport_$rehang_count]
    set net    [odb::dbNet_create $block eco_clkportnet_$rehang_count]
    $net setSigType CLOCK
    [$inst findITerm A] connect [[$upper findITerm $output] getNet]
    [$inst findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set arrival $name $estimate
    utl::info FLW 925 [format "eco: port register %s (%.1f ps) behind %s from %s, about %.1f ps" \
                           $name $value [$inst getName] [$upper getName] $estimate]
    incr rehang_count
}

# ----------------------------------------------------------------------
# 3. Slow wires to late port registers
# ----------------------------------------------------------------------

# A port register that is still late because a buffer above it waits on
# a long, loaded wire from its driver (the west leaves of the ingress
# below clkbuf_3_2_0: 43 ps of wire and 143 ps of slew after routing,
# against 4 ps on the east) gets that buffer moved to a copy of the
# driver, placed among the slow buffers and driven from the driver's own
# input net. ECO_CLOCK_CLONE = 0 leaves the tree as it is; ECO_CLOCK_WIRE
# (ps) is the wire delay from which a buffer counts as slow.
#
# A late port register whose leaf buffer hangs one level further down,
# below another load of such a driver, and sits among the slow buffers
# (within ECO_CLOCK_CLUSTER um of one), has its leaf moved to the copy
# too, so that it joins its neighbours' level. After the copy of the rebuild's
# second round, u_ingress operand1[9] to [18] stayed behind
# clkbuf_leaf_20, below clkbuf_4_4__f, 333 ps at SS against 285 to 308 ps
# for the other port registers: 47.9 ps of port-register skew, all of it
# from that one extra level (40 ps).
if {$::env(ECO_CLOCK_CLONE)} {
    set slow_loads {}
    set late_names {}
    foreach {name value} [lsort -stride 2 -index 1 -real -decreasing $arrival] {
        if {$value <= $high} break
        set found 0
        foreach buffer [dict get $chain $name] {
            if {![dict exists $wire_delay $buffer]} continue
            lassign [dict get $wire_delay $buffer] driver delay
            if {$delay < $::env(ECO_CLOCK_WIRE)} continue
            if {[$block findInst $buffer] eq "NULL" || [$block findInst $driver] eq "NULL"} break
            dict set slow_loads $driver $buffer $delay
            set found 1
            break
        }
        if {!$found} { lappend late_names $name }
    }
    set lifted {}
    set reach [expr {$::env(ECO_CLOCK_CLUSTER) * $dbu}]
    foreach name $late_names {
        set buffers [dict get $chain $name]
        if {[llength $buffers] < 3} continue
        lassign $buffers leaf middle driver
        if {![dict exists $slow_loads $driver]} continue
        if {[dict exists [dict get $slow_loads $driver] $leaf] || [dict exists $lifted $driver $leaf]} continue
        set leaf_inst [$block findInst $leaf]
        set middle_inst [$block findInst $middle]
        if {$leaf_inst eq "NULL" || $middle_inst eq "NULL"} continue
        if {![string match BUF* [[$leaf_inst getMaster] getName]] || ![string match BUF* [[$middle_inst getMaster] getName]]} continue
        lassign [[clock_input $leaf_inst] getAvgXY] found x y
        set nearest ""
        foreach buffer [dict keys [dict get $slow_loads $driver]] {
            lassign [[clock_input [$block findInst $buffer]] getAvgXY] found bx by
            set distance [expr {abs($x - $bx) + abs($y - $by)}]
            if {$distance <= $reach && ($nearest eq "" || $distance < [lindex $nearest 1])} {
                set nearest [list $buffer $distance]
            }
        }
        if {$nearest eq ""} {
            utl::info FLW 953 [format "eco: port register %s stays below %s, %s (no slow buffer of %s within %s um)" \
                                   $name $leaf $middle $driver $::env(ECO_CLOCK_CLUSTER)]
            continue
        }
        dict set lifted $driver $leaf $middle
        utl::info FLW 954 [format "eco: leaf %s of port register %s (%.1f ps) leaves %s for the copy of %s, %.1f um from %s" \
                               $leaf $name [dict get $arrival $name] $middle $driver \
                               [expr {[lindex $nearest 1] / double($dbu)}] [lindex $nearest 0]]
    }
    set clone_count 0
    dict for {driver loads} $slow_loads {
        set original [$block findInst $driver]
        set source [[$original findITerm A] getNet]
        set clone_count [free_index eco_clkclone_ $clone_count]
        set clone_count [free_index eco_clkclonenet_ $clone_count]
        set xs 0.0
        set ys 0.0
        foreach buffer [dict keys $loads] {
            lassign [[clock_input [$block findInst $buffer]] getAvgXY] found x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set x [expr {round($xs / [dict size $loads])}]
        set y [expr {round($ys / [dict size $loads])}]
        set inst   [odb::dbInst_create $block [$original getMaster] eco_clkclone_$clone_count]
        set output [odb::dbNet_create $block eco_clkclonenet_$clone_count]
        $output setSigType CLOCK
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $output
        foreach buffer [dict keys $loads] {
            set iterm [clock_input [$block findInst $buffer]]
            $iterm disconnect
            $iterm connect $output
        }
        # Lifted leaves join the copy; they do not move it.
        if {[dict exists $lifted $driver]} {
            foreach leaf [dict keys [dict get $lifted $driver]] {
                set iterm [clock_input [$block findInst $leaf]]
                $iterm disconnect
                $iterm connect $output
                utl::info FLW 955 "eco: leaf $leaf moved below [$inst getName]"
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set delays [dict values $loads]
        utl::info FLW 943 [format "eco: %d buffers below %s (wire %.1f to %.1f ps) moved to %s at %.1f %.1f" \
                               [dict size $loads] $driver [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
                               [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr clone_count
    }
    utl::info FLW 944 "eco: $clone_count clock buffers copied for slow wires"
}
