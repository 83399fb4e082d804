# ----------------------------------------------------------------------
# final.tcl
# Timing of the routed design at each corner
# ----------------------------------------------------------------------

# The stock final report reads the SPEF once, for no corner in
# particular, which leaves fast-corner hold a few ps off. It is read
# again here for each corner.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[file exists $spef]} {
    foreach scene [sta::scenes] {
        read_spef -corner $scene $spef
    }
}

report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene [sta::scenes] {
    report_checks -path_delay min_max -scenes $scene -format end
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_checks -path_delay max -group_path_count 50 -format end \
    > $::env(REPORTS_DIR)/6_final_setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -format end \
    > $::env(REPORTS_DIR)/6_final_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/6_final_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/6_final_electrical.rpt
