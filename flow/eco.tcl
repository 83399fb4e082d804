# ----------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Parasitics per corner
# ----------------------------------------------------------------------

# The routed database has no global routes: the incremental global route
# starts with a full one, and reroutes the nets that the ECO changes.
# Timing reads the extracted parasitics (ECO_SPEF: the flow's own
# 6_final.spef unless another is named; ASAP7 has one set of RC rules for
# the slow and the fast corner). Nets that the ECO changes get placement
# estimates instead, as the resizer makes them.
# The global route uses the flow's layers and capacities (flow/route.tcl):
# without them the clock nets were free to take M2 and M3.
remove_fillers
source [file dirname [info script]]/route.tcl
global_route -start_incremental
proc read_routed_parasitics {} {
    foreach scene [sta::scenes] {
        read_spef -corner $scene $::env(ECO_SPEF)
    }
}
read_routed_parasitics

# The SDC sets every port delay from the register nearest the mean clock
# arrival (at_mean_arrival), which it picks when it is read. Read before
# the parasitics, it picked that register from clock latencies without
# wires. On the third make signoff's layout the ECO and the flow's final
# report (which reads the SDC that the ECO writes) then read hold at the
# scan inputs 24 ps better than signoff, which picks the register on the
# extracted layout: +2.81 ps against -21.6 ps at FF, scan_in[13] to
# u_egress.valid[9]. So the SDC is read after the routed parasitics.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach name [array names ::clock_arrival::chosen] {
    utl::info FLW 941 "eco: port delays of [lindex [split $name ,] 0] from [lindex [split $name ,] 1]"
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}

set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------
# Clock tree edits
# ----------------------------------------------------------------------

# The clock tree step leaves the tree's nets and cells dont-touch, and the
# clock edits rewire them: on the rebuild's routed layout the first edit
# stopped the stage (ODB-0373). They are released here; the repair below
# keeps them fixed again on its own.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        [$driver getInst] setDoNotTouch 0
    }
}

source [file dirname [info script]]/eco_clock.tcl

# ----------------------------------------------------------------------
# Buffers at output ports
# ----------------------------------------------------------------------

# Sign-off wants a buffer between each switching port and the logic. The
# scan outputs came straight from the last flip-flop of each chain; each
# gets a buffer beside its pin, legalized with the other new cells.
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_port_$port_count]
    set output [odb::dbNet_create $block eco_port_net_$port_count]
    [$inst findITerm A] connect $net
    $bterm disconnect
    $bterm connect $output
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 929 "eco: output [$bterm getName] from [$master getName] now behind [$inst getName]"
    incr port_count
}
utl::info FLW 930 "eco: $port_count output ports given a buffer"

# The resizer wants estimates that it can keep up to date: all nets are
# estimated, the extracted parasitics read again, and the nets that the
# clock edits changed estimated once more.
proc estimate_changed_nets {} {
    global block pins_before
    estimate_parasitics -placement
    read_routed_parasitics
    set estimated 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
        set sta_net [get_nets -quiet $name]
        if {[llength $sta_net] != 1} {
            utl::error FLW 927 "eco: no timing net for $name"
        }
        est::estimate_parasitic_net $sta_net
        incr estimated
    }
    return $estimated
}
utl::info FLW 926 "eco: [estimate_changed_nets] nets changed by the clock edits, estimated from the placement"
report_worst_slack -max
report_worst_slack -min

# Hold buffers that a moved clock no longer needs
#
# A west input's hold buffers were sized for its register's late clock.
# Once ECO_CLOCK_CLONE brings that clock forward, the input's setup pays
# for them: a hold buffer in front of an input path that misses setup is
# taken out while the endpoint's hold slack, less the buffer's fast
# delay, stays at ECO_HOLD_MARGIN. The repair below mends what is left.
if {$::env(ECO_CLOCK_CLONE)} {
    set trimmed 0
    # Names first: a path does not outlive an edit of the netlist.
    set endpoints {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach endpoint $endpoints {
        if {[catch {get_pins $endpoint} pin] || [llength $pin] != 1} continue
        if {[get_property $pin direction] ne "input"} continue
        # Walk up from the endpoint through single-load buffers; the
        # port's input buffer stays.
        set cursor $pin
        while {[get_property $pin slack_max] < 0.0} {
            set net [get_nets -of_objects $cursor]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
            set name [get_full_name [get_cells -of_objects $driver]]
            set input [get_pins -quiet $name/A]
            if {[llength $input] != 1} break
            if {[string match input* $name]} {
                set cursor $input
                continue
            }
            if {![string match hold* $name] && ![string match eco_hold_* $name]} break
            set delay [expr {min([get_property $driver arrival_min_rise] - [get_property $input arrival_min_rise],
                                 [get_property $driver arrival_min_fall] - [get_property $input arrival_min_fall])}]
            if {[get_property $pin slack_min] - $delay < $::env(ECO_HOLD_MARGIN)} break
            set source_net [get_nets -of_objects $input]
            set inst   [$block findInst $name]
            set source [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            set load   [sta::sta_to_db_pin $cursor]
            $load disconnect
            $load connect $source
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            est::estimate_parasitic_net $source_net
            incr trimmed
        }
    }
    # The repair needs one parasitics state again: taking the buffers out
    # left it mixed, and repair_design stopped with EST-0104.
    set estimated [estimate_changed_nets]
    utl::info FLW 945 "eco: $trimmed hold buffers taken out of input paths that miss setup, $estimated changed nets estimated"
    report_worst_slack -max
    report_worst_slack -min
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The tree's cells and nets stand: the repair resized clock buffers in
# place (to BUFx16f in another flavour), which the placer could neither
# keep nor move, since they are FIRM, and it buffers clock nets that feed
# clock gates' clock pins.
set tree_cells {}
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend tree_nets $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} continue
    # Clock gates stay free: the repair buffers their enables, and a
    # dont-touch gate stopped it there (RSZ-3006).
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    lappend tree_cells $inst
}
utl::info FLW 928 "eco: [llength $tree_cells] clock tree cells and [llength $tree_nets] nets kept as they are"

repair_design_helper
# Buffers stay: the move that removes them began a second round on the
# hold buffers that the first round had put in front of a scan input,
# and the stage stopped there with GRT-0703.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal

# At its buffer cap the resizer stops with an error (RSZ-0060); its
# buffers stay in, and the endpoints left go to the loop below.
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
                -max_buffer_percent 5} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    utl::warn FLW 937 "eco: hold repair stopped at 5% of the instances in buffers"
}
report_worst_slack -min
report_tns -min

foreach inst $tree_cells {
    $inst setDoNotTouch 0
}
foreach net $tree_nets {
    $net setDoNotTouch 0
}

# Only new and resized cells move, so that the routing of the rest holds.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
utl::info FLW 910 "eco: placement violations [check_placement -verbose]"

# The hold repair can leave endpoints whose setup slack has no room for
# one of its buffers (RSZ-0064): the west inputs into their P1 registers,
# whose window between the SS setup and the FF hold check is narrow. It
# also leaves scan inputs driven by a net with many functional loads,
# where its buffer would delay them all. Each endpoint left gets a buffer
# in front of its own pin, and only while the endpoint's setup slack
# stays positive; a buffer that breaks setup is taken out again. Where
# setup has ECO_HOLD_SLOW_SETUP to spare, as on scan inputs, the buffer
# is the slower RVT one, so that fewer rounds close a larger miss. The
# buffers are legalized as they are inserted, which needs the placement
# above. The loop works to the repair's own margin (ECO_HOLD_MARGIN), not
# to zero: the whole route that follows moves hold by some picoseconds
# either way, and endpoints left just above zero ended below it.
set hold_count 0
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $::env(ECO_HOLD_MARGIN)] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    if {[llength $endpoints] == 0} break
    set added 0
    foreach name $endpoints {
        # Output ports are no register pins: their hold stays with the repair.
        if {[catch {get_pins $name} pin] || [llength $pin] != 1} continue
        set setup_before [get_property $pin slack_max]
        set hold_cell BUFx2_ASAP7_75t_SL
        if {$setup_before >= $::env(ECO_HOLD_SLOW_SETUP)} {
            set hold_cell BUFx2_ASAP7_75t_R
        }
        insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name eco_hold_$hold_count \
            -net_name eco_hold_net_$hold_count
        incr hold_count
        # insert_buffer may append a number to the name: take the driver.
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set buffer [get_full_name [get_cells -of_objects $driver]]
        if {![string match eco_hold_* $buffer]} {
            utl::error FLW 913 "eco: no hold buffer in front of $name"
        }
        if {[get_property $pin slack_max] < 0.0 && $setup_before >= 0.0} {
            # Undone by hand: remove_buffers also took out a neighbouring
            # buffer here, and with an unknown name it strips every one.
            set inst   [$block findInst $buffer]
            set source [[$inst findITerm A] getNet]
            set net    [[$inst findITerm Y] getNet]
            set load   [sta::sta_to_db_pin $pin]
            $load disconnect
            $load connect $source
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            continue
        }
        incr added
    }
    utl::info FLW 912 "eco: hold round $round, [llength $endpoints] endpoints, $added buffers kept"
    if {$added == 0} break
}

# The loop's buffers are placed again with everything else held: at the
# current RTL one of them, at the west edge in front of u_ingress
# sidx1[11], was left off its site and shorted that flip-flop, and the
# fill check stopped the stage (DPL-0006).
if {$hold_count > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[string match eco_hold_* [$inst getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 946 "eco: hold buffers placed again, placement violations [check_placement -verbose]"
}
report_worst_slack -min
report_tns -min


# ----------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------

# A net is rerouted when its pins changed, or when one of its cells is
# new, resized or moved.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    dict set changed $name 1
}

set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set redo [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$redo} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} {
                set redo 1
                break
            }
        }
    }
    if {$redo && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
utl::info FLW 911 "eco: [dict size $changed] cells changed, wires of $touched nets removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ECO_ROUTE = changed reroutes only the nets above. On the rebuild's
# layout the detailed route then stopped three times in its third
# iteration with DRT-1231, each time on a pin of a cell that the ECO had
# not touched (key1[26]/SE, then operand1[30]/SI and req_select[1]/D after
# the first cell's wires were taken out), so it never ended. With
# ECO_ROUTE = all every signal wire is taken out and the detailed router
# routes the whole block again along the guides of the global route
# above, as the flow's own detailed route does, which ended at 0
# violations on this layout.
#
# The global route is then made again for every net, not kept from the
# flow's. The incremental route above lays only the changed nets, round
# the guides of all the others. On the fifth make signoff, net _04029_
# (g_block[8] read_word[120] to five loads beside B7, across the macro
# pair B7 and B8) had 462 ps of slew at SS after the first round and
# 389 ps after the second, whose route gave it 191 um on M2 to M5 with
# 0.9 um of M6; a whole new global route of the second round's layout
# gave it 82 um, 43 um of them on M6 over the macros (run record "M6
# capacity at global routing, scan-chain ends, fifth make signoff",
# section 4).
# ECO_GLOBAL_ROUTE = kept routes along the incremental route's guides, as
# before. The new route lays the clock nets again too, which moves hold:
# on clone E's second round, whose edits were small (376 cells), hold on
# scan hops in blocks 9 to 11 went from +10.03 ps on estimates to
# -6.07 ps at FF, while the same round with kept guides on clone C went
# from +10.04 to +6.01 ps (same record, section 6). So the first round,
# which meets the detours, takes a new route, and the second keeps its
# guides (Makefile).
set removed 0
if {$::env(ECO_ROUTE) eq "all"} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
    if {$::env(ECO_GLOBAL_ROUTE) eq "new"} {
        global_route -congestion_iterations 30 -verbose \
            -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_whole.rpt
    } elseif {$::env(ECO_GLOBAL_ROUTE) ne "kept"} {
        utl::error FLW 942 "eco: ECO_GLOBAL_ROUTE is $::env(ECO_GLOBAL_ROUTE), not new or kept"
    }
} elseif {$::env(ECO_ROUTE) ne "changed"} {
    utl::error FLW 938 "eco: ECO_ROUTE is $::env(ECO_ROUTE), not all or changed"
}
utl::info FLW 939 "eco: route $::env(ECO_ROUTE), wires of $removed more nets removed[expr {$::env(ECO_ROUTE) eq "all" && $::env(ECO_GLOBAL_ROUTE) eq "new" ? ", global route made again" : ""}]"

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/6_eco_placed.odb

# The router's guides-tiles iterations, which it starts once fewer than
# about 100 violations are left, stopped the first run of this stage
# after an hour with DRT-1231 (a flip-flop's SI pin with no access point
# inside the worker's box), and a failed call writes none of its routing.
# So the standard iterations run first and their routing is kept, and the
# rest runs in a second call. On the rebuild's layout the first call
# stopped too, in its third iteration, on the SE pin of an input register
# whose cell, neighbours and nets the ECO had not touched. A call that
# stops so is run again after the wires of that cell's nets are taken
# out. The end iteration is given in every call: the first full run of
# this stage stopped its second call after iteration 3 too, since the
# first call's setting stays.
set calls [list $::env(ECO_ROUTE_FIRST_ITER) $::env(ECO_ROUTE_LAST_ITER)]
if {$::env(ECO_ROUTE) eq "all"} {
    # One call, as in the flow's detailed route.
    set calls [list $::env(ECO_ROUTE_LAST_ITER)]
}
set call 0
set failed_pins {}
while {$call < [llength $calls]} {
    if {![catch {detailed_route -droute_end_iter [lindex $calls $call] \
                     -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]} {
        write_db $::env(RESULTS_DIR)/6_eco_route_$call.odb
        incr call
        continue
    }

    # The Tcl error holds only the message's code: the pin is in the log.
    set log [open $::env(LOG_DIR)/6_eco.log]
    set text [read $log]
    close $log
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$message ne "DRT-1231" || [llength $found] == 0} {
        utl::error FLW 931 "eco: detailed route failed: $message"
    }
    set pin_name [lindex $found end]
    if {$::env(ECO_ROUTE) eq "changed"} {
        # A partial route that meets DRT-1231 is not rerouted whole in the
        # same session: on the rebuild's second round that route stuck at
        # 1,787 violations from its fifth iteration on, while the whole
        # route of a fresh session (ECO_ROUTE = all) ended at 0.
        utl::error FLW 940 "eco: DRT-1231 on $pin_name in a partial route; run the stage with ECO_ROUTE=all"
    }
    if {$pin_name in $failed_pins || [llength $failed_pins] >= 4} {
        utl::error FLW 934 "eco: detailed route stopped again with DRT-1231 on $pin_name"
    }
    lappend failed_pins $pin_name
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        utl::error FLW 932 "eco: no pin $pin_name after DRT-1231"
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend nets [$net getName]
    }
    utl::warn FLW 933 "eco: DRT-1231 on $pin_name; wires of [join $nets {, }] taken out, call [expr {$call + 1}] again"
}

# Violations left are reported, not hidden: the database is still written,
# so that sign-off can judge it.
set report [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
set left [regexp -all {violation type:} [read $report]]
close $report
if {$left > 0} {
    utl::warn FLW 936 "eco: $left routing violations left"
} else {
    utl::info FLW 936 "eco: no routing violation left"
}

filler_placement $::env(FILL_CELLS)
check_placement

# global_connect skips dont-touch cells (ODB-0383), and the clock tree's
# cells are dont-touch since the tree was built, so they are released
# for it.
set fixed [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $fixed {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $fixed {
    $inst setDoNotTouch 1
}

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
