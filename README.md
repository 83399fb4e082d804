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

The design is **not signed off**. The RTL is frozen, and the frozen RTL
has been placed, given its clock trees and routed globally at the target
clock, twice. Detailed routing stalled both times in the router's
guides-tiles iterations, first at the south mouth of the middle channel
and, with the channel mouths kept free, at the densest cluster of logic;
so fill, GDS and the whole sign-off run are still open (see "Status").

![Placed mau_cluster](runs/images/second_placed.png)

The frozen RTL after placement with the channel mouths kept free
(run record `runs/second_full_pass.rst`): macros pale green, flip-flops
coloured by unit (blocks green, ingress blue, ALUs red, register file
orange, register port yellow, egress purple) and other cells grey. The
picture is drawn by `scripts/layout_picture.py` from the placed database.

## RTL freeze

The RTL is frozen at commit f68e675. At the starting utilization of 46%
the floorplan gives a die of 324.00 × 162.00 µm (52,488 µm²) with a core
of 319.68 × 157.68 µm, 45.8% after rounding to whole row pairs (run record
`runs/first_full_pass.rst`). Later changes to the RTL go through the ECO
procedure of the requirements.

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, `clk_core` 909 ps with OCV | ≥ 0 | −23.3 ps at the end of global routing (TNS −41.5 ps); not timed on a routed layout | `runs/second_full_pass.rst` |
| Hold at FF and SS | ≥ 0 | −4.0 ps at the end of global routing (west inputs into their P1 registers; the ECO stage's hold step mended 18 of 19 there) | `runs/second_full_pass.rst` |
| Clock insertion at SS (DR13) | ≤ 350 ps | port registers at 315.7 to 403.8 ps with 5% derate after the tree; script not yet run on a routed layout | `runs/second_full_pass.rst` |
| Skew at port registers | ≤ 30 ps | 88 ps between port-register leaves with derate after the tree (28.5 ps with the split and three rounds, off by default) | `runs/second_full_pass.rst` |
| Key to result | ≤ 12 cycles | 11 | `signoff --only bench` on f68e675 |
| Lookups per cycle | ≥ 1.0 | 1.0 | `signoff --only bench` on f68e675 |
| Cells at synthesis (`NUM_BLOCKS` = 12) | estimate 50,000 instances | 51,029; `NUM_BLOCKS` = 12 kept (`runs/sizing.rst`) | `runs/first_full_pass.rst` |
| Placed instances (no macros, fill, taps or decap) | about 50,000 | 52,213 | `runs/second_full_pass.rst` |
| SLVT share | ≤ 35% of instances | 5.9% after placement | `runs/second_full_pass.rst` |
| Utilization at the floorplan | 46% | 45.8% (47.4% with taps after placement, 49% after global routing) | `runs/second_full_pass.rst` |
| Die | 2:1 | 324.00 × 162.00 µm | `runs/first_full_pass.rst` |
| Routing on M2 to M7 | no overflow, no DRC marker | global route 0 overflow; detailed route at 73 violations after iteration 9, then stalled | `runs/second_full_pass.rst` |
| Coverage, lines and branches | ≥ 90% | 100%, 100% | `signoff --only coverage` on f68e675 |
| Mutants caught (all, control) | ≥ 85%, ≥ 70% | 100%, 95% (one survivor, busy reset, argued unobservable) | `make mutants` on commit 27c999d |
| Static IR drop | ≤ 3% per rail | not measured | open |
| GDS without M8, M9 and their vias | no shape | not built | open |

## Status

Closed: the specification and its models, the RTL at full size with twelve
blocks (frozen), the self-checking testbench, the constraints of both
modes, the seven-layer platform, scan insertion and stitching (24 chains
of at most 296 flip-flops), the flow through placement, the clock trees and
global routing, and the project's own checks. `signoff run
signoff/mau_cluster.toml --only lock,design,bench,coverage,mutants`
passes, and gatesim, equiv, rtl, structure and crossings passed on the
globally routed netlist.

Open: detailed routing, and so fill, GDS, the hand-off views, IR drop and
a whole sign-off run. The first full pass stalled at the south mouth of the
middle channel; soft blockages now keep the channel mouths free of cells
(plan, section 5.2), and the second pass then stalled at a cluster of the
ingress's CRC logic packed to 70% (`runs/second_full_pass.rst`, whose
last section lists the next steps). A capped detailed route of the second
pass was started and had not ended when the record was written. The
port-register balance of the clock tree has a better setting (split and
three rounds), off until it is routed. The ECO stage (`make eco`) has a
hold step that was tried on the globally routed database only. `make
signoff` has not yet been run to its end. The block count stays at 12
although an estimate for 11 comes nearer 50,000 instances
(`runs/sizing.rst`). The open items stand in `signoff/pending`.

The project's own checks stand beside `signoff` for what it does not
measure: the floorplan and scan check (`scripts/check_floorplan.py`), the
scan shift simulation through every chain (`scripts/scan_shift_sim`), the
four-state reset simulation (`scripts/reset_4state`), the GDS layer
check (`scripts/check_gds_layers.py`) and the clock report
(`scripts/clock_report.tcl`). The first four are seen to fail on their bad
inputs in `tests/cases/` (`make selftest`). The check after global
placement (`flow/check_gp.tcl`) fails on its bad input through
`make selftest-gp` (seen on the frozen RTL's placement). The clock report
is to fail on a 1 ps target through `make selftest-clock`, which needs the
routed database and has not been run, and the clock report itself has not
been run on a routed database.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification: plan, interface, models, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench |
| `model/` | Murphi models, Python reference model, the macro's behavioural model |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC with the scan enable free |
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
| `make cts`, `route`, `final` | Clock tree, routing, and fill, reports and GDS |
| `make signoff` | The flow to GDS, then `signoff` and the own checks on the final database |
| `signoff run signoff/mau_cluster.toml -D variant=NAME` | `signoff` on the results of flow variant NAME (default `base`) |
| `make views` | Hand-off views: GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode |
| `make clock-report` | Insertion delay and port-register skew at SS, TT and FF |
| `make checks-final` | Own checks on the final database and GDS |
| `make eco` | Timing ECO on the routed database, as a flow variant of its own |
| `make model` | Murphi models (outside CI) |
| `make function` | `signoff` on lock, design and bench |
| `make checks-placed` | Floorplan and scan check, scan shift simulation, reset simulation |
| `make selftest` | Each own check on its bad input, which must fail |

`build/` is ignored; every result rebuilds from the committed files.
