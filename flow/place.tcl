# ----------------------------------------------------------------------
# place.tcl
# Setup repair at SS after detailed placement
# ----------------------------------------------------------------------

# The clock tree adds about 35 ps of late derate to every stage that
# crosses the die, so setup is repaired to that margin before the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 35 -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
utl::info FLW 710 "Placement violations [check_placement -verbose]."
global_connect

# Reports
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end \
    > $::env(REPORTS_DIR)/3_place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/3_place_setup_paths.rpt
