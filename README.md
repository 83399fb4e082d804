# mau_cluster

`mau_cluster` is one exact-match and action memory cluster of a switch ASIC's
match-action stage. Each 909 ps core cycle it takes one lookup on its west
edge, hashes the 48-bit key with two CRCs, reads up to twelve cuckoo ways
held in `fakeram_256x128` macros, compares both entries of every way, reads
the action data that the hit's pointer addresses, runs a stateful operation
on one of two ALUs, and delivers the result on its east edge 11 cycles after
the key. Table writes, readback and configuration arrive on a four-phase
register port on its own clock. The block is implemented flat on ASAP7 with
a seven-layer stack (M1 to M7).

The design is **not signed off**. It has been taken through placement at the
target clock; the clock tree, routing and the whole sign-off run are open
(see "Status").

![Placed mau_cluster](runs/images/freeze_placed.png)

The design after placement (RTL of commit 5d3c34b): macros pale green,
flip-flops coloured by unit (blocks green, ingress blue, ALUs red, register
file orange, egress purple) and other cells grey. The picture is drawn by
`scripts/layout_picture.py` from the placed database.

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 909 ps at SS with OCV | met at placement, ideal clocks | `runs/freeze_placement.rst` |
| Setup slack at SS after placement | −45 ps or better | +16.5 ps (TNS 0) | `runs/freeze_placement.rst` |
| Key to result | ≤ 12 cycles | 11 | `runs/signoff_function.rst` |
| Lookups per cycle | ≥ 1.0 | 1.0 | `runs/signoff_function.rst` |
| Cells at synthesis (`NUM_BLOCKS` = 12) | estimate 50,000 instances | 50,708; `NUM_BLOCKS` = 12 kept (`runs/sizing.rst`) | `runs/freeze_placement.rst` |
| Placed instances (no fill, taps or decap) | about 50,000 | 51,887 | `runs/freeze_placement.rst` |
| SLVT share | ≤ 35% of instances | 5.9% | `runs/freeze_placement.rst` |
| Utilization at the floorplan | 46% | 46.0% (47.7% with taps after placement) | `runs/freeze_placement.rst` |
| Die | 2:1 | 322.92 × 161.46 µm, core 318.60 × 157.14 µm | `runs/freeze_placement.rst` |
| Coverage, lines and branches | ≥ 90% | 100%, 100% | `runs/signoff_function.rst` |
| Mutants caught (all, control) | ≥ 85%, ≥ 70% | 90%, 90% (one survivor, see record) | `runs/signoff_function.rst` |
| Static IR drop | ≤ 3% per rail | not measured | open |
| GDS without M8, M9 and their vias | no shape | not built | open |
| Hold at FF and SS | ≥ 0 | not measured after the tree | open |

## Status

Closed: the specification and its models, the RTL at full size with twelve
blocks, the self-checking testbench, the constraints of both modes, the
seven-layer platform, scan insertion, the flow through placement, and the
project's own checks. `signoff run signoff/mau_cluster.toml --only
lock,design,bench,coverage,mutants` passes.

Open: the clock tree, routing, fill, GDS, the hand-off views and a whole
sign-off run on a routed layout, and so the RTL freeze, which waits for
them. A first trial of the clock tree and global routing on an earlier RTL
is recorded in `runs/`. The scan-enable net is still unbuffered after
placement. The block count stays at 12 although an estimate for 11 comes
nearer 50,000 instances (`runs/sizing.rst`). The open items stand in
`signoff/pending`.

The project's own checks stand beside `signoff` for what it does not
measure: the floorplan and scan check (`scripts/check_floorplan.py`), the
scan shift simulation through every chain (`scripts/scan_shift_sim`), the
four-state reset simulation (`scripts/reset_4state`) and the GDS layer
check (`scripts/check_gds_layers.py`). Each is seen to fail on its bad
input in `tests/cases/` (`make selftest`). The check after global
placement (`flow/check_gp.tcl`) failed on its bad input
(`tests/cases/gp_check_bad_port.sdc`) when it was written, outside
`make selftest`. The clock report (`scripts/clock_report.tcl`) is written
but has not yet been run on the candidate RTL.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification: plan, interface, models, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench |
| `model/` | Murphi models, Python reference model, the macro's behavioural model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Platform setup, flow settings and Tcl scripts by stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that the project's checks must fail on |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module (`PYTHON_EXE`) and Python 3. `make model` also needs Debian's `rumur`.

## Commands

The test command, which CI runs:

    make ci

It runs the reference model's tests, `signoff` on lock, design, bench,
mutants and coverage, the flow through detailed placement with its check
after global placement, `signoff run --early` on the placed database, the
floorplan and scan check, the four-state reset simulation and the bad
inputs of every own check. Other targets:

| Target | What it does |
|---|---|
| `make platform` | Seven-layer copy of the ASAP7 platform under `build/platform` |
| `make synth`, `floorplan`, `gp`, `place` | Flow stages, a database after each |
| `make cts`, `route` | Clock tree and routing (trial) |
| `make model` | Murphi models (outside CI) |
| `make function` | `signoff` on lock, design and bench |
| `make checks-placed` | Floorplan and scan check, scan shift simulation, reset simulation |
| `make selftest` | Each own check on its bad input, which must fail |

`build/` is ignored; every result rebuilds from the committed files.
