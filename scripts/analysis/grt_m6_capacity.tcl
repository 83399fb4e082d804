# ----------------------------------------------------------------------
# grt_m6_capacity.tcl
# Global routing of a built clock tree at a chosen M6 capacity
# adjustment: clock detours, wire and timing before any repair (an
# analysis; it judges nothing)
# ----------------------------------------------------------------------

# Run in openroad with the ORFS platform variables in the environment
# (the ORFS Makefile's run target), as scripts/analysis/clock_wire_delay.tcl.
# BRANCH_ODB is a database after the tree (4_cts.odb), M6_ADJUSTMENT the
# M6 adjustment (flow/route.tcl has the others), and CLOCK_PRIORITY, if 1,
# gives every non-leaf clock net without one a non-default rule of the
# default widths and spacings, which the router orders first. SS Liberty,
# the functional SDC with its derates, propagated clocks, the platform's
# layer RC and global-route parasitics. Prints the routed length of
# clknet_3_4_0_clk_core_regs, the 10 clock sinks with the most wire delay,
# the clk_core register clock arrivals and the worst setup and hold slack.

foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty $library }
read_db $::env(BRANCH_ODB)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../constraints/mau_cluster.func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} [list M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 $::env(M6_ADJUSTMENT) M7 0.15] {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {[info exists ::env(CLOCK_PRIORITY)] && $::env(CLOCK_PRIORITY) eq "1"} {
    set rule [odb::dbTechNonDefaultRule_create $block clock_first]
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $name]
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        $layer_rule setWidth [$layer getWidth]
        $layer_rule setSpacing [$layer getSpacing]
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                set leaf 1
                break
            }
        }
        if {$leaf} continue
        $net setNonDefaultRule $rule
        incr count
    }
    puts "grt_m6_capacity: priority rule on $count non-leaf clock nets"
}

global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
report_wire_length -net clknet_3_4_0_clk_core_regs -global_route

set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$driver_pin eq ""} continue
    set driver_arrival [get_property $driver_pin arrival_max_rise]
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $driver_arrival eq ""} continue
        lassign [$iterm getAvgXY] found x y
        set span [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}]
        lappend rows [list [expr {$arrival - $driver_arrival}] $span [$net getName] [[$iterm getInst] getName]]
    }
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 9] {
    puts [format "grt_m6_capacity: wire %6.1f ps  span %5.1f um  %s -> %s" {*}$row]
}
set over 0
foreach row $rows { if {[lindex $row 0] > 20} { incr over } }
puts "grt_m6_capacity: [llength $rows] clock sinks, $over with more than 20 ps of wire delay"

set sum 0.0
set latest 0.0
set pins [all_registers -clock clk_core -edge_triggered -clock_pins]
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
}
puts [format "grt_m6_capacity: %d clk_core register clock pins, mean %.1f ps, latest %.1f ps" \
          [llength $pins] [expr {$sum / [llength $pins]}] $latest]
report_worst_slack -max
report_worst_slack -min
report_tns
