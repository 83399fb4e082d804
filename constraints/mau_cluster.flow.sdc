# ----------------------------------------------------------------------
# mau_cluster.flow.sdc
# Implementation constraints, scan enable free
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] mau_cluster.func.sdc]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

# The functional constant would keep the resizer off the scan-enable net
# (6,900 loads) and hold repair off the scan paths. Both modes hold
# scan_en constant at sign-off, so its own paths need no timing here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
