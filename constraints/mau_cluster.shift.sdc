# ----------------------------------------------------------------------
# mau_cluster.shift.sdc
# Scan shift mode constraints, times in ps
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro has only a typical view, so it gets 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Every scan flip-flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Scan chain ports
# ----------------------------------------------------------------------

set core_edge [at_mean_arrival clk_core]
set cfg_edge  [at_mean_arrival clk_cfg]

set register_clock {}
foreach clock {clk_core clk_cfg} {
    foreach cell [all_registers -cells -clock $clock] {
        dict set register_clock [get_full_name $cell] $clock
    }
}

# A chain holds registers of one clock. Its ports take the clock of the
# register at the other end of their path, and clk_core while the chain
# is unstitched.
proc chain_clock {port register_clock} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -unconstrained -path_delay max]
        set side endpoint
    } else {
        set paths [find_timing_paths -to $port -unconstrained -path_delay max]
        set side startpoint
    }
    foreach path $paths {
        set cell [get_full_name [get_cells -of_objects [get_property $path $side]]]
        if {[dict exists $register_clock $cell]} {
            return [dict get $register_clock $cell]
        }
    }
    return clk_core
}

# The tester gets half of the shift period on each side.
foreach port [get_ports scan_in*] {
    set edge [expr {[chain_clock $port $register_clock] eq "clk_cfg" ? $cfg_edge : $core_edge}]
    set_input_delay {*}$edge -max 5000 $port
    set_input_delay {*}$edge -min 0    $port
}
foreach port [get_ports scan_out*] {
    set edge [expr {[chain_clock $port $register_clock] eq "clk_cfg" ? $cfg_edge : $core_edge}]
    set_output_delay {*}$edge -max 5000 $port
    set_output_delay {*}$edge -min 0    $port
}

# ----------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------

# The functional ports keep their budgets while shifting, so that no
# port is left unconstrained.

# West lookup bus
set_input_delay {*}$core_edge -max 590 [get_ports w_*]
set_input_delay {*}$core_edge -min 0   [get_ports w_*]

# East result bus
set_output_delay {*}$core_edge -max 410 [get_ports e_*]
set_output_delay {*}$core_edge -min 0   [get_ports e_*]

# Register port
set_input_delay  {*}$cfg_edge -max 2500 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay  {*}$cfg_edge -min 0    [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_edge -max 2500 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_edge -min 0    [get_ports {cfg_ack cfg_rdata*}]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Each reset pin is asynchronous and enters a two-flop synchronizer of
# its own clock. Bound its wire to one core period and check no hold,
# because it has no launching clock.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# ----------------------------------------------------------------------
# Crossings between clk_core and clk_cfg
# ----------------------------------------------------------------------

# The clocks stay asynchronous while shifting, and no chain crosses
# between them. Bound every functional crossing to one core period and
# check no hold between them.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
