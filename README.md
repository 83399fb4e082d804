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

**Signed off at the current RTL by `make signoff` at commit d61dddb.**
The current RTL (commit e6454d3) holds the register port busy through a
core reset, so a request raised during the reset waits and is served
after it (design review DR23), and drops only a request that was already
forwarded when the reset began (DR22). `make signoff` ran as one
invocation from an empty build folder in a clean clone of commit
d61dddb, at eight threads (10:42 to 14:51 UTC, run record
`runs/port_leaf_signoff.rst`): the flow, three ECO rounds, the views,
`signoff run --record` and the project's own checks. `signoff` gave
**SIGNOFF PASS** (28 checks passed; the record check wrote its figures to `runs/signoff.csv`): setup +5.77 ps at SS, hold
+5.21 ps at FF, port registers within 18.3 / 21.6 / 23.4 ps of the
register mean at SS / TT / FF (limit 45.5 ps), clock-pin slew 44.4 ps,
data slew 236.5 ps, IR drop 2.01% at 73.9 mW, routing, drc and lvs, and
the committed views rebuilt. `signoff run --only
lock,design,bench,coverage,mutants` on the current RTL and bench (commit
fb12868) passes all five checks (coverage 100%, mutants 30 of 30 and 19
of 20 control).

The project's own checks ran in the same invocation on `base_eco3`:
`make checks-final` (four-state reset, scan shift through all 24
chains, GDS layers, SLVT share 10.9%, floorplan) and `make check-views`
(65,748 instances linked, every corner and mode read without a warning)
pass. `make clock-report` meets DR13's port-register skew target
(20.0 / 20.2 / 20.9 ps at SS / TT / FF against 30 ps) and misses its
insertion target (357.9 ps at SS against 350 ps), so the invocation
ends with status 1 although `signoff` passes. That target is the plan's,
tighter than the locked limits, and stays listed as missed.

Release 1.0 (commit f13baf3, `runs/release_make_signoff.rst`) was the
previous RTL signed off by `make signoff` as one invocation. The layout
of the RTL of commit 4cca364 (DR22 alone), built with the steps of
`make signoff`'s recipe in two clones, passed `signoff run --record` at
commit 966358a (`runs/core_reset_drop.rst`); that RTL has the fault of
DR23. `make signoff` at commit e6454d3 on the current RTL, with two ECO
rounds, ended with SIGNOFF FAIL (`runs/core_reset_wait.rst`).

![Placed mau_cluster](runs/images/core_reset_wait_placed.png)

The current RTL after placement: macros
pale green, flip-flops coloured by unit (blocks green, ingress blue, ALUs
red, register file orange, register port yellow, egress purple) and
other cells grey. The picture is drawn by `scripts/layout_picture.py`
from the placed database.

## RTL freeze

The RTL was frozen at commit f68e675. At the starting utilization of 46%
the floorplan gives a die of 324.00 × 162.00 µm (52,488 µm²) with a core
of 319.68 × 157.68 µm, 45.8% after rounding to whole row pairs (run record
`runs/first_full_pass.rst`); the outline is fixed since, and the locked
limits hold it as a goal. Three changes were made to the RTL after the
freeze, listed below. The bench, coverage and mutant runs were repeated
on each.

| Commit | Change | Cause | Design review |
|---|---|---|---|
| 5ad054f | Register-port readback pipelined (plan section 3.6); every register access ends two core cycles later | A path that the routed sign-off found 96.5 ps short | DR20 |
| 4cca364 | The core drops a register request that it sees in a core reset or at the first five edges after it | An access in flight at a core reset was served again, decoded against the reset configuration | DR22 |
| e6454d3 | Busy stays high while the core is in reset and through that drop window | A request raised during a core reset was acknowledged without being served | DR23 |

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`.
"Current" marks the delivered layout of the current RTL, `base_eco3` of
`make signoff` at commit d61dddb (SIGNOFF PASS,
`runs/port_leaf_signoff.rst`); "e6454d3" `base_eco2` of `make signoff`
at that commit, with two ECO rounds (SIGNOFF FAIL,
`runs/core_reset_wait.rst`);
"966358a" the layout of the previous RTL (SIGNOFF PASS,
`runs/core_reset_drop.rst`); "1.0" release 1.0's
`make signoff` as one invocation from an empty build folder at commit
f13baf3 (SIGNOFF PASS, `runs/release_make_signoff.rst`), whose figures
equal those of the earlier `signoff run --record` at commit 33dc6c4 on
the same layout built in seeded clones (`runs/m6_capacity_signoff.rst`,
section 7); "7cc40e7" the run before it
with a new global route in both ECO rounds (section 6); "4afa315" the
run on the same routed flow with the older ECO (section 4); "fourth"
the run at commit 1a58625 (`runs/port_reference_signoff.rst`). "ECO"
marks the earlier whole run on `base_eco` (the old clock tree after one
ECO round, run at commit 55ae831, `runs/eco_full_route.rst`), which the
current flow no longer builds; "rebuild" the run on that layout before
the ECO (`base_supply`, `runs/supply_signoff.rst`). Other routed figures
are those of the frozen RTL (second pass).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, `clk_core` 909 ps with OCV | ≥ 0 | Current +5.77 ps (+94.9 TT, +133.1 FF); e6454d3 −1.76 ps on 1 endpoint; 966358a +4.38 ps, met at every corner; 1.0 +21.36 ps; 7cc40e7 +7.54 ps; 4afa315 +9.87 ps; fourth +9.34 ps; rebuild −16.65 ps (6 endpoints); second pass −75.4 ps (47 endpoints) | `runs/port_leaf_signoff.rst`, `runs/core_reset_wait.rst`, `runs/core_reset_drop.rst`, `runs/release_make_signoff.rst`, `runs/m6_capacity_signoff.rst`, `runs/port_reference_signoff.rst`, `runs/supply_signoff.rst`, `runs/routed_signoff.rst` |
| Hold at FF and SS | ≥ 0 | Current +5.21 ps at FF, +15.7 ps at TT, +22.3 ps at SS; e6454d3 +2.87 ps at FF; 966358a +8.62 ps at FF; 1.0 +7.09 ps at FF; 7cc40e7 −6.07 ps at FF on 16 scan hops; 4afa315 +6.56 ps at FF; fourth −2.84 ps at FF on 1; rebuild −47.7 ps at FF (178 endpoints, DR21) | `runs/port_leaf_signoff.rst`, `runs/core_reset_wait.rst`, `runs/core_reset_drop.rst`, `runs/release_make_signoff.rst`, `runs/m6_capacity_signoff.rst`, `runs/port_reference_signoff.rst`, `runs/supply_signoff.rst` |
| Clock insertion at SS (DR13) | ≤ 350 ps | Current 357.9 ps by `make clock-report` (missed); e6454d3 357.6 ps; 966358a 351.7 ps; 1.0 366.9 ps; 7cc40e7 381.9 ps; 4afa315 367.6 ps; fourth 425.0 ps; rebuild 445.5 ps; second pass 499.7 ps | `runs/port_leaf_signoff.rst`, `runs/core_reset_wait.rst`, `runs/core_reset_drop.rst`, `runs/release_make_signoff.rst`, `runs/m6_capacity_signoff.rst`, `runs/port_reference_signoff.rst`, `runs/supply_signoff.rst`, `runs/second_full_pass.rst` |
| Skew at port registers (DR13) | ≤ 30 ps | Current 20.0 ps at SS, 20.2 at TT, 20.9 at FF (met); e6454d3 47.3 ps at SS (missed); 966358a 39.8 ps at SS; 1.0 44.0 ps at SS; 7cc40e7 39.8 ps at SS; 4afa315 39.9 ps; fourth 55.5 ps; rebuild 139.7 ps | `runs/port_leaf_signoff.rst`, `runs/core_reset_wait.rst`, `runs/core_reset_drop.rst`, `runs/release_make_signoff.rst`, `make clock-report`, `runs/m6_capacity_signoff.rst`, `runs/port_reference_signoff.rst`, `runs/supply_signoff.rst` |
| Port registers from the mean clock arrival (`signoff` clocks) | ≤ 45.5 ps (5% of the period) | Current 18.3 ps at SS, 21.6 at TT, 23.4 at FF, none of 450 over; e6454d3 39.3 / 34.5 / 32.1 ps; 966358a 26.9 / 23.6 / 23.1 ps; 1.0 31.3 / 34.3 / 37.2 ps; 7cc40e7 31.1 / 30.2 / 33.0 ps; fourth 105.1 ps at SS (3 over, below a detoured clock net); rebuild 116.0 ps at SS (142 over) | `runs/port_leaf_signoff.rst`, `runs/core_reset_wait.rst`, `runs/core_reset_drop.rst`, `runs/release_make_signoff.rst`, `runs/m6_capacity_signoff.rst`, `runs/port_reference_signoff.rst`, `runs/supply_signoff.rst` |
| Clock-pin slew at TT (`signoff` clocks) | ≤ 60 ps | Current 44.4 ps, no pin over; e6454d3 46.3 ps; 966358a 46.2 ps; 1.0 42.6 ps; fourth 54.5 ps; ECO 126 ps (4 pins over); second pass 173.8 ps (42 pins) | `runs/port_leaf_signoff.rst`, `runs/core_reset_wait.rst`, `runs/core_reset_drop.rst`, `runs/release_make_signoff.rst`, `runs/m6_capacity_signoff.rst`, `runs/port_reference_signoff.rst`, `runs/eco_full_route.rst`, `runs/routed_signoff.rst` |
| Slew on data pins (`signoff` electrical) | ≤ 320 ps | Current 236.5 ps at SS, no pin over; e6454d3 303.0 ps; 966358a 261.7 ps; 1.0 267.8 ps; 4afa315 388.9 ps on 5 pins of one detoured net; fourth 293.1 ps; second pass 445.6 ps at SS (352 pins over) | `runs/port_leaf_signoff.rst`, `runs/core_reset_wait.rst`, `runs/core_reset_drop.rst`, `runs/release_make_signoff.rst`, `runs/m6_capacity_signoff.rst`, `runs/port_reference_signoff.rst`, `runs/routed_signoff.rst` |
| Buffer at every output (`signoff` electrical) | every port | Current, 966358a and 1.0: every port; rebuild: 15 scan outputs straight from a flip-flop | `runs/port_leaf_signoff.rst`, `runs/core_reset_wait.rst`, `runs/core_reset_drop.rst`, `runs/release_make_signoff.rst`, `runs/m6_capacity_signoff.rst`, `runs/supply_signoff.rst` |
| Key to result | ≤ 12 cycles | 11 | `signoff --only bench` on f68e675, on 5ad054f and on fb12868 |
| Lookups per cycle | ≥ 1.0 | 1.0 | `signoff --only bench` on f68e675, on 5ad054f and on fb12868 |
| Cells at synthesis (`NUM_BLOCKS` = 12) | estimate 50,000 instances | 51,029; `NUM_BLOCKS` = 12 kept (`runs/sizing.rst`) | `runs/first_full_pass.rst` |
| Placed instances (no macros, fill, taps or decap) | about 50,000 | 52,213 | `runs/second_full_pass.rst` |
| SLVT share | ≤ 35% of instances | 7.3% on the routed database | `make check-slvt`, `runs/second_full_pass.rst` |
| Utilization at the floorplan | 46% | 45.8% (49.48% with taps on the routed database) | `runs/second_full_pass.rst` |
| Die | 2:1 | 324.00 × 162.00 µm | `runs/first_full_pass.rst` |
| Routing on M2 to M7 | no overflow, no DRC marker | Current: global route 840,235 µm with no overflow, flow's detailed route 0 violations, ECO rounds' whole routes 0, `signoff` routing and drc pass; 966358a: 843,981 µm, the same; 1.0: 841,213 µm, 0 after 9 iterations; fourth: 15 iterations | `runs/port_leaf_signoff.rst`, `runs/core_reset_wait.rst`, `runs/core_reset_drop.rst`, `runs/release_make_signoff.rst`, `runs/m6_capacity_signoff.rst`, `runs/port_reference_signoff.rst` |
| SLVT share (routed) | ≤ 35% of instances | Current 10.9% (7,144 of 65,736); e6454d3 10.7%; 966358a 10.4%; 1.0 9.1%; fourth 8.8% | `runs/port_leaf_signoff.rst`, `runs/core_reset_wait.rst`, `runs/core_reset_drop.rst`, `runs/release_make_signoff.rst`, `make checks-final`, `runs/m6_capacity_signoff.rst`, `runs/port_reference_signoff.rst` |
| Coverage, lines and branches | ≥ 90% | 100%, 100% | `signoff --only coverage` on f68e675, on 5ad054f and on fb12868 |
| Mutants caught (all, control) | ≥ 85%, ≥ 70% | 100%, 95% at fb12868 (survivor: the stale mark held at 0, `runs/core_reset_wait.rst`, section 5); 100%, 100% with the extra bench `busy_release` on 7439308 | `signoff --only mutants` on fb12868 and on 7439308, `runs/mutant_survivor.rst` |
| Static IR drop | ≤ 3% per rail | Current 2.01% VDD, 1.93% VSS at 73.9 mW; e6454d3 1.99% VDD, 1.93% VSS at 73.6 mW; 966358a 2.02% VDD, 1.99% VSS at 73.7 mW; 1.0 1.97% VDD, 2.40% VSS at 73.3 mW; fourth 1.97% VDD, 2.61% VSS at 73.5 mW; second pass 2.63% VDD, 1.96% VSS at 74.2 mW | `runs/port_leaf_signoff.rst`, `runs/core_reset_wait.rst`, `runs/core_reset_drop.rst`, `runs/release_make_signoff.rst`, `runs/m6_capacity_signoff.rst`, `runs/port_reference_signoff.rst`, `runs/routed_signoff.rst` |
| GDS without M8, M9 and their vias | no shape | no shape (`scripts/check_gds_layers.py` on the routed GDS) | `runs/second_full_pass.rst` |

## Status

Closed: the specification and its models, the RTL at full size with twelve
blocks, the self-checking testbench (with a run that catches the former
busy-reset survivor), the constraints of both modes, the seven-layer
platform, scan insertion and stitching, the flow through placement, the
clock trees and routing, fill and GDS, the hand-off views and their
read-back, and the project's own checks. `make signoff` at commit
d61dddb on the current RTL (`runs/port_leaf_signoff.rst`) gives SIGNOFF
PASS (28 checks passed); the function checks pass on the current RTL and bench.

Open: DR13's plan targets, which are tighter than the locked limits:
the clock insertion delay at SS is 357.9 ps against 350 ps by `make
clock-report` on the delivered `base_eco3` (release 1.0: 366.9 ps),
which gives `make signoff` a failing status; the port-register skew
target is met (20.0 ps at SS). `make compare-model`
was not run on the current views, so the model figures below and the
integration notes' port timing are those of release 1.0's layout. `make compare-model`
on release 1.0's views agrees with flat timing of the routed block within
its 5.0 ps tolerance on input checks, late outputs and clock latencies
at SS and FF, and fails on the early outputs, since the model gives each
clock-to-output arc one delay: the earliest output change is up to
15.3 ps (SS) earlier than the model says at `e_*` and 10.9 ps at
`cfg_*`, which the integration notes give the stage as hold margin
(`runs/release_make_signoff.rst`, section 5). Earlier layouts: at 7cc40e7, whose second ECO round took a new global route
after its repair, hold missed by 6.07 ps at FF on 16 scan hops; at
4afa315 hold and setup were met but 5 pins of one detoured net broke
the slew limit; the fourth `make signoff` (1a58625) left hold −2.84 ps
and 3 port registers over, below a clock net that the global route took
round the macro row; before any ECO (`base_supply`) setup was −16.65 ps
and hold −47.7 ps; on the routed frozen RTL (`runs/routed_signoff.rst`)
setup stood at −75.4 ps.
What has been done about them:

- Setup by class and the gap from global route to extraction were
  measured (`runs/timing_classes.rst`): the gap's 95th percentile is
  52.7 ps, and the repair after global routing now aims 55 ps above zero,
  with slew and capacitance margins of 30% and 25%.
- The readback select, one of the failing classes, is pipelined in the
  RTL (DR20).
- Placement regions by unit were tried and dropped: with them, setup
  after the repair at placement was −56.6 ps against +35.4 ps without,
  and a second form stood at −742 ps before its repair
  (`runs/unit_regions.rst`).
- The clock tree now balances port registers to the mean arrival of all
  registers and moves late port leaves up the tree; after the tree of
  the third pass, 14 of 39 port leaves stay more than 30 ps late.
- The third pass (`runs/third_full_pass.rst`) was placed (+35.4 ps),
  given its tree (−0.2 ps setup, +4.2 ps hold) and globally routed with no
  overflow; its die was sized from the new area, over the frozen outline,
  so the floorplan now keeps the outline fixed at freeze.
- The fourth pass (`runs/fourth_full_pass.rst`) made timing-driven global
  placement the default (wire −19%, global routing in 4 minutes instead
  of 34, setup before the repair after global routing −116.4 ps instead of
  −489.4 ps) and gave the clock tree a buffer every 50 µm of its wire
  (hold TNS at FF after global routing −13.2 ns instead of −58.6 ns).
- `make signoff` rebuilt the current RTL in a clean checkout
  (`runs/clean_checkout_signoff.rst`). Its hold repair after global
  routing ended at its buffer cap with an error (RSZ-0060), which stopped
  the first invocation; the flow and the ECO now catch it. Detailed
  routing ended with no violation, and setup after extraction moved from
  −75.4 to −16.65 ps. A second invocation (`runs/release_run.rst`)
  repeated every figure through detailed routing.
- The clock tree step left the supply pins of its 982 buffers on no
  net, which failed `signoff`'s grid check and stopped its IR analysis.
  The step now connects them (commit da4f6ac), and grid and ir pass on
  the second invocation's own routed layout; on the rebuild's layout
  `make connect-supplies` connected them, with the same result.
- The testbench aimed its resets in case `core_reset_at_ack` with the
  longest of four measured access latencies, so that at some seeds too
  few resets met `cfg_ack` and gatesim failed at seed 2; it now aims
  with the shortest (commit b39bb40), and gatesim passes 24 of 24.
- Global routing gave M6 a 0.15 adjustment, which the router rounds to
  7 of 9 tracks per cell; over the macro row M6 is the only horizontal
  layer, so nets crossing the row went round it (a clock net 187 µm for
  a 49 µm span). With M6 at 0 the same tree routed in 838,740 µm
  instead of 911,394, and the fifth flow's global route took 19 minutes
  instead of 44, its detailed route 9 iterations instead of 15
  (`runs/m6_capacity_signoff.rst`). The clock tree's port balance now
  holds the clk_core scan-chain ends too, and the ECO's first round
  takes a new global route, which ended its setup at +3.42 ps where the
  kept guides had left −35.79 ps.
- The hold misses left after global routing are scan hops from registers
  behind clock gates into the ungated registers' own tree, which arrives
  about 100 ps later at FF on the worst path. Stitching the chains one
  clock gate at a time (`SCAN_ORDER=gate`, off by default) cut the hold
  buffers of the clock tree's repair from 5,423 to 2,040, but its hold
  repair after global routing stalled at −46.6 ps on a scan input and
  was stopped, so that order is not the default (`runs/scan_order.rst`).

The ECO stage (`make eco`, plan section 4.6) works on the extracted
routed layout: clock edits, port buffers, setup and hold repair, then it
takes out every signal wire and routes the block whole (`ECO_ROUTE=all`),
in three rounds (the third repairs timing alone, without clock edits). Its partial route (`ECO_ROUTE=changed`) stopped with
DRT-1231 on pins that it had not touched (`runs/eco_rebuild.rst`), and
now stops with an error when that happens. The whole route is a new
route, not a small change: on the split tree the first round's route,
along the guides kept from the flow, took setup from +15.2 ps on
estimates to −70.82 ps (`runs/port_reference_signoff.rst`, section 3).
Since commit 7cc40e7 the first round takes a new global route of every
net, which ended that round at +3.42 ps; the second round keeps its
guides (commit 55e8f70), since its new route moved hold on scan hops
by up to 16 ps (`runs/m6_capacity_signoff.rst`, sections 5 and 6). Since commit
1a58625 the ECO reads the SDC after the extracted parasitics, so that
the register every port delay counts from is picked as `signoff` picks
it; before, it was picked from latencies without wires, and the ECO and
the flow's final report read scan-input hold 24 ps better than
`signoff` (+2.81 against −21.6 ps on the third `make signoff`).

The clock tree step splits port registers off shared clock drivers
(`PORT_BALANCE_SPLIT=1`, commit 82ae00b, `runs/port_branches.rst`); on
the routed layout that brought the port registers over 45.5 ps from 142
to 3 of 450 (`runs/split_tree_signoff.rst`). `make signoff` has now run
to its end as one invocation from a clean checkout twice on this tree:
at commit de70b11 (3 h 55 min alone on the machine; setup −12.19 ps,
hold −21.6 ps on 15 endpoints) and at commit 1a58625 (4 h 27 min beside
another run). The runs at 4afa315 and 7cc40e7 were `make signoff`
invocations in clean clones whose build folders were seeded with
earlier stages (placement, and the routed flow), since a clone rebuilt
from nothing repeated those stages to the same database checksums; the
flow has repeated itself in every rebuild at 8 threads. The hand-off
views of the judged layout were written and read back by its invocation
(`make views-only`, `make check-views`: 65,400 instances linked, every
corner and mode read without a warning), and the LEF abstract and the
three Liberty models are committed in `views/` with their generator's
header and named under `[[rebuilt]]`. At commit
f13baf3 `make signoff` ran once more from an empty build folder, as one
invocation alone on the machine (3 h 39 min), and repeated the seeded
clones' layout: database checksums equal through the clock tree, every
later step's log equal line for line, `signoff`'s figures equal and the
committed views rebuilt byte for byte (`runs/release_make_signoff.rst`).
Release 1.0 is signed off by that run (see the top of this file). The block count stays
at 12 although an estimate for 11 comes nearer 50,000 instances
(`runs/sizing.rst`).

The project's own checks stand beside `signoff` for what it does not
measure: the floorplan and scan check (`scripts/check_floorplan.py`), the
scan shift simulation through every chain (`scripts/scan_shift_sim`), the
four-state reset simulation (`scripts/reset_4state`), the GDS layer
check (`scripts/check_gds_layers.py`) and the clock report
(`scripts/clock_report.tcl`). The first four are seen to fail on their bad
inputs in `tests/cases/` (`make selftest`). The check after global
placement (`flow/check_gp.tcl`) fails on its bad input through
`make selftest-gp` (seen on the frozen RTL's placement). The clock report
fails on a 1 ps target through `make selftest-clock` (seen on the routed
database of the second pass, where the report itself fails DR13's
targets).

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
module (`PYTHON_EXE`) and Python 3. The Murphi models need Debian's
`rumur`, which `.ci/run` installs.

In one run of `.ci/run` on a clean clone, `signoff`'s mutant run failed
to start a bench ("prlimit: failed to execute .../test=core_reset.sh:
Text file busy") and passed when run again (3 min 32 s); the error is the
command's own, and the project does not retry it.

## Commands

The test command, which CI runs:

    make ci

It runs the reference model's tests, the Murphi handshake model and its
three broken variants (which must fail), `signoff` on lock, design, bench,
mutants and coverage, the flow through global placement with its check,
`signoff run --early` on the legalized global placement, the floorplan
and scan check, the four-state reset simulation and the bad inputs of
every own check.

The steps run side by side, each with a fixed number of threads, and each
writes its own log in `build/ci/`. The flow keeps its eight threads.
Beside it run the model's tests, the reset simulation, the handshake
model and the three `signoff` runs at two threads each. CI stops the flow after global
placement (stitching and the scan-enable tree included) and legalizes
that placement as it stands (`make place-gp-legal`, about 30 s), without
the repairs of the placement step, because the keep-out and scan checks
need legal sites. The steps that read this database start when it is
written, the early run with four threads. A failed step stops no other
step, and the last lines of its log are printed. The run ends with the
line `ci: N passed, M failed`, and it fails if any step did.

CI aims at 20 minutes, and the current tree meets the aim: on a clean
clone of commit ed924eb with an empty HOME, beside `make signoff`'s own
checks, `.ci/run` passed with 11 of 11 steps in 16 min 59 s; on one of
commit 29fdc31, beside an ECO round's detailed route at eight threads,
in 17 min 51 s; on one of commit aeea072, alone on the machine, in
13 min 58 s.

Other targets:

| Target | What it does |
|---|---|
| `make platform` | Seven-layer copy of the ASAP7 platform under `build/platform` |
| `make synth`, `floorplan`, `gp`, `place` | Flow stages, a database after each |
| `make place-gp-legal` | Global placement, legalized as it stands (CI) |
| `make cts`, `route`, `final` | Clock tree, routing, and fill, reports and GDS |
| `make signoff` | The flow to GDS and the ECO stage in three rounds, then on the third round's final database (the latest round's that succeeded, or the flow's own, where a round fails) the hand-off views, `signoff run --record`, the own checks and the views' read-back |
| `signoff run signoff/mau_cluster.toml -D variant=NAME` | `signoff` on the results of flow variant NAME (default `base`) |
| `make views` | Hand-off views: GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode, each read back (`views-only` writes them on the routed database as it stands) |
| `make check-views`, `selftest-views` | Each view read back by KLayout, OpenROAD or OpenSTA, and each check on its bad input |
| `make compare-model` | Liberty model against flat timing of the routed layout at SS and FF |
| `make picture-routed` | Routed picture: macros, clock tree and cell density |
| `make mutant-equiv` | Port equivalence of the busy-reset mutant with Yosys (it is not equivalent, so the target fails) |
| `make clock-report` | Insertion delay and port-register skew at SS, TT and FF |
| `make checks-final` | Own checks on the final database and GDS |
| `make eco` | Clock and timing ECO on the routed database, as a flow variant of its own (`ECO_CLOCK_EDITS=0` for a timing-only round; `ECO_CLOCK_CLONE=1` copies clock buffers behind slow wires to late port registers; `ECO_ROUTE=all`, the default, routes the whole block again, `changed` only the changed nets) |
| `make port-branches` | Port registers beyond 45.5 ps of the register mean, grouped by clock branch (`BRANCH_ODB`, `BRANCH_SPEF` or `none`) |
| `make connect-supplies` | Supply pins of the clock tree's cells on a routed database built before the clock tree step connected them, as variant `FLOW_VARIANT_supply`; the current flow does not need it, and it ran at commit dece984 (`runs/supply_signoff.rst`) |
| `make model` | Murphi models; CI runs the handshake model and its broken variants (`make handshake-model`) |
| `make function` | `signoff` on lock, design and bench |
| `make checks-placed` | Floorplan and scan check, scan shift simulation, reset simulation |
| `make selftest` | Each own check on its bad input, which must fail |

`build/` is ignored; every result rebuilds from the committed files.
