# ----------------------------------------------------------------------
# gp_check_bad_port.sdc
# Constraints with a misspelt port, for the placement check
# ----------------------------------------------------------------------

create_clock -name clk_core -period 909 [get_ports clk_core]

# w_keys names no port, so the check after global placement must fail.
set_input_delay -clock clk_core -max 590 [get_ports w_keys*]
