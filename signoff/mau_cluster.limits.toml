# --------------------------------------------------------------------
# mau_cluster.limits.toml
# Sign-off limits of the memory cluster
# --------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                        # twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0                     # per rail, each macro at 2.0 mW

[power]
macro_mw = { fakeram_256x128 = 2.0 }

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.909                  # clock crossings and asynchronous inputs

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# --------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name     = "w_*"
modes    = ["func"]
input_ns = [0.0, 0.590]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = "e_*"
modes     = ["func"]
output_ns = [0.0, 0.410]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# --------------------------------------------------------------------
# Throughput and latency of the workload run
# --------------------------------------------------------------------

[[goal]]
figure = "bench_lookups_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_key_to_result_cycles"
max    = 12

# --------------------------------------------------------------------
# Outline, fixed at RTL freeze
# --------------------------------------------------------------------

# 324.00 x 162.00 um, the 2:1 die at the starting utilization of 46%
[[goal]]
figure = "die_area_um2"
max    = 52488
