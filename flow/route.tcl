# ----------------------------------------------------------------------
# route.tcl
# Global routing layers and capacity of mau_cluster
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity per layer
# At the stock 0.25 on every layer the two middle channels overflowed at
# the macro pin edges and at their south mouths. M2 to M5 keep a 10%
# margin for the detailed router. The grid straps already take about
# half of M7 and a third of M6.
# M6 keeps all its free tracks. The router rounds each cell's derated
# capacity down, so 0.15 left 7 of 9 M6 tracks per cell (22.7% of the
# layer, GRT-0053), and over the macro row M6 is the only horizontal
# layer. Horizontal nets there went round the row: clock net
# clknet_3_4_0_clk_core_regs took 187 um for a 49 um span below the row
# and made its subtree (port registers u_egress.valid[9] and [8]) late.
# On the fourth make signoff's tree, global routing with 0 on M6 gave
# that net 64 um against 148 um, 838,740 um of wire against 911,394, and
# before any repair setup -57.1 ps against -134.4 ps and hold +9.4 ps
# against -63.6 ps (run record "M6 capacity at global routing,
# scan-chain ends, fifth make signoff", section 2).
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15

# Repair margins
# Setup on the extracted layout of the second pass read about 50 ps
# worse than at the end of global routing (-75.4 against -23.3 ps), and
# slew on long nets rose past the limit after extraction. The repair
# after global routing aims that far above zero.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(GRT_HOLD_MARGIN)

# Hold repair stops at GRT_HOLD_BUFFER_PERCENT of the instances in
# buffers. On pass5 it took hold TNS from -13.2 to -2.57 ns in its first
# 1,650 buffers (750 passes), then inserted 300 more in 160 passes with
# TNS unchanged and the worst endpoint at -53.7 ps; the rest is left to
# the ECO on the extracted layout.
# Setup first, then hold. In one call, hold repair kept every setup path
# above the 55 ps margin too, and on the third pass it inserted 126
# buffers in 1,010 passes over 28 minutes against 5,129 hold misses. Hold
# may therefore spend the setup margin, down to zero. The flow calls this
# helper once, with no arguments, after global routing.
if {[info commands ::orfs_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
    proc ::repair_timing_helper {args} {
        if {[llength $args] > 0} {
            return [::orfs_repair_timing_helper {*}$args]
        }
        log_cmd repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -verbose

        # The resizer ends at the cap with an error (RSZ-0060), which would
        # stop the step. Its buffers stay in, and the step goes on.
        if {[catch {log_cmd repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin 0 \
                        -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT) -verbose} message]} {
            if {![string match *RSZ-0060* $message]} {
                error $message
            }
            utl::warn FLW 745 "route: hold repair stopped at $::env(GRT_HOLD_BUFFER_PERCENT)% of the instances in buffers"
        }
        report_worst_slack -min
        report_tns -min
    }
}
