# ----------------------------------------------------------------------
# port_branches.tcl
# Port registers away from the mean clock arrival, by clock branch
# ----------------------------------------------------------------------

# Run in openroad with the ORFS platform variables in the environment (for
# example through the ORFS Makefile's run target). BRANCH_ODB is the
# database, BRANCH_SPEF its parasitics, or "none" for placement
# estimates with the clock tree's M5 wire setting. SS Liberty, the
# functional SDC, propagated clocks and no derate, as in
# scripts/clock_report.tcl. The port registers are those that the w_*
# pins reach and those that drive the e_* pins. The mean is that of all
# clk_core register clock pins but the clock gates'. Prints the mean, the
# number of port registers further than BRANCH_LIMIT ps (45.5 unless
# given) from it, and those registers grouped by their leaf buffer and the
# two cells above it, then the clock path of the latest and the earliest.

set limit [expr {[info exists ::env(BRANCH_LIMIT)] ? $::env(BRANCH_LIMIT) : 45.5}]
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(BRANCH_ODB)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../constraints/mau_cluster.func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
if {$::env(BRANCH_SPEF) eq "none"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $::env(BRANCH_SPEF)
}

set sum 0.0
set count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
if {$count == 0} {
    puts "port_branches: no clk_core register"
    exit 1
}
set mean [expr {$sum / $count}]

set registers {}
foreach path [find_timing_paths -from [get_ports w_*] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] W
}
foreach path [find_timing_paths -to [get_ports e_*] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] E
}

# Cells from the register's clock pin up to the port, nearest first, each
# with the arrival at its output.
proc clock_path {pin} {
    set cells {}
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} break
        set cell [get_cells -of_objects $driver]
        lappend cells [list [get_full_name $cell] [get_property $cell ref_name] \
                           [get_property $driver arrival_max_rise]]
        set next ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $input lib_pin_name] in {A CLK}} { set next $input }
        }
        if {$next eq ""} break
        set pin $next
    }
    return $cells
}

set rows {}
dict for {name side} $registers {
    set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
    lappend rows [list [get_property $pin arrival_max_rise] $name $side $pin]
}
set rows [lsort -real -decreasing -index 0 $rows]

set over 0
set branches {}
foreach row $rows {
    lassign $row arrival name side pin
    set offset [expr {$arrival - $mean}]
    if {abs($offset) <= $limit} continue
    incr over
    set key [join [lmap cell [lrange [clock_path $pin] 0 2] {lindex $cell 0}] " < "]
    dict lappend branches $key [format "%s %+.1f" $name $offset]
}
puts [format "port_branches: mean %.1f ps over %d clock pins; %d port registers, %d further than %.1f ps" \
          $mean $count [llength $rows] $over $limit]
puts [format "port_branches: port registers %.1f to %.1f ps" [lindex $rows end 0] [lindex $rows 0 0]]
dict for {key names} $branches {
    puts "port_branches: branch [llength $names] registers: $key: [lrange $names 0 1]"
}
foreach {label row} [list latest [lindex $rows 0] earliest [lindex $rows end]] {
    lassign $row arrival name side pin
    puts [format "port_branches: %s %s (%s) %.1f ps" $label $name $side $arrival]
    foreach cell [clock_path $pin] {
        lassign $cell cell_name master time
        puts [format "port_branches:    %-45s %-22s %6.1f" $cell_name $master $time]
    }
}
