# --------------------------------------------------------------------
# view_sdc_unmatched.sdc
# Input delay on a misspelt west port
# --------------------------------------------------------------------

set_input_delay 590 -clock [get_clocks clk_core] -max [get_ports w_keys*]
