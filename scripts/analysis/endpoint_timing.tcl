# ----------------------------------------------------------------------
# endpoint_timing.tcl
# Endpoint slack and pin slew at one corner
# ----------------------------------------------------------------------

# Run in openroad from the repository root, one session a source of
# parasitics (TIMING_PARASITICS = grt or spef).
#   grt:  TIMING_ODB is a database at the end of global route. Its nets are
#         routed again with the layers of flow/route.tcl and no repair.
#   spef: TIMING_ODB is the routed database and TIMING_SPEF its extraction.
# TIMING_LIBS is a Tcl file that sets ::so::libs, as sign-off writes it.
# TIMING_PATHS and TIMING_SLEWS, both optional, list endpoint pins and
# slew pins, one a line. A session takes about 2 minutes (spef) or 8
# (grt, with 2 threads).

set parasitics $::env(TIMING_PARASITICS)
set out_dir    $::env(TIMING_OUT)
set platform   $::env(TIMING_PLATFORM)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(TIMING_THREADS)] ? $::env(TIMING_THREADS) : 3}]

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Libraries and database
namespace eval ::so {}
source $::env(TIMING_LIBS)
suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::env(TIMING_ODB)
source $platform/setRC.tcl

# Parasitics
proc load_parasitics {kind} {
    if {$kind eq "spef"} {
        read_spef $::env(TIMING_SPEF)
    } else {
        estimate_parasitics -$kind
    }
}

# The repair margins that flow/route.tcl hands on are not used here.
if {$parasitics eq "grt"} {
    foreach name {GRT_SETUP_MARGIN GRT_HOLD_MARGIN} {
        if {![info exists ::env($name)]} { set ::env($name) 0 }
    }
    source flow/route.tcl

    # The router gives clock nets their own layers only once it knows them.
    create_clock -name clk_core -period 909  [get_ports clk_core]
    create_clock -name clk_cfg  -period 5000 [get_ports clk_cfg]
    global_route -congestion_iterations 30 -verbose
    write_guides $out_dir/grt.guide
    set kinds {global_routing placement}
} else {
    set kinds {spef}
}
load_parasitics [lindex $kinds 0]

# Constraints as sign-off reads them
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER SS
set ::SIGNOFF_ROLE slow
source constraints/mau_cluster.func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Endpoints
proc dump_slacks {file} {
    set channel [open $file w]
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
        set start [get_property $end startpoint]
        puts $channel [join [list [ns [$end slack]] [get_full_name [$end pin]] [get_full_name $start]] \t]
    }
    close $channel
}

# Path points with their cell locations (um)
proc dump_paths {list_file file} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set channel [open $file w]
    set input [open $list_file]
    set names [split [string trim [read $input]] \n]
    close $input
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { puts $channel "missing\t$name"; continue }
        set end [lindex [sta::find_timing_paths -to $pin -path_delay max] 0]
        puts $channel "end\t$name\t[ns [$end slack]]\t[ns [$end data_arrival_time]]\t[ns [$end data_required_time]]"
        foreach point [get_property $end points] {
            set point_pin [get_property $point pin]
            set x ""
            set y ""
            if {![$point_pin is_top_level_port]} {
                set instance [sta::sta_to_db_inst [$point_pin instance]]
                lassign [$instance getLocation] x y
                set x [format %.2f [expr {$x / $scale}]]
                set y [format %.2f [expr {$y / $scale}]]
            }
            puts $channel "point\t[get_full_name $point_pin]\t[get_property $point arrival]\t$x\t$y"
        }
        report_checks -to $pin -path_delay max -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 >> [file rootname $file].rpt
    }
    close $channel
}

# Slew at pins, and the load of the net that drives them
proc dump_slews {list_file file} {
    set channel [open $file w]
    set nets {}
    set input [open $list_file]
    foreach name [split [string trim [read $input]] \n] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { puts $channel "missing\t$name"; continue }
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
        set net [get_nets -of_objects $pin]
        puts $channel "$name\t[ns $slew]\t[get_full_name $net]"
        dict set nets [get_full_name $net] 1
    }
    close $input
    close $channel
    foreach net [dict keys $nets] {
        report_net -digits 4 $net >> [file rootname $file].rpt
    }

    # Registers at both ends of each net, to tell its unit
    set channel [open [file rootname $file]_ends.tsv w]
    foreach net [dict keys $nets] {
        set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
        if {$driver eq ""} continue
        set starts [lmap pin [lrange [get_fanin -to $driver -startpoints_only -flat] 0 2] { get_full_name $pin }]
        set ends [lmap pin [lrange [get_fanout -from $driver -endpoints_only -flat] 0 2] { get_full_name $pin }]
        puts $channel [join [list $net [get_full_name $driver] [join $starts " "] [join $ends " "]] \t]
    }
    close $channel
}

# Reports for each source of parasitics
foreach kind $kinds {
    if {$kind ne [lindex $kinds 0]} { load_parasitics $kind }
    puts "worst setup slack ($kind): [ns [sta::worst_slack_cmd max]]"
    dump_slacks $out_dir/slack_$kind.tsv
    if {[info exists ::env(TIMING_PATHS)]} {
        dump_paths $::env(TIMING_PATHS) $out_dir/paths_$kind.tsv
    }
    if {[info exists ::env(TIMING_SLEWS)]} {
        dump_slews $::env(TIMING_SLEWS) $out_dir/slews_$kind.tsv
    }
}
