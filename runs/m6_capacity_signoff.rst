.. ====================================================================
.. m6_capacity_signoff.rst
.. M6 capacity at global routing, scan-chain ends in the tree's
.. port-register balance, and the fifth make signoff
.. ====================================================================

==========================================================================
Run record: M6 capacity at global routing, scan-chain ends, fifth signoff
==========================================================================

1. What changed, and why
========================

The fourth ``make signoff`` (commit 1a58625, run record "Port delays
chosen on the extracted layout, fourth make signoff", section 5) left
hold at FF open on one endpoint (``scan_in[13]`` to
``u_egress.valid[9]`` ``SI``, −2.84 ps) and three port registers over
the skew limit (105.1 ps at SS). Both came from one clock net,
``clknet_3_4_0_clk_core_regs``, whose global route ran south round the
macro row for a 49 µm span between the channels either side of the
macro pair B7 and B8, and from the tree's port-register balance, which
did not hold the clk_core scan-chain ends that ``signoff`` counts as
port registers.

Why the route went round. ``flow/route.tcl`` gave M6 a capacity
adjustment of 0.15. The global router rounds each cell's derated
capacity down to whole tracks, so an M6 cell of 9 free tracks kept 7:
the router's own table (GRT-0053) shows M6 reduced by 22.70%, not 15%,
and M7 by 22.55%. Over the macro row M2 and M4 are obstructed and M6 is
the only horizontal layer, so the row's horizontal capacity fell by two
ninths, and nets that cross the row, this clock net among them, were
sent round it. Routing the tree's non-leaf nets first does not help:
with a non-default rule of the default widths and spacings on the 74
non-leaf clock nets that had none (the router orders such nets first),
the net's route was the same length (table below).

Commits 350a7f2, 0976544 and 4afa315:

- ``flow/route.tcl``: M6 adjustment 0 (M2 to M5 keep 0.10, M7 0.15).
  The straps' tracks are already taken out of the router's capacity;
  M6 now keeps all its free tracks.
- ``flow/cts.tcl``: the port-register balance takes, besides the
  registers of the ``w_*`` and ``e_*`` ports, the clk_core registers at
  the ends of the scan chains (paths from ``scan_in*`` and to
  ``scan_out*``). On the placement of the fourth make signoff this gave
  450 port registers, 46 of them scan-chain ends (FLW-0909), the count
  that ``signoff`` reports.
- The first two starts of the clock tree step stopped in the balance
  (``invalid command name "NULL"``). The new scan-chain ends hang on
  buffers of the gated trees, whose names hold brackets; the timer's
  name has none of the database's escapes, so the lookup of the leaf
  found no instance. 0976544 guessed at a clock gate's output (wrong;
  it stays as a guard that splits a non-buffer leaf); 4afa315 keys the
  leaves by the database's name (``sta_to_db_inst``), and on the fourth
  make signoff's tree every one of the 7,270 clk_core register drivers
  was then found.

2. Global routing at two M6 capacities
======================================

``scripts/analysis/grt_m6_capacity.tcl`` (run through the ORFS
Makefile's ``run`` target) routes the fourth make signoff's clock-tree
database (``4_cts.odb`` of its flow) globally with the flow's layers
and adjustments but a chosen M6 adjustment, and reports before any
repair: SS Liberty, the functional SDC with its derates, propagated
clocks, the platform's layer RC and global-route parasitics.

================================== =============== =============== ===============
Figure                             M6 0.15         M6 0.15, clock  M6 0
                                                   nets first
================================== =============== =============== ===============
Total wire (GRT-0018)              911,394 µm      911,420 µm      838,740 µm
clknet_3_4_0_clk_core_regs         148.2 µm        148.2 µm        64.4 µm
Clock sinks over 20 ps of wire     88              87              71
clk_core register clock, mean      358.8 ps        359.0 ps        346.0 ps
clk_core register clock, latest    479.4 ps        462.7 ps        406.2 ps
Worst setup slack                  −134.43 ps      −131.09 ps      −57.13 ps
Setup TNS                          −15,037 ps      −14,666 ps      −6,054 ps
Worst hold slack                   −63.56 ps       −46.58 ps       +9.39 ps
================================== =============== =============== ===============

The net's routed length at M6 0.15 here (148.2 µm) differs from the
flow's guide of that layout (about 171 µm): the flow's global route
ran with the flow's repairs after it, and this one does not. With M6
at 0 no layer overflowed (0 in every row of GRT-0096), and M6 carried
22.3% of its capacity against 25.3%.

The figures in the message of commit 350a7f2 (838,740 against
911,303 µm; setup +2.2 against −64.4 ps; hold +33.2 against −16.6 ps)
come from a first run of the same routing that read the layer RC of
the technology LEF and no derates; the routing was the same within
100 µm of wire, and the table above, from the committed script, is the
one to quote. The comment in ``flow/route.tcl`` carries the table's
figures.

3. The fifth make signoff: flow to GDS
======================================

Two clean clones of commit 4afa315, each ``make signoff`` as one
invocation at 8 threads:

- clone C started at 22:44 from the fourth make signoff's placement:
  its build folder was seeded with that run's results of synthesis,
  floorplan and placement (between 1a58625 and 4afa315 only
  ``flow/cts.tcl`` and ``flow/route.tcl`` changed; timestamps set in
  stage order), so make began at the clock tree. Its database checksums from synthesis to placement are those of
  the fourth make signoff.
- clone D started at 22:48 from an empty build folder. Its databases
  from floorplan to the clock tree carry the same checksums as clone
  C's (placement ``82d375b7e192c4e83313``, clock tree
  ``3de13912c131f1cf410d``, as logged by ORFS after each step): the flow
  repeats, and clone C stands for a clean checkout.

Clone C, beside clone D:

================================== ====================== ======================
Figure                             Fourth (1a58625)       Fifth (4afa315)
================================== ====================== ======================
Port register leaves balanced      43                     74 (450 registers, 46
                                                          scan-chain ends)
Delay buffers of the balance       1                      32
Port leaves > 30 ps after the mean 16                     9
Clock tree step                    9 min 17 s             8 min 42 s
Global route wire (GRT-0018)       913,740 µm             841,213 µm
Setup endpoints under 55 ps        1,146                  958
  before repair
Setup after its repair (to 55 ps)  +33.4 ps, 157 under    +53.5 ps, 3 under
Hold after its repair (capped)     −49.75 ps, TNS −1,197  −9.67 ps, TNS −19.4
End of the step (ORFS metrics)     setup −10.49, hold     setup −3.85, hold
                                   −49.69 ps              −9.64 ps
Global route step                  44 min 10 s            18 min 57 s
Detailed route iterations to 0     15                     9
Detailed route step                50 min 4 s             38 min 3 s
Final report, extracted: setup     −33.69 ps, 42 ends,    −32.62 ps, 82 ends,
                                   TNS −663 ps            TNS −1,009 ps
Final report, extracted: hold      −29.10 ps, 52 ends     −4.68 ps, 9 ends
Final report: slew over the limit  8 pins                 none
================================== ====================== ======================

The detailed router's violations by iteration: 36,898, 9,990, 8,086,
659, 104, 33, 5, 5, 0 (fourth: 44,615, 13,890, 11,478, 1,724, 300, 91,
38, 25, 22, 22, 14, 8, 5, 5, 0). Setup on the extracted layout is
still about 30 ps below the end of global routing, as in every run
since the second pass; the ECO rounds that follow repair it.

4. The ECO rounds and the sign-off of clone C
=============================================

The ECO stage at 4afa315 (unchanged since the fourth make signoff):

================================== ====================== ======================
Figure                             Round 1 (base_eco)     Round 2 (base_eco2)
================================== ====================== ======================
Port registers, extracted, before  305.9 to 358.5 ps,     307.2 to 348.3 ps,
  the edits (FLW-0921)             mean 319.0 ps          mean 319.7 ps
Repair on estimates: setup, hold   +15.3 ps, +10.07 ps    +30.2 ps, +10.04 ps
Detailed route to 0 violations     9 iterations           8 iterations
Final report: setup               −35.79 ps, 7 ends      +9.87 ps
Final report: hold                −5.38 ps, 1 end        +6.01 ps
Final report: slew over the limit  12 pins                5 pins
================================== ====================== ======================

The fourth make signoff's first round had left −70.82 ps and −35.54 ps.
Clone C's ``signoff run --record`` on ``base_eco2``:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed
           fail views/mau_cluster_FF.lib: 1657 entries differ from build/views/mau_cluster_FF.lib: ...
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 5 pins over; worst hold34469/A 0.3889 ns (at most 0.32), _86744_/A2 0.3882 ns (at most 0.32)
           (the same 5 pins at TT, 0.3433 ns, and FF, 0.3252 ns, in both modes)
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row mau_cluster:slack: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row mau_cluster:clocks: remove the row
   SIGNOFF FAIL mau_cluster (not signed off): 24 passed; failed: slack, clocks, electrical, rebuilt

Slack and clocks are met: setup +9.87 ps at SS (``g_block[0]``
``state5[0]`` to ``g_salu[0]`` ``old[18]``), +117.5 ps at TT, +161.8 ps
at FF; hold +20.9 ps at SS, +13.1 ps at TT, +6.56 ps at FF
(``g_block[11]`` ``version_mask6[5]`` to ``u_regs.g_block[8]``
``version_mask[5]`` ``SI``); every one of the 450 port registers within
45.5 ps of the register mean, at most 28.1 ps at SS, 31.1 ps at TT and
34.1 ps at FF; clock slew 44.5 ps at TT. Their pending rows failed only
because nothing under them fails any more. Rebuilt compared the
committed views (fourth make signoff) with this layout's. IR drop 1.97%
on VDD and 2.44% on VSS at 73.3 mW; cell area 8,939 µm²; wire
749,063 µm (fourth: 815,442). drc, lvs, routing, gatesim (24 of 24),
mutants, rtl and the rest passed.

Electrical failed on the five loads of one net, ``_04029_``, driven by
``g_block[8]`` ``read_word[120]`` (east of B8, x = 238 µm) and read by
logic west of B7 (x = 190 µm). Its routed wire is 191 µm long (M2 42.2,
M3 69.4, M4 40.0, M5 38.9, M6 0.9 µm) for a box of 49 × 2 µm: it goes
round the macro row. The flow's own routed layout had no slew miss
(final report); the first ECO round left this net at 462 ps and the
second, which resized its driver, at 389 ps. The ECO lays changed nets
by an incremental global route, round the kept guides of all other
nets, and then, with ``ECO_ROUTE = all``, takes every wire out and
routes the whole block again along those guides. A whole new global
route of the second round's layout (same layers and adjustments) gave
the net 82 µm, 42.8 µm of them on M6 over the macros. Commit 7cc40e7
makes that the ECO's route: with ``ECO_ROUTE = all`` every net gets a
new global route before the detailed route. The same commit empties
``signoff/pending`` (slack and clocks are met on this layout).

The project's own checks on ``base_eco2``: reset with four-state values
PASS, scan shift on the final netlist PASS (24 chains, 7,347
flip-flops), GDS layers PASS, floorplan and scan checks PASS (SLVT
9.1%, utilization 51.51%), ``make check-views`` PASS. ``make
clock-report``: insertion 367.6 ps at SS against DR13's 350 ps (fourth:
425.0 ps), port-register skew 39.9 ps at SS, 37.2 ps at TT and 38.8 ps
at FF against 30 ps (fourth: 55.5 and 50.1 ps): both still missed.

Clone D (from an empty build folder) was stopped at 01:38 during its
second ECO round, to give its cores to the run of 7cc40e7. Its routed
and filled database up to then carried the same checksums as clone C's
(detailed route ``8589a6adc8f3f4d7952f``, fill ``1e51c549379bb94bbd75``);
its global-route database's checksum differed
(``ccddd4f6227a5e3682a2`` against ``88d198ee2c5b0a2aaae4``), its
detailed route did not.

5. The ECO with a whole new global route (commit 7cc40e7)
=========================================================

Clone E, a clean clone of commit 7cc40e7 whose build folder was seeded
with clone C's routed flow (``base``, from synthesis to the final
report; between 4afa315 and 7cc40e7 only ``flow/eco.tcl``,
``signoff/pending`` and records changed), ran ``make signoff`` as one
invocation from 01:42: ORFS redid the GDS merge and the final report of
``base`` (identical inputs), then both ECO rounds, the views, the
sign-off and the project's checks.

The first round made the same edits as clone C's (same repair figures
on estimates: setup +15.3 ps, hold +10.07 ps; 766 cells changed). Its
new global route had no overflow (848,148 µm of wire), and the detailed
route reached 0 violations in 9 iterations (37,772, 9,755, 8,644, 643,
97, 44, 16, 16, 0). Its final report on the extracted layout:

================================== ====================== ======================
Round 1 (base_eco), final report   Clone C (kept guides)  Clone E (new route)
================================== ====================== ======================
Setup                              −35.79 ps, 7 ends,     +3.42 ps, 0 ends
                                   TNS −154.6 ps
Hold                               −5.38 ps, 1 end        −1.83 ps, 4 ends
Slew over the limit                12 pins                none
================================== ====================== ======================

The setup that the first round's whole route used to cost (−70.82 ps
on the fourth make signoff, −35.79 ps on clone C, against +15.3 ps on
estimates) came from that route's kept guides, not from the detailed
router.

6. Clone E's second round and sign-off
======================================

The second round (``ECO2_SETUP_MARGIN`` 30 ps) started from the first
round's extracted layout (port registers 303.5 to 348.8 ps, mean
317.0 ps; setup +3.42 ps and hold +0.17 ps in its own reading), repaired
to setup +30.0 ps and hold +10.03 ps on estimates (376 cells changed),
took a new global route and reached 0 violations in 10 iterations
(37,493, 9,464, 8,176, 694, 117, 30, 18, 18, 3, 0). Final report:
setup +7.54 ps, no slew miss, hold −6.00 ps on 15 endpoints.

Clone E's ``signoff run --record`` on ``base_eco2``:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed
           fail views/mau_cluster_FF.lib: 1746 entries differ from build/views/mau_cluster_FF.lib: ...
   PASS  electrical   13 of 13 items passed
   FAIL  slack        32 of 36 items passed
           fail hold/func/TT: -9.9e-05 ns (at least 0), u_egress.e_action_data[77]$_SDFF_PN0_/QN to g_block[11].u_block.read_word[91]$_DFF_P_/SI; 1 of 16425 endpoints miss
           fail hold/func/FF: -0.00607 ns (at least 0), u_egress.e_action_data[77]$_SDFF_PN0_/QN to g_block[11].u_block.read_word[91]$_DFF_P_/SI; 16 of 16425 endpoints miss, by 0.03778 ns in all
           (the same in mode shift)
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL mau_cluster (not signed off): 26 passed; failed: slack, rebuilt

Setup +7.54 ps at SS, +113.8 ps at TT, +160.9 ps at FF; hold +12.5 ps
at SS, −0.1 ps at TT, −6.07 ps at FF. Port registers at most 31.1 ps
from the register mean at SS (30.2 at TT, 33.0 at FF; limit 45.5 ps,
none over); clock slew 47.2 ps at TT; data slew 295.4 ps at worst (no
pin over); IR drop 2.44% at 73.3 mW; cell area 8,953 µm²; wire
743,258 µm. drc, lvs, routing, gatesim, mutants and the rest passed.

The hold misses are scan hops into ``read_word`` registers of blocks 9
to 11 (and ``g_block[8]`` ``pointer[7]`` ``D``), all of which the
round's repair had left at +10 ps or better on estimates. The new
global route lays the clock nets again as well, so the clock arrivals
that those short hops depend on moved; clone C's second round, with the
same edits' kind on kept guides, moved hold from +10.04 to +6.01 ps
only. Commit 55e8f70 therefore keeps the guides in the second round
(``ECO_GLOBAL_ROUTE=kept`` in the Makefile's second call) and the new
route in the first, which is the one that meets the detours.

``make picture-routed FLOW_VARIANT=base_eco2`` on clone E drew
``runs/images/fifth_signoff_routed.png``: macros, the clock wiring and
buffers, and the clock gates over the standard-cell density in 5 µm bins.
The crossings of the macro row by the tree run straight over the macros.

.. image:: images/fifth_signoff_routed.png

7. Second round with kept guides, and the sign-off (commit 55e8f70)
===================================================================

Clone F, a clean clone of commit 55e8f70, took clone E's build folder
(the routed flow of 4afa315 and the first ECO round of 7cc40e7, whose
inputs 55e8f70 leaves unchanged: the first round still takes a new
global route) and ran from 03:18 the steps of ``make signoff``'s recipe
that follow the first round, as a script: the second round (``make eco
ECO_VARIANT=base_eco2 ECO_ROUTE=all ECO_GLOBAL_ROUTE=kept
ECO_SETUP_MARGIN=30``, the Makefile's second call), ``make views-only``,
``signoff run --record``, ``make checks-final``, ``make clock-report``
and ``make check-views``. It did not rerun the first round, to save its
40 minutes.

The second round made the same edits as clone E's (setup +30.0 ps and
hold +10.03 ps on estimates, 376 cells), routed along the kept guides to
0 violations in 9 iterations (37,546, 9,985, 8,203, 588, 79, 5, 4, 4,
0), and its final report read setup +21.36 ps, hold +5.99 ps, no slew
miss (clone E's new route: +7.54 ps, −6.00 ps on 15 endpoints).

Clone F's own ``signoff run --record`` failed only ``rebuilt`` (27
passed), since its checkout held the views of the fourth make signoff.
This run's LEF abstract and Liberty models were committed (33dc6c4,
with ``signoff/pending`` empty), and in a clean clone of that commit,
with clone F's build folder, ``signoff run signoff/mau_cluster.toml -D
variant=base_eco2 -j 8 --record --out build/signoff/release`` gave:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS mau_cluster: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Figures of that run (``runs/signoff.csv``): setup +21.36 ps at SS
(``g_block[4]`` ``state5[0]`` to ``g_salu[0]`` ``old[1]``), +116.8 ps at
TT, +162.1 ps at FF; hold +23.2 ps at SS, +13.4 ps at TT, +7.09 ps at FF
(``w_profile[6]`` to ``u_ingress.profile1[6]``); every one of the 450
port registers within 31.3 ps of the register mean at SS (34.3 ps at TT,
37.2 ps at FF; limit 45.5 ps); clock-pin slew 42.6 ps at TT; data slew
267.8 ps at worst; IR drop 1.97% on VDD and 2.40% on VSS at 73.3 mW;
wire 743,979 µm; drc, routing and lvs pass.

The project's own checks on clone F's ``base_eco2``: reset with
four-state values PASS, scan shift on the final netlist PASS (24 chains,
7,347 flip-flops, 955 shift cycles), GDS layers PASS (no shape on M8,
M9 or their vias), floorplan and scan checks PASS (SLVT 9.1%,
utilization 51.54%), ``make check-views`` PASS (65,400 instances linked,
every corner and mode read without a warning). ``make clock-report``
FAILS DR13's own targets: insertion 366.9 ps at SS against 350 ps, and
port-register skew 44.0 ps at SS, 41.1 ps at TT and 41.0 ps at FF
against 30 ps. These are the plan's targets, tighter than the locked
limit that ``signoff`` holds (45.5 ps from the mean, met); they stay
listed as missed.

What this sign-off is and is not: the judged database was built by the
committed flow and ECO in three clean clones with seeded build folders
(clone C: flow at 4afa315 from the fourth make signoff's placement;
clone E: first ECO round at 7cc40e7; clone F: second round at 55e8f70),
each stage repeating from committed files; no single ``make signoff``
invocation from an empty build folder has yet run at 55e8f70 or later.

``make picture-routed FLOW_VARIANT=base_eco2`` on clone F drew the
signed-off layout, ``runs/images/release_routed.png``.

.. image:: images/release_routed.png
