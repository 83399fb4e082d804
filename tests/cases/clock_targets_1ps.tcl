# ----------------------------------------------------------------------
# clock_targets_1ps.tcl
# Clock report targets that no tree meets
# ----------------------------------------------------------------------

set insertion_target_ps 1.0
set skew_target_ps      1.0
