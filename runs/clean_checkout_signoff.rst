.. ====================================================================
.. clean_checkout_signoff.rst
.. Sign-off run of make signoff from a clean checkout
.. ====================================================================

===============================================
Run record: sign-off run from a clean checkout
===============================================

1. Run
======

``make signoff`` was started in a clean clone of commit a5c94ef, with an
empty build folder, on a machine with 15 cores (the flow at its eight
threads). It runs synthesis, the flow to GDS, the ECO stage, the hand-off
views, ``signoff run --record`` and the project's own checks on one
database, and judges the flow's routed database where the ECO stage
fails.

The first invocation stopped after 98 minutes, at the end of the hold
repair after global routing:

.. code-block:: text

   repair_timing -hold -hold_margin 20 -setup_margin 0 -max_buffer_percent 3 -verbose
   [INFO RSZ-0046] Found 5501 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2062 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Error: global_route.tcl, 121 RSZ-0060

The cap of the hold repair (3% of the instances in buffers) ends the
resizer with an error, which ended the step. The flow now catches that
error and keeps the buffers (commit 6fd71bd), and the ECO's own hold
repair, which has a cap of 5%, does the same (commit f3418f8). The clone
was brought to f3418f8 and ``make signoff`` was started again in it. It
went on from the clock tree's database, which it had already built.
``make signoff`` from a clean checkout has therefore not run as one
invocation to its end.

2. Stages up to the clock tree
==============================

The databases up to the clock tree are those of the committed flow, and
they equal the ones built before the machine was replaced (run record
"Fourth full pass"), with ``3_3_place_gp`` at eda69ccd…,
``3_4_place_resized`` at 1cb4999f… and ``3_5_place_dp`` at 82d375b7….

========================= ========== =====================================
Step                      Time (s)   Result
========================= ========== =====================================
Synthesis                 25 + 109   51,708 cells, 22,868 µm² before scan
Floorplan, macros, taps,  156        47.46% utilization of the core
grid
Global placement          870        timing-driven, 7,474 scan-enable pins
                                     off the net while it runs
Resize                    433        7,284 buffers, 2,410 resized
Detailed placement and    234        setup +35.04 ps, hold -11.13 ps
setup repair                         (SS, ideal clock)
Clock tree and repair     984        target 338.2 ps; setup +0.58 ps,
                                     hold +7.63 ps; 5,423 hold buffers
========================= ========== =====================================

3. Global routing
=================

The step took 3,011 s: access points 377 s, routing 274 s with no
overflow (909,425 µm), repair of slew and capacitance 335 s (551
buffers), setup repair 311 s and hold repair until its cap.

.. code-block:: text

         0* | ... |  -85.813 | ... | 1149 | g_block\[9\].u_block.version_mask6\[7\]$_SDFF_PP0_/D
      final | ... |   21.387 | ... |  425 | g_block\[11\].u_block.lane_high\[0\]$_SDFF_PP0_/D
          0 | ... |  -68.519 | -13211.970 | g_block[0].u_block.act5$_SDFF_PP0_/SI
      final | ... |  -53.715 |  -2563.701 | g_block[0].u_block.act5$_SDFF_PP0_/SI
   [WARNING FLW-0745] route: hold repair stopped at 3% of the instances in buffers
   worst slack min -53.72
   tns min -2563.70

The figures are slack, setup at SS and hold at FF; the repairs aimed at
55 and 20 ps. The hold repair, which may spend setup down to zero, left
setup at +1.92 ps at the end of the step (``5_global_route.rpt``). A session of its own read the written database with
global-route parasitics: 166 endpoints lie below zero, 140 of them scan inputs, 21
data inputs and 5 scan outputs. The worst path shows the cause:

.. code-block:: text

   launch  g_block[4].u_block.offset3[2] CLK  191.86 ps  (clock gate u_cfg3_gate, FF)
   capture g_block[0].u_block.act5 CLK       292.36 ps  (port-register tree clk_core_regs)
   data    QN -> hold buffer -> SI            59.04 ps
   hold slack                                 -52.92 ps

The scan chains are stitched by location, so a chain passes from
registers behind a clock gate, whose branch the tree builder balances
only coarsely and which arrive early, into port registers on their own
tree, which is balanced to the mean arrival of all registers at SS, and
into ``read_word`` registers behind the read gate. The data path of such
a hop is one flip-flop and a buffer. Most of the other misses have the
same shape (``u_ingress`` ``key3`` and ``key5`` into ``read_word`` of
blocks 5 to 7, ``read_lane`` of block 10 into ``read_word`` of block 9).
The resizer stalls on the worst of them because the launching output
(``offset3[2]`` QN) also drives 31 functional loads, which its buffer
would delay. The ECO's per-pin loop buffers the scan input alone.

The chain list and the routed database give the share of such hops
(``openroad -python``, first gate or the clock port above each register,
and whether its net belongs to the port-register tree):

=========================================== ======
Hop from one register to the next in chain  Count
=========================================== ======
Same clock gate, main tree                  2,389
Same clock gate, port-register tree         1,505
Different gate, main tree                   2,476
Port-register tree to main tree, or back    953
All hops                                    7,323
=========================================== ======

Nearly half the hops change branch. Stitching each chain through one
clock gate's registers at a time, with the port registers in chains or
runs of their own, would leave a few hundred such hops and put them at
the chain's gate boundaries, where a delay buffer costs nothing. It has
not been tried.

4. Detailed routing
===================

Detailed routing ended with no violation after twelve iterations, in
1 h 56 min of routing (the step 2 h 5 min, 14.0 GB at its peak), with no
iteration that stalled for more than two passes. Iterations 1 and 2 ran
beside the trial of run record "Scan chains stitched one clock gate at
a time", which took eight more threads during its global placement.

========= ================ ========== ===========
Iteration Kind             Violations Time (min)
========= ================ ========== ===========
0         optimization     41,682     27.2
1         optimization     12,185     31.2
2         optimization     10,619     25.9
3         optimization     877        12.5
4         optimization     88         3.4
5 to 8    guides tiles     40 to 32   7.8
9         stubborn tiles   1          7.7
10, 11    guides, stubborn 0          0.7
========= ================ ========== ===========

The wire came to 799,326 µm (M2 155,830, M3 222,850, M4 155,807,
M5 101,904, M6 148,468 and M7 14,464 µm) with 804,105 vias. The first
stubborn-tiles iteration took out 31 of the last 32 violations. The
detailed routes of the first and second passes had stopped progressing
at 93 and 73 violations; this one met the aim of a route that converges
without a stall, in about two hours rather than one.

5. Finishing
============

Fill, extraction, the flow's final report and the GDS took about 20
minutes. The flow's own report on the extracted layout, with the flow's
SDC (scan enable free), at SS for setup and both corners for hold:

.. code-block:: text

   worst slack max -16.65
   worst slack min -47.69
   tns max -34.93

Setup misses 6 endpoints, and the setup slack fell by 18.6 ps from the
end of global routing (+1.92 ps) to the extracted layout, against about
50 ps on the second pass. The routed picture (``make picture-routed``)
shows the clock tree over the standard-cell density:

.. image:: images/release_routed.png

6. Whole sign-off run on the routed layout
==========================================

While the ECO stage ran, ``signoff run signoff/mau_cluster.toml -D
variant=base -j 7 --record`` was run in the clone on the flow's routed
GDS (``base``, before the ECO). The clone has no copy of the locked
limits beside it, so the ``lock`` check was not applicable there. The
checks that ended by the time this record was written:

============ ======= ==========================================================
Check        Verdict Figure
============ ======= ==========================================================
slack        open    setup -16.65 ps at SS (6 of 16,477 endpoints, -34.9 ps in
                     all, ``g_block[0]`` ``width8[1]`` to ``req_row[5]``); hold
                     -47.69 ps at FF (178 endpoints), -34.70 ps at TT (54),
                     -9.60 ps at SS (6), in both modes
clocks       open    port-register skew 116.0 ps at SS (142 of 450 over the
                     45.5 ps limit), 83.0 ps at TT, 65.9 ps at FF; clock slew
                     at TT 117.6 ps on 16 pins (limit 60 ps)
electrical   open    15 scan outputs meet logic with no buffer; slew and
                     capacitance pass
grid         fail    1,964 supply pins on no net: VDD and VSS of the 982 clock
                     buffers
ir           error   cannot count the current of those 982 buffers
routing, lvs pass
power        pass
bench, equiv pass    bench 16 of 16, equiv 6 of 6 (with ``scan_en`` at 0)
coverage,    pass
crossings,
design, sdc,
constrained,
exceptions,
structure,
macros,
placement,
parasitics,
corners,
size
============ ======= ==========================================================

The setup misses fell from 47 endpoints and -75.4 ps (second pass) to 6
and -16.65 ps, and the data-pin slew, which failed on 352 pins at SS,
passes. Hold at FF is worse (-47.7 ps on 178 endpoints against -18.0 ps
on 54): these are the scan hops of section 3, which the flow's repair
left and the ECO is to buffer. The clock slew misses fell from 42 pins
to 16, while port-register skew rose, since the ungated registers' tree
(where the port registers are) arrives late against the gated branches.

The ``grid`` failure has its cause in the clock tree step, which makes
the tree's cells dont-touch before its ``global_connect``, and
``global_connect`` skips dont-touch cells:

.. code-block:: text

   [WARNING ODB-0383] clkbuf_0_clk_core is marked do not touch and will be skipped in global connections.

``flow/cts.tcl`` now connects the supplies first, and the ECO releases
the cells for its own ``global_connect`` (commit da4f6ac). Neither has
run; the layout of this record keeps the fault, and with it the ``ir``
error.

7. ECO stage
============

The ECO stage (``make eco``, commit f3418f8) read the routed layout with
its extracted parasitics (setup -16.65 ps, hold -51.88 ps with the flow's
SDC) and stopped at its first clock edit:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clknet_leaf_47_clk_core_regs
   Error: eco.tcl, 68 ODB-0373

The clock tree step has made the tree's nets and cells dont-touch since
the ECO stage was written, and the ECO never ran on such a tree. The
stage now releases them before its clock edits (commit after da4f6ac);
that form has not run. ``make signoff`` went on to judge the flow's
routed layout, as it does when the ECO stage fails, with its hand-off
views, a second ``signoff run --record``, the own checks and the views'
read-back; those had not ended when this record was written.

8. Verdict of the whole run
===========================

The whole run on the routed layout of the rebuild ended:

.. code-block:: text

   SIGNOFF FAIL mau_cluster (not signed off): 21 passed; failed: gatesim, grid, ir;
   open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt

drc (3 of 3), rtl (6 of 6) and mutants (100% all, 95% control) pass.
gatesim passes 22 of 24: ``test=models`` fails with seed 2 on both the
synthesized and the final netlist (``case core_reset_at_ack``: "only 2
core resets ended at cfg_ack", cycle 42,768). The RTL fails the same
way at seed 2, so the cause is in the bench, not the layout. The case
aims each core reset at the cycle that raises ``cfg_ack``, using the
longest of four measured read latencies. A read whose done signal
reaches the register port just after a ``clk_cfg`` edge waits one more
``clk_cfg`` period (39 core cycles instead of 33), and at seed 2 one of
the four did, so the resets fell six cycles late and only 2 of 72 ended
at the acknowledge (at least 4 are required). The bench now aims at the
shortest of the four (commit b39bb40). With that change, seed 2 gives
20 resets ending at the acknowledge on the RTL and on both netlists of
this run, and RTL seeds 1 to 20 give 20 to 28 (13 of those 20 failed
before). The check is unchanged and still fails when the aim is moved
six cycles late. Its
``--record`` wrote the clone's ``runs/signoff.csv``, which was not
copied here, so ``runs/signoff.csv`` and ``signoff/pending`` still
describe the second pass.
