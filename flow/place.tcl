# ----------------------------------------------------------------------
# place.tcl
# Setup repair at SS after detailed placement
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup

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
