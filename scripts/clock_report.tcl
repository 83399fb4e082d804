# ----------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and port register skew of clk_core
# ----------------------------------------------------------------------

# Run in openroad, one session a corner (SS, TT or FF), with the ORFS
# platform variables in the environment. Exits with 1 when a target is
# missed. Times are in ps, the kit's Liberty unit.

set corner  $::env(CLOCK_CORNER)
set odb     $::env(CLOCK_ODB)
set spef    $::env(CLOCK_SPEF)
set sdc     $::env(CLOCK_SDC)
set report  $::env(CLOCK_REPORT)

# Targets
set insertion_target_ps 350.0
set skew_target_ps      30.0
if {[info exists ::env(CLOCK_TARGETS)] && $::env(CLOCK_TARGETS) ne ""} {
    source $::env(CLOCK_TARGETS)
}

# ----------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------

set library_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $library_lists $corner]} {
    puts "clock_report: corner $corner is none of [dict keys $library_lists]"
    exit 2
}
foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $odb

set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# The tree is judged at nominal delays, so the OCV derates of the SDC are
# taken off. Their early and late arrivals lie either side of these.
unset_timing_derate

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------

# Clock gates are branch points of the tree, not sinks.
set arrivals {}
set flops    {}
set macros   {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set time [get_property $pin arrival_max_rise]
    dict set arrivals [get_full_name $cell] $time
    if {$master eq "fakeram_256x128"} {
        lappend macros $time
    } else {
        lappend flops $time
    }
}

# Port registers
# The west P1 registers are those that the w_* pins reach, and the east
# registers those that drive the e_* pins.
set west {}
foreach path [find_timing_paths -from [get_ports w_*] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {[dict exists $arrivals $name]} { lappend west $name }
}
set east {}
foreach path [find_timing_paths -to [get_ports e_*] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    if {[dict exists $arrivals $name]} { lappend east $name }
}
set west [lsort -unique $west]
set east [lsort -unique $east]
set port_names [lsort -unique [concat $west $east]]
set ports [lmap name $port_names {dict get $arrivals $name}]

proc spread {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set failures {}
if {[llength $west] == 0 || [llength $east] == 0} {
    lappend failures "no port registers found (west [llength $west], east [llength $east])"
}

lassign [spread $flops] flop_min flop_max flop_mean
set insertion $flop_max
if {[llength $macros] > 0} {
    lassign [spread $macros] macro_min macro_max macro_mean
    set insertion [expr {max($flop_max, $macro_max)}]
}
lassign [spread $ports] port_min port_max port_mean
set port_skew [expr {$port_max - $port_min}]
set port_off  [expr {max($port_max - $port_mean, $port_mean - $port_min)}]

if {$corner eq "SS" && $insertion > $insertion_target_ps} {
    lappend failures [format "insertion %.1f ps over %.1f ps" $insertion $insertion_target_ps]
}
if {$port_skew > $skew_target_ps} {
    lappend failures [format "port register skew %.1f ps over %.1f ps" $port_skew $skew_target_ps]
}

set lines {}
lappend lines "clk_core clock tree at $corner"
lappend lines "database $odb"
lappend lines "parasitics $spef"
lappend lines ""
lappend lines [format "%-22s %6s %9s %9s %9s" group sinks min_ps mean_ps max_ps]
lappend lines [format "%-22s %6d %9.1f %9.1f %9.1f" flip-flops [llength $flops] $flop_min $flop_mean $flop_max]
if {[llength $macros] > 0} {
    lappend lines [format "%-22s %6d %9.1f %9.1f %9.1f" macros [llength $macros] $macro_min $macro_mean $macro_max]
}
lappend lines [format "%-22s %6d %9.1f %9.1f %9.1f" "port registers" [llength $ports] $port_min $port_mean $port_max]
foreach {label names} [list "west P1 registers" $west "east registers" $east] {
    if {[llength $names] == 0} continue
    lassign [spread [lmap name $names {dict get $arrivals $name}]] low high mean
    lappend lines [format "%-22s %6d %9.1f %9.1f %9.1f" $label [llength $names] $low $mean $high]
}
lappend lines ""
if {$corner eq "SS"} {
    lappend lines [format "insertion delay        %7.1f ps  target %.1f ps" $insertion $insertion_target_ps]
} else {
    lappend lines [format "insertion delay        %7.1f ps  (judged at SS)" $insertion]
}
lappend lines [format "port register skew     %7.1f ps  target %.1f ps" $port_skew $skew_target_ps]
lappend lines [format "farthest from the mean %7.1f ps" $port_off]
foreach failure $failures {
    lappend lines "FAIL $failure"
}
lappend lines "clock_report $corner: [expr {[llength $failures] ? "FAIL" : "PASS"}]"

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

exit [expr {[llength $failures] ? 1 : 0}]
