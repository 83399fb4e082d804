# --------------------------------------------------------------------
# mau_cluster.toml
# Sign-off configuration of the memory cluster
# --------------------------------------------------------------------

include = "signoff/mau_cluster.limits.toml"
design  = "design.json"
patience = 4

# The flow variant whose results are judged: -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/mau_cluster/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/mau_cluster/$variant/6_final.odb"
gds   = "build/flow/results/asap7/mau_cluster/$variant/6_final.gds"

# --------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------

# make views writes them from the judged routed database
[[rebuilt]]
committed = "views/mau_cluster.lef"
built     = "build/views/mau_cluster.lef"

[[rebuilt]]
committed = "views/mau_cluster_*.lib"
built     = "build/views/mau_cluster_*.lib"

# --------------------------------------------------------------------
# Macro
# --------------------------------------------------------------------

# The kit's model ORs write data into the word, so every simulation
# uses the project's model, in which a write replaces the word.
[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

# --------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------

# design.json holds the twelve runs that signoff allows, so the busy
# release run stands as a bench of its own on the same top.
[[extra_bench]]
top       = "mau_cluster_tb"
files     = ["tb/mau_cluster_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=busy_release"]

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mau_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mau_cluster.shift.sdc"]

# --------------------------------------------------------------------
# Port budgets beyond the specification's
# --------------------------------------------------------------------

# Scan ports in functional mode keep the budget of the edge whose clock
# their chain shares. Chain 0 holds the clk_cfg flip-flops.
[[timing.port]]
name     = "scan_in[0]"
modes    = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_out[0]"
modes     = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.41]

# In scan shift both clocks run at 10 ns, and the tester takes half of it
# on each side of the chains. The functional ports keep their budgets.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "w_*"
modes    = ["shift"]
input_ns = [0.0, 0.59]

[[timing.port]]
name      = "e_*"
modes     = ["shift"]
output_ns = [0.0, 0.41]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis, and the RTL ties scan_out low"

# --------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.req_level", "u_regs.busy", "u_regs.done"]
reason = "handshake levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.first_stage"]
reason = "asynchronous core reset, asserted at once and released through two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_cfg_reset.first_stage"]
reason = "asynchronous register-port reset, asserted at once and released through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.req_we", "u_cfg_port.req_addr", "u_cfg_port.req_wdata"]
reason = "request fields, stable while the request level is high, copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata"]
reason = "read data, stable while done is high, copied on the synchronized done"
