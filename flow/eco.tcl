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

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------
# Parasitics per corner
# ----------------------------------------------------------------------

# Sign-off's extraction is used where it exists (ECO_SPEF_DIR holding
# SS.spef and FF.spef), else the design is extracted here.
set spef_names {slow SS fast FF}
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach scene [sta::scenes] {
        read_spef -corner $scene $::env(ECO_SPEF_DIR)/[dict get $spef_names $scene].spef
    }
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_eco_before.spef
    foreach scene [sta::scenes] {
        read_spef -corner $scene $::env(RESULTS_DIR)/6_eco_before.spef
    }
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------

remove_fillers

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
# Repair
# ----------------------------------------------------------------------

global_route -start_incremental

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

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
# whose window between the SS setup and the FF hold check is narrow. Each
# such endpoint gets the fastest buffer in front of its D pin, at most
# three in a row, and only while the endpoint's setup slack stays
# positive; a buffer that breaks setup is taken out again. The buffers
# are legalized as they are inserted, which needs the placement above.
set hold_cell  BUFx2_ASAP7_75t_SL
set hold_count 0
for {set round 0} {$round < 3} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    if {[llength $endpoints] == 0} break
    set added 0
    foreach name $endpoints {
        # Output ports are no register pins: their hold stays with the repair.
        if {[catch {get_pins $name} pin] || [llength $pin] != 1} continue
        set before [get_property $pin slack_max]
        insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name eco_hold_$hold_count \
            -net_name eco_hold_net_$hold_count
        incr hold_count
        # insert_buffer may append a number to the name: take the driver.
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set buffer [get_full_name [get_cells -of_objects $driver]]
        if {![string match eco_hold_* $buffer]} {
            utl::error FLW 913 "eco: no hold buffer in front of $name"
        }
        if {[get_property $pin slack_max] < 0.0 && $before >= 0.0} {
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

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
