# ----------------------------------------------------------------------
# cts.tcl
# Clock tree hooks of mau_cluster
# ----------------------------------------------------------------------

# ORFS sources this file as PRE_CTS_TCL and again as POST_CTS_TCL, in one
# session. Hooks run inside a procedure, so shared state is global.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

if {![info exists ::macro_clock_pins]} {

    # ------------------------------------------------------------------
    # Before the tree
    # ------------------------------------------------------------------

    # The platform's clock wire estimate (51 ohm/um) is well above the
    # 19 ohm/um of M5, where the trunks run.
    set_wire_rc -clock -layer M5

    # Macro clock pins
    # The tree builder would put the macros on a tree of their own, clocked
    # apart from the registers around them. Their clock pins are taken off
    # the net here and joined to the register tree once it is built.
    set ::macro_clock_pins {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst  [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set net [$iterm getNet]
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
    utl::info FLW 901 "cts: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
    return
}

# ----------------------------------------------------------------------
# Root buffer at the clock pin
# ----------------------------------------------------------------------

# The tree builder puts its root buffers at the centres of their trees,
# so the port's BUFx2 drove 80 um of wire and two roots (130 ps to the
# first buffer output). One buffer beside the pin drives them instead.
set root_master BUFx12_ASAP7_75t_SL
set clock_pin   [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box     [$clock_pin getBBox]
set root_x      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y      [expr {[$pin_box yMax] / double($dbu) + 2.0}]
insert_buffer -net clk_core -buffer_cell $root_master -location [list $root_x $root_y] \
    -buffer_name clkroot_clk_core -net_name clknet_root_clk_core

# ----------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Leaf buffers below a net: buffers that drive flip-flops and nothing
# else. Clock gates end the walk, so that a macro never lands behind one,
# and the leaves of the gates' own branch, which also drive gates, do not
# count.
proc leaf_buffers {root} {
    set leaves {}
    set nets [list $root]
    set seen [dict create [$root getName] 1]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set next [[$inst findITerm Y] getNet]
            if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
            dict set seen [$next getName] 1
            lappend nets $next
            set flops 0
            set others 0
            foreach sink [$next getITerms] {
                if {![$sink isInputSignal]} continue
                set master [[$sink getInst] getMaster]
                if {[is_buffer [$sink getInst]] || [$master isBlock] || [string match ICG* [$master getName]]} {
                    incr others
                } else {
                    incr flops
                }
            }
            if {$flops > 0 && $others == 0} {
                lappend leaves $inst
            }
        }
    }
    return $leaves
}

# A macro clock pin (25 fF) hung on a tree net slowed every leaf below
# that net, and the branches drifted apart. Each macro gets a buffer of
# its own instead, a copy of the buffer that feeds its nearest leaf,
# driven from that buffer's input. The macro is then clocked about one
# leaf delay ahead of its request and read registers, which helps hold at
# the macro inputs (50 ps) and setup on the read path.
set macro_count 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root  [$block findNet $net_name]
    lassign [pin_location $iterm] pin_x pin_y

    set best  ""
    set reach 0
    foreach leaf [leaf_buffers $root] {
        lassign [pin_location [$leaf findITerm A]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $reach} {
            set best  $leaf
            set reach $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 902 "cts: no leaf buffer below $net_name for $inst_name"
    }

    set model  $best
    set feeder [[[$best findITerm A] getNet] getFirstOutput]
    if {$feeder ne "NULL" && [is_buffer [$feeder getInst]]} {
        set model [$feeder getInst]
    }
    set source [[$model findITerm A] getNet]

    set name   "clkbuf_macro_${macro_count}_$net_name"
    set buffer [odb::dbInst_create $block [$model getMaster] $name]
    set net    [odb::dbNet_create $block "clknet_macro_${macro_count}_$net_name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr macro_count

    utl::info FLW 903 [format "cts: %s/%s by %s from %s (copy of %s, leaf %s at %.1f um)" \
                           $inst_name $pin_name $name [$source getName] [$model getName] \
                           [$best getName] [expr {double($reach) / $dbu}]]
}

# ----------------------------------------------------------------------
# Port register balance
# ----------------------------------------------------------------------

# The west P1 registers sit in the far north-west corner and the east
# registers along the east edge, on branches about 40 ps apart. Delay
# buffers are put in front of the early leaves of port registers, so
# that they arrive near one target. Sign-off counts the port budgets from
# the mean arrival of all registers, so that mean is the target
# (PORT_BALANCE_REFERENCE = mean). The tree of the second pass was
# padded to 16 ps under its latest port leaf (latest), which left the
# egress registers up to 92 ps behind the mean.
# Scan-chain ends count too: in functional mode the scan ports of a
# clk_core chain carry the budgets of the w_* and e_* ports, and sign-off
# holds their first and last registers to the same skew limit. On the
# fourth make signoff, u_egress.valid[9] and [8] (ends of chains) were
# outside the balance and arrived up to 105.1 ps after the register
# mean (run record "Port delays chosen on the extracted layout, fourth
# make signoff", section 5).
proc port_registers {} {
    set names {}
    set core {}
    foreach cell [all_registers -cells -clock clk_core] {
        dict set core [get_full_name $cell] 1
    }
    foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        if {[dict exists $core $name]} { dict set names $name 1 }
    }
    foreach path [find_timing_paths -to [get_ports scan_out*] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        if {[dict exists $core $name]} { dict set names $name 1 }
    }
    set scan_ends [dict size $names]
    foreach path [find_timing_paths -from [get_ports w_*] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set names [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to [get_ports e_*] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set names [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
    }
    utl::info FLW 909 "cts: [dict size $names] port registers, $scan_ends of them clk_core scan-chain ends"
    return [dict keys $names]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc arrival_range {leaves} {
    set values [lmap {leaf pins} $leaves {mean_arrival $pins}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set leaves {}
foreach name [port_registers] {
    set pin    [get_pins $name/CLK]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    # The database's name, which escapes the brackets of the gated trees'
    # buffer names (clkbuf_2_0__f_u_ingress.g_channel\[3\].key4_clk) where
    # the timer's does not.
    dict lappend leaves [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] $pin
}
lassign [arrival_range $leaves] low high
set register_mean [mean_arrival [all_registers -clock clk_core -edge_triggered -clock_pins]]
utl::info FLW 905 [format "cts: %d port register leaves, arrivals %.1f to %.1f ps, register mean %.1f ps" \
                       [dict size $leaves] $low $high $register_mean]

# The target is 16 ps under the latest leaf. Each round puts a fast delay
# buffer in front of every leaf that is over 6 ps early, legalizes the
# buffers and extracts again, and only then picks each new buffer's
# flavour: the slowest that keeps the leaf under the target, so that
# padding does not raise the insertion delay. The flavours share one
# footprint, so the pick needs no new placement. Buffers are only ever
# added, because taking them out again made the rounds oscillate.
proc pick_delay {buffer pins target masters} {
    set best [lindex $masters 0]
    foreach master $masters {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        if {[mean_arrival $pins] <= $target} {
            set best $master
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
}

set delay_masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set delay_count 0
set reference [expr {[info exists ::env(PORT_BALANCE_REFERENCE)] ? $::env(PORT_BALANCE_REFERENCE) : "mean"}]
set target [expr {$reference eq "mean" ? $register_mean + 6.0 : $high - 16.0}]

# A port register can hang on a buffer that also drives further tree
# buffers (u_egress.e_valid on a level-4 buffer, say). A delay buffer in
# front of such a driver delays its whole subtree, whose own leaves are
# then delayed again: on the placement with free channel mouths this put
# four delay buffers (110 ps) in front of 43 east registers. Such
# registers are split off instead, onto a delay buffer of their own that
# the driver's net feeds, and later rounds go in front of that buffer.
proc drives_only_registers {inst} {
    set net [[$inst getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {![$master isSequential] || [string match ICG* [$master getName]]} {
            return 0
        }
    }
    return 1
}

# PORT_BALANCE_ROUNDS sets the number of rounds and PORT_BALANCE_SPLIT
# (1) the split. On the placement with free channel mouths the leaves
# spread 310.7 to 403.8 ps before the first round; two rounds without the
# split left 315.7 to 403.8 ps, and with it 334.5, 359.3, 375.3 and
# 383.9 to 428.5 ps after one to four rounds. Three rounds with the split
# gave the better tree; at the end of global routing its hold was
# +3.2 ps against -4.0 ps, its setup -56.0 ps against -23.3 ps (run record
# "Second full pass"). The sign-off run of that record was made with two
# rounds and no split. The split is the default since the rebuild's
# routed layout showed the cost of a delay buffer in front of a shared
# driver (flow/config.mk).
set heads {}
set rounds $::env(PORT_BALANCE_ROUNDS)
proc balance_open {reference target low high} {
    if {$reference eq "mean"} {
        return [expr {$target - $low > 12.0}]
    }
    return [expr {$high - $low > 24.0}]
}
for {set round 0} {$round < $rounds && [balance_open $reference $target $low $high]} {incr round} {
    set added {}
    foreach {leaf pins} $leaves {
        if {[mean_arrival $pins] > $target - 6.0} continue

        set leaf_inst [$block findInst $leaf]
        # A leaf that is no buffer (a clock gate's output) is always split,
        # since no buffer goes in front of a gate here.
        set gate_leaf [expr {![is_buffer $leaf_inst]}]
        if {$gate_leaf && !$::env(PORT_BALANCE_SPLIT) && ![dict exists $heads $leaf]} {
            utl::warn FLW 910 "cts: port registers on [[$leaf_inst getMaster] getName] $leaf left unbalanced (PORT_BALANCE_SPLIT is 0)"
            continue
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] \
                        clkdly_$delay_count]
        set net    [odb::dbNet_create $block clknet_dly_$delay_count]
        $net setSigType CLOCK
        if {$::env(PORT_BALANCE_SPLIT) && ![dict exists $heads $leaf] && ($gate_leaf || ![drives_only_registers $leaf_inst])} {
            # Split: the port registers of this driver move behind the buffer.
            [$buffer findITerm A] connect [[$leaf_inst getFirstOutput] getNet]
            [$buffer findITerm Y] connect $net
            foreach pin $pins {
                set iterm [sta::sta_to_db_pin $pin]
                $iterm disconnect
                $iterm connect $net
            }
            dict set heads $leaf [$buffer getName]
        } else {
            # A second buffer goes in front of the first, on the tree net.
            set start [expr {[dict exists $heads $leaf] ? [$block findInst [dict get $heads $leaf]] : $leaf_inst}]
            set head [$start findITerm A]
            while {[string match clkdly_* [[[[$head getNet] getFirstOutput] getInst] getName]]} {
                set head [[[[$head getNet] getFirstOutput] getInst] findITerm A]
            }
            set source [$head getNet]
            $head disconnect
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            $head connect $net
        }
        $buffer setLocation {*}[$leaf_inst getLocation]
        $buffer setPlacementStatus PLACED
        lappend added $buffer $pins
        incr delay_count
    }
    if {[llength $added] == 0} break
    detailed_placement
    estimate_parasitics -placement

    foreach {buffer pins} $added {
        pick_delay $buffer $pins $target $delay_masters
    }
    lassign [arrival_range $leaves] low high
    utl::info FLW 906 [format "cts: round %d, %d delay buffers, arrivals %.1f to %.1f ps" \
                           $round $delay_count $low $high]
}
# Late port leaves
# The port registers at the west and east edges sit at the ends of the
# tree, and on the third pass 25 of their leaves arrived more than 30 ps
# after the register mean. Delay buffers cannot bring them in. Such a
# leaf buffer is moved one level up the tree instead, onto the input net
# of the buffer that feeds it, if that one is a plain buffer (never past
# a clock gate), and kept there only if its registers then arrive
# earlier.
proc leaf_source {inst} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set parent [$driver getInst]
    if {![is_buffer $parent]} { return "" }
    set upper [[$parent findITerm A] getNet]
    if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} { return "" }
    # Never onto a delay buffer's output: on the rebuild, ten BUFx12
    # leaves moved onto the output of clkdly_0 (a BUFx2), which then took
    # 95 ps.
    if {[string match clkdly_* [[[$upper getFirstOutput] getInst] getName]]} { return "" }
    return [list $net $upper]
}

set late_limit [expr {[info exists ::env(PORT_LATE_LIMIT)] ? $::env(PORT_LATE_LIMIT) : 20.0}]
set skip_limit [expr {$register_mean + $late_limit}]
set skipped 0
foreach {leaf pins} $leaves {
    set before [mean_arrival $pins]
    if {$before <= $skip_limit} continue
    set leaf_inst [$block findInst $leaf]
    if {$leaf_inst eq "NULL" || ![is_buffer $leaf_inst]} continue
    set nets [leaf_source $leaf_inst]
    if {$nets eq ""} continue
    lassign $nets net upper
    set input [$leaf_inst findITerm A]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set after [mean_arrival $pins]
    if {$after >= $before} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        continue
    }
    utl::info FLW 908 [format "cts: leaf %s moved up from %s, %.1f to %.1f ps" \
                           $leaf [$net getName] $before $after]
    incr skipped
}

set late 0
foreach {leaf pins} $leaves {
    if {[mean_arrival $pins] > $register_mean + 30.0} {
        incr late
    }
}
utl::info FLW 907 [format "cts: target %.1f ps, %d leaves moved up, %d port register leaves more than 30 ps after the register mean" \
                       $target $skipped $late]

# Supplies of the tree's cells first: global_connect skips a dont-touch
# cell (ODB-0383), which left the 982 clock buffers of the rebuild with
# their VDD and VSS on no net.
global_connect

# The tree's cells are fixed from here on. Legalizing the 4,500 hold
# buffers moved leaves and delay buffers, and spread the port registers
# from 22 to 41 ps again. They are also kept from the repairs, which
# upsized fixed root buffers onto the row-end taps (DPL-0033).
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    $net setDoNotTouch 1
    if {$driver ne "NULL"} {
        [$driver getInst] setPlacementStatus FIRM
        # A dont-touch clock gate would refuse a buffer at its enable.
        if {![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            [$driver getInst] setDoNotTouch 1
        }
    }
}

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# The port budgets count from the mean arrival of the tree, so the SDC
# is read again once the tree is built. The flow's SDC leaves scan_en
# free, so its 6,900 loads get a buffer tree here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design_helper

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
utl::info FLW 904 "Placement violations [check_placement -verbose]."
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene [sta::scenes] {
    report_checks -path_delay min_max -scenes $scene -format end
}
report_checks -path_delay max -group_path_count 20 -format end \
    > $::env(REPORTS_DIR)/4_cts_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end \
    > $::env(REPORTS_DIR)/4_cts_hold_ends.rpt
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
