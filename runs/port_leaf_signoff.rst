.. ====================================================================
.. port_leaf_signoff.rst
.. West port leaf joined to the copied branch, make signoff with three
.. ECO rounds
.. ====================================================================

==========================================================================================
Run record: west port leaf joined to the copied branch, make signoff with three ECO rounds
==========================================================================================

1. Cause and mend
=================

On ``base_eco3`` of run record "Requests wait through a core reset, make
signoff" (section 7), ``make clock-report`` gave a port-register skew of
47.9 ps at SS (plan, section 4.1: at most 30 ps; design review DR13),
over the 44.0 ps of release 1.0. The spread came from ten registers
alone. A script read every port register's clock arrival at SS on that
layout (nominal delays, as the clock report reads them) and traced the
latest and earliest ones to the root:

============================================ ========== ==================================
Port registers                               Arrival    Branch (buffer output at SS)
============================================ ========== ==================================
``u_ingress`` ``operand1[9]`` to ``[18]``    331.7 to   ``clkbuf_2_1_0`` 201.0 ps,
(west P1, 10 registers)                      333.3 ps   ``clkbuf_3_2_0`` 251.9 ps,
                                                        ``clkbuf_4_4__f`` 291.1 ps,
                                                        ``clkbuf_leaf_20`` 331.5 ps
``u_ingress`` ``key1[1]`` and the other west 285.5 to   ``clkbuf_2_1_0`` 201.0 ps,
P1 registers                                 296 ps     ``eco_clkclone_1`` 255.9 ps, a
                                                        leaf (``clkbuf_leaf_29`` 285.2 ps)
East registers (302)                         294.2 to   ―
                                             307.5 ps
============================================ ========== ==================================

The second ECO round copies a clock buffer whose wire to late port
registers is slow (``ECO_CLOCK_CLONE``): it had moved nine west leaves
of ``clkbuf_3_2_0`` (wire 38.5 to 44.5 ps) below a copy,
``eco_clkclone_1``, placed among them. ``clkbuf_leaf_20`` sits among
those leaves (3.1 µm from ``clkbuf_leaf_21``) but hangs one level lower,
below ``clkbuf_4_4__f``, whose short wire did not count as slow, so it
kept the extra level: about 40 ps. The first round's bypass of delay
buffers could not help either, since that branch holds none (FLW-0926).

The mend is in ``flow/eco_clock.tcl`` (commit 4efddbe), in the second
round's copy: a late port register with no slow wire on its branch,
whose leaf buffer hangs one level below a load of a driver that is
copied, and which lies within ``ECO_CLOCK_CLUSTER`` (15 µm) of one of
the buffers being moved, has its leaf moved below the copy too (FLW-0954,
FLW-0955). The copy's place is still the centroid of the slow buffers.
The same commit adds the third, timing-only round to ``make signoff``
(``ECO_CLOCK_EDITS=0``, whole route with kept guides, setup margin
30 ps), which closed the setup miss of the second round in that run
record (section 7), and judges ``base_eco3``.

The leaf's other sinks, seven ``g_salu[1]`` operand registers, move
earlier with it. On the old layout their setup slack was over 600 ps and
their hold slack over 60 ps (nominal, SS); the ``operand1`` registers
had 62 to 70 ps of setup on their west input paths, which the move
shortens by about 40 ps. The rounds' repairs then run on the new tree.

2. Trial rounds
===============

Before ``make signoff`` ran, the two changed rounds were tried in the
clone of run record "Requests wait through a core reset, make signoff"
(commit e6454d3, its ``make signoff`` build folder), at eight threads,
on that invocation's first round ``base_eco`` (the flow and the first
round are unchanged by the mend), as variants ``base_ecoT2`` and
``base_ecoT3``:

.. code-block:: text

   make eco ECO_VARIANT=base_ecoT2 ECO_ODB=.../base_eco/6_final.odb ECO_SPEF=.../base_eco/6_final.spef \
       ECO_ROUTE=all ECO_GLOBAL_ROUTE=kept ECO_SETUP_MARGIN=30 ECO_CLOCK_CLONE=1
   make eco ECO_VARIANT=base_ecoT3 ECO_ODB=.../base_ecoT2/6_final.odb ECO_SPEF=.../base_ecoT2/6_final.spef \
       ECO_ROUTE=all ECO_GLOBAL_ROUTE=kept ECO_SETUP_MARGIN=30 ECO_CLOCK_EDITS=0

These are the arguments that ``make signoff`` gives its second and third
rounds. Round 2 logged:

.. code-block:: text

   [INFO FLW-0921] eco: 451 port registers of clk_core, 293.3 to 346.9 ps, mean of all registers 313.2 ps
   [INFO FLW-0954] eco: leaf clkbuf_leaf_20_clk_core_regs of port register u_ingress.operand1[10]$_DFF_P_/CLK (346.9 ps)
                        leaves clkbuf_4_4__f_clk_core_regs for the copy of clkbuf_3_2_0_clk_core_regs, 3.1 um from clkbuf_leaf_21_clk_core_regs
   [INFO FLW-0943] eco: 8 buffers below clkbuf_3_5_0_clk_core_regs (wire 24.7 to 27.3 ps) moved to eco_clkclone_0 at 308.7 21.5
   [INFO FLW-0955] eco: leaf clkbuf_leaf_20_clk_core_regs moved below eco_clkclone_1
   [INFO FLW-0943] eco: 9 buffers below clkbuf_3_2_0_clk_core_regs (wire 38.5 to 44.5 ps) moved to eco_clkclone_1 at 7.6 142.7

================================== ========================== ==========================
Figure                             Round 2 (``base_ecoT2``)   Round 3 (``base_ecoT3``)
================================== ========================== ==========================
Start (extracted, as the round     setup −19.68 ps, hold      setup +0.72 ps, hold
reads it)                          −8.87 ps                   +2.52 ps
Repair on estimates                158 setup endpoints, 696   121 setup endpoints, 693
                                   resized, 76 hold buffers   resized, 35 hold buffers
Cells changed, nets rerouted       861, all (kept guides)     600, all (kept guides)
Detailed route                     37,060 to 0 violations     36,599 to 0 violations
Final report: setup, hold          +0.22 ps, +2.52 ps         +5.77 ps, +5.21 ps
================================== ========================== ==========================

``make -f flow/flow.mk clock-report FLOW_VARIANT=base_ecoT2`` gave:

================================== ============ ============ ============
Figure                             SS           TT           FF
================================== ============ ============ ============
Port registers (407)               287.4 to     225.9 to     192.3 to
                                   306.7 ps     245.3 ps     212.4 ps
West P1 registers (105)            287.4 to     225.9 to     192.3 to
                                   296.4 ps     234.2 ps     200.2 ps
Port-register skew                 19.3 ps      19.4 ps      20.1 ps
Insertion delay                    357.5 ps     275.7 ps     237.6 ps
================================== ============ ============ ============

The skew target of 30 ps is met at every corner; the insertion target
of 350 ps at SS is still missed (357.5 ps), by the same flip-flop
branch as before. The third round makes no clock edit.

``make -f flow/flow.mk views-only FLOW_VARIANT=base_ecoT3`` wrote the
views: the LEF is byte for byte the committed one, and the three
Liberty models differ; they were committed (commit d61dddb) so that
``make signoff``, which rebuilds the same layout, compares its views
with them.

In the same clone, brought to commit d61dddb (these views committed,
pending list empty), ``signoff run signoff/mau_cluster.toml -D
variant=base_ecoT3 -j 4 --out build/signoff/T3``, without ``--record``,
gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 536 s
   PASS  clocks       16 of 16 items passed, 719 s
   PASS  rebuilt      4 of 4 items passed
   figures: ... cell_area_um2=9058.7 wire_length_um=7.4685e+05 power_mw=73.925 period_ns=0.909
     setup_slack_ns=0.00577 hold_slack_ns=0.00521 timed_endpoints=33692 ...
   SIGNOFF PASS mau_cluster: 29 passed; not applicable: lock, frozen, antenna, levels, faults

================================= ==========================================
Figure                            ``base_ecoT3``
================================= ==========================================
Setup, SS / TT / FF               +5.77 / +94.9 / +133.1 ps
Hold, SS / TT / FF                +22.3 / +15.7 / +5.21 ps
Port registers from the mean      18.3 / 21.6 / 23.4 ps at SS / TT / FF
(``clk_core``, at most 45.5 ps)   (0 of 450 over)
Clock-pin slew at TT              44.4 ps
Data slew, SS                     236.5 ps (0 pins over 320 ps)
IR drop VDD / VSS                 2.01 / 1.93%
Power (TT, workload)              73.9 mW
================================= ==========================================

3. make signoff
===============

``make signoff`` ran as one invocation in a clean clone of commit
d61dddb with no build folder, at eight threads, from 10:41:58 UTC, beside
the trial ``signoff run`` of section 2 (four threads) and, at its end,
the CI script. Its stages ended at:

================================= ========== ===========================================
Step                              End (UTC)  Result
================================= ========== ===========================================
flow, final report                12:20      setup −33.62 ps, TNS −494.1 ps, hold
                                             −11.44 ps
ECO round 1 (``base_eco``)        13:02      setup −19.68 ps, hold −8.87 ps
ECO round 2 (``base_eco2``)       13:43      setup +0.22 ps, hold +2.52 ps; leaf
                                             ``clkbuf_leaf_20`` moved below
                                             ``eco_clkclone_1`` (FLW-0954, FLW-0955)
ECO round 3 (``base_eco3``)       14:20      setup +5.77 ps, hold +5.21 ps
views (``make views-only``)       14:25      written from ``base_eco3``
``signoff run --record``          14:44      SIGNOFF PASS
================================= ========== ===========================================

The flow's logs (synthesis to the final report) equal, line for line but
for run times and paths, those of the ``make signoff`` invocation at
e6454d3 in run record "Requests wait through a core reset, make
signoff", and so do the first round's; the second and third rounds'
logs equal those of the trial rounds ``base_ecoT2`` and ``base_ecoT3``.
The flow's databases up to the clock tree carry the same checksums as
that earlier run's.

``signoff run signoff/mau_cluster.toml -D variant=base_eco3 -j 8
--record --out build/signoff/full``:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 371 s
   PASS  gatesim      24 of 24 items passed, 807 s
   PASS  drc          3 of 3 items passed, 995 s
   PASS  mutants      2 of 2 items passed, 1046 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=9058.7 wire_length_um=7.4685e+05 power_mw=73.925 period_ns=0.909
     setup_slack_ns=0.00577 hold_slack_ns=0.00521 timed_endpoints=33692 ...
   SIGNOFF PASS mau_cluster: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every figure equals that of the trial run in section 2 (setup +5.77 /
+94.9 / +133.1 ps, hold +22.3 / +15.7 / +5.21 ps at SS / TT / FF, port
registers 18.3 / 21.6 / 23.4 ps from the mean, clock-pin slew 44.4 ps,
data slew 236.5 ps, IR drop 2.01 / 1.93%, 73.9 mW). ``runs/signoff.csv``
holds this run's figures.

.. image:: images/port_leaf_routed.png

The routed ``base_eco3``, drawn by ``make -f flow/flow.mk picture-routed
FLOW_VARIANT=base_eco3`` from the invocation's database. The placement
is that of run record "Requests wait through a core reset, make
signoff" (``images/core_reset_wait_placed.png``): the flow repeated.

4. Own checks
=============

The invocation then ran the project's own checks on ``base_eco3``:

======================== =====================================================
Check                    Result
======================== =====================================================
``make checks-final``    PASS: four-state reset, scan shift (24 chains, 7,352
                         flops, 955 shift cycles), GDS layers, SLVT share
                         10.9% (7,144 of 65,736), floorplan (7 checks)
``make clock-report``    FAIL on DR13's insertion target: 357.9 ps at SS
                         against 350 ps. Port-register skew 20.0 / 20.2 /
                         20.9 ps at SS / TT / FF against 30 ps (met); port
                         registers 287.6 to 307.6 ps at SS (west 287.6 to
                         296.9, east 294.0 to 307.6)
``make check-views``     PASS: 543 pins, 65,748 instances linked, every
                         corner and mode read without a warning
======================== =====================================================

``make signoff`` ended at 14:51:32 UTC (4 h 10 min) with status 1 from
the clock report alone: ``signoff: judged variant base_eco3, status 1``.

5. Open
=======

- DR13's insertion target (350 ps at SS) is missed by 7.9 ps; the
  latest flip-flop branch was not changed here. Release 1.0 gave
  366.9 ps.
- ``make compare-model`` was not run on these views.
- The routed picture's script reports one clock net without wires
  (drawn from driver to sink); ``signoff``'s routing and lvs checks pass
  on the layout, and that net was not looked into.
