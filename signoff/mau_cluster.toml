# --------------------------------------------------------------------
# mau_cluster.toml
# Sign-off configuration of the memory cluster
# --------------------------------------------------------------------

include = "signoff/mau_cluster.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mau_cluster/base/1_synth.v"
odb   = "build/flow/results/asap7/mau_cluster/base/6_final.odb"
gds   = "build/flow/results/asap7/mau_cluster/base/6_final.gds"

# --------------------------------------------------------------------
# Macro
# --------------------------------------------------------------------

# The kit's model ORs write data into the word, so every simulation
# uses the project's model, in which a write replaces the word.
[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mau_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mau_cluster.shift.sdc"]
