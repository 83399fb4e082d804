.. ====================================================================
.. eco_full_route.rst
.. The ECO stage routed whole on the rebuild's layout
.. ====================================================================

=======================================================
Run record: ECO stage with the whole block routed again
=======================================================

1. Change
=========

The ECO stage on the rebuild's routed layout had stopped three times in
the third iteration of its detailed route with DRT-1231, each time on a
pin of a cell that the ECO had not touched (``key1[26]/SE``, then
``operand1[30]/SI`` and ``req_select[1]/D`` after the first cell's wires
had been taken out; run record "ECO stage on the routed rebuild"). The
edits and the repair were sound; only the partial route did not end.

A reading of the cause, not shown by a run: the ECO's detailed route
computes pin access again for the placement that the new cells changed,
and the wires that it keeps reach their pins at the access points of the
flow's own route. Where a kept net is ripped up in a later iteration and
its pin's old access point is no longer among the new ones, the router
stops. Routing every net from its guides avoids the mix.

Commit f960f15 therefore gives the stage ``ECO_ROUTE``:

- ``all`` (the default): after the edits and the incremental global
  route, every signal wire is taken out and the block is routed whole
  along the global route's guides, in one call, as the flow's own
  detailed route does;
- ``changed``: only the nets whose pins or cells changed are rerouted;
  since commit f878344 the first DRT-1231 of such a route turns it into
  a whole one.

The incremental global route now uses the flow's layers and capacities
(``flow/route.tcl``); before, the clock nets were free to take M2 and
M3.

2. Run
======

``make eco`` in the clone of the second ``make signoff`` (its routed
``base``, flow unchanged since commit 13704cd), brought to commit
f960f15, 8 threads, from 02:48 to 04:33 (1 h 44 min). The edits and the
repair repeated the figures of the earlier attempts to the buffer:

.. code-block:: text

   [INFO FLW-0922] eco: delay buffer clkdly_0 bypassed (97.3 ps, 10 loads)
   [INFO FLW-0922] eco: delay buffer delaybuf_7_clk_core bypassed (29.1 ps, 3 loads)
   [INFO FLW-0930] eco: 15 output ports given a buffer
   worst slack max -16.65
   worst slack min -56.45
   [INFO RSZ-0038] Inserted 307 buffers in 222 nets.
   [INFO RSZ-0032] Inserted 541 hold buffers.
   worst slack min 3.10
   [INFO FLW-0911] eco: 1683 cells changed, wires of 1540 nets removed
   [INFO FLW-0939] eco: route all, wires of 64375 more nets removed
   [INFO FLW-0936] eco: no routing violation left

The stage took 5 minutes up to the routing. Detailed routing, pin access
included, took 1 h 30 min, against 1 h 56 min for the flow's own route
of the same block:

========= ========================= ===========================
Iteration ECO, violations (minutes) Flow's route (minutes)
========= ========================= ===========================
0         41,515 (23)               41,682 (26)
1         11,070 (25)               12,185 (30, paused 35 more)
2         9,172 (19)                10,619 (24)
3         729 (11)                  877 (12)
4         43 (2)                    88 (3)
5 to 7    11, 5, 5                  40, 33, 32, 32 (to 8)
last      0 after iteration 8       0 after iteration 11
========= ========================= ===========================

No DRT-1231. The flow's final report on the result (``6_report``, slow
and fast corners, extracted parasitics read per corner):

.. code-block:: text

   worst slack max 2.62
   worst slack min -10.07
   tns max 0.00
   u_regs.g_block[9].version_mask[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  286.60  276.53  -10.07 (VIOLATED)
   u_regs.g_block[9].start_lane[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  270.86  261.54   -9.32 (VIOLATED)
   u_regs.g_block[9].start_lane[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  263.43  259.99   -3.44 (VIOLATED)
   u_regs.g_block[9].version_mask[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  286.55  286.02   -0.53 (VIOLATED)
   _54328_/A1                            320.00  497.28 -177.28 (VIOLATED)
   hold36494/Y                           320.00  335.40  -15.40 (VIOLATED)

Setup went from −16.65 ps to +2.62 ps. Four hold misses are left, all
scan hops into ``u_regs.g_block[9]`` configuration registers, whose
clock leaves the ECO gave buffers of their own (``eco_clkbuf_10`` and
``eco_clkbuf_11``); the repair had met them on placement estimates for
the changed nets. Two pins break the slew limit.

``make port-branches`` on the result: 0 of 407 port registers further
than 45.5 ps from the register mean (309.6 to 361.8 ps against a mean of
325.3 ps), against 132 before the ECO.

3. Whole sign-off of the first round
====================================

``signoff run signoff/mau_cluster.toml -D variant=base_eco -j 6`` in
the project checkout at commit af0ba10 (the ECO's results copied into
its ``build/``), without ``--record``, 39 minutes:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 428 s
           fail slew/func/SS: 2 pins over; worst _54328_/A1 0.4973 ns (at most 0.32), hold36494/Y 0.3354 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 430 s
           fail hold/func/FF: -0.010066 ns (at least 0), g_block[2].u_block.lane_high[1]$_SDFF_PP0_/QN to u_regs.g_block[9].version_mask[7]$_DFF_P_/SI; 4 of 16425 endpoints miss, by 0.02336 ns in all
   OPEN  clocks       11 of 16 items passed, 757 s
           fail port_skew/func/SS/clk_core: 0.076168 ns (at most 0.04545), g_block[10].u_block.read_word[70]$_DFF_P_/CLK at 0.3952, mean 0.319; 8 of 450 port registers over
           fail slew/func/TT: 126 ps (at most 60), u_regs.g_block[9].version_mask[7]$_DFF_P_/CLK; 4 of 7347 pins over
           fail port_skew/func/TT/clk_core: 0.064971 ns (at most 0.04545), ...; 4 of 450 port registers over
           fail port_skew/func/FF/clk_core: 0.058697 ns (at most 0.04545), ...; 4 of 450 port registers over
   FAIL  record       15 of 17 items passed, 0 s
           fail hold_slack_ns: -0.010066, recorded as -0.047691 (within 0.0182)
           fail setup_slack_ns: 0.002618, recorded as -0.01665 (within 0.0182)
   SIGNOFF FAIL mau_cluster (not signed off): 26 passed; failed: record; open: slack, clocks, electrical

``record`` fails because the figures moved away from the recorded run
and the run was not made with ``--record``. Every other check passes:
setup at every corner and mode (+2.6 ps), the 15 scan outputs now have
their buffers, drc (3 of 3 on 113 windows), lvs, routing, ir, grid,
gatesim (24 of 24), equiv, mutants, coverage and the rest. Cell area
9,049.7 µm² (8,914.3 before the ECO), wire 805,800 µm, 73.51 mW.

What is left, by cause:

- *Hold*, 4 scan hops into ``u_regs.g_block[9]`` configuration registers
  at FF, −10.1 ps at worst. Their clock leaves got buffers of their own
  in the ECO, and the hold repair met them on placement estimates.
- *Clock slew*, the same four registers at 126 ps at TT. The ECO gave
  all slow sinks of ``clknet_1_0__leaf_u_regs.g_block[9].cfg1_clk`` one
  buffer (``eco_clkbuf_11``) at their centroid, at x = 184.6 µm, while
  two of them sit at x = 138.3 and 138.8 µm and two 43 µm higher: 46 µm
  of leaf wire.
- *Port registers*, 8 of 450 at SS, all first or last flip-flops of scan
  chains in clusters behind clock gates: ``g_block[10]``
  ``read_word[70]`` (scan_out[21], +76.2 ps), ``g_block[6]``
  ``read_word[9]`` (scan_out[13], +67.6), ``u_egress.valid[8]`` and
  ``[9]`` (scan_out[12], scan_in[13], +57.0 and +58.5), and four
  ``g_block[4]`` ``read_word`` registers at chain ends 7 and 8 (+50).
  The ECO bypasses no delay buffer in their clock paths and re-hangs
  none (``ECO_REHANG = 0``).
- *Data slew*, ``_54328_/A1`` (497 ps) and ``hold36494/Y`` (335 ps),
  on nets that the whole route made longer.

4. Second round
===============

``make eco`` on the first round's final database and extracted
parasitics (``ECO_ODB`` and ``ECO_SPEF`` of ``base_eco``, variant
``base_eco2``, ``ECO_ROUTE=changed``), commit a63beea, 8 threads. The
first attempt stopped at once: with the clock edits on, the slew edit
took the name ``eco_clkbuf_0`` that the first round had used (an
``odb::dbInst_create`` that returned NULL); a second, with the clock
edits off, stopped in the setup repair with GRT-0703, in its first move,
which removes buffers and began with the first round's hold buffers in
front of a scan input. Names are now taken only where free (commit
bda4e85) and the ECO's setup repair keeps buffers (commit a63beea).

The third attempt, with the clock edits on, grouped the slow sinks of
each clock net by place (``ECO_CLOCK_CLUSTER`` = 15 µm): the four
``u_regs.g_block[9]`` registers of the slew miss got buffers of their own
beside them, among seven new clock buffers. The flow's SDC, which times
the scan inputs against ``clk_core``, read −46.39 ps on
``scan_in[9]`` to ``u_regs.readback_west[8]`` SI through nine of the
first round's hold buffers; ``signoff``'s modes pass that path. The
repair resized 1,221 cells (setup +6.97 ps on that SDC), inserted 26
buffers for slew and 128 for hold (hold +10.03 ps on estimates), and
changed 849 cells. Its partial route stopped in iteration 0:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs.wait_count\[2\]$_SDFFE_PP0P_/SE does not have access point
   [WARNING FLW-0940] eco: DRT-1231 on u_regs.wait_count\[2\]$_SDFFE_PP0P_/SE; wires of 66478 nets taken out, the block is routed whole

The whole route that followed in the same session went 42,962, 12,730,
10,920, 2,325, 1,806 and then 1,788 to 1,786 violations from iteration 5
to 64, each of those iterations taking seconds: the router no longer
worked on them (743 metal spacing, 489 shorts, 310 end-of-line keep-out
and others, spread over the block). The round 1 whole route, in a
session of its own, had ended at 0. So a partial route that meets
DRT-1231 now stops the stage (FLW-0940), and ``make signoff`` runs the
second round with ``ECO_ROUTE=all``; that form has not yet run.

A fourth attempt beside it re-hung late port registers
(``ECO_REHANG=1``, ``ECO_PORT_TARGET=35``): it gave 39 registers a
buffer of their own from one or two levels up (``g_block[10]``
``read_word[70]`` from its read gate's output, estimated 422.7 to
353.3 ps), and 318 hold buffers followed. Its route met the same
DRT-1231 and it was stopped to give the cores to the third attempt.

5. Recorded sign-off of the first round
=======================================

``signoff run signoff/mau_cluster.toml -D variant=base_eco -j 8
--record --out build/signoff/full`` in the project checkout at commit
55ae831, with the results of ``base`` and ``base_eco`` copied into its
``build/``, repeated every figure of section 3 and wrote 15 figures to
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN mau_cluster (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The open checks are those of section 3, with the same pins and figures;
``signoff/pending`` lists them. Its ``rebuilt`` check compared the
committed views with the views of ``base_supply`` that were still in
the build folder, since ``make views-only FLOW_VARIANT=base_eco`` was
started two seconds after it; the committed views are now those of
``base_eco``, and the check has not been run against them.

The project's own scripts on the same database:

- ``make checks-final FLOW_VARIANT=base_eco`` passed: four-state reset
  simulation, scan shift through 24 chains and 7,347 flip-flops on the
  final netlist, no shape on M8, M9 or their vias in the GDS, SLVT
  9.3% (6,147 of 66,422 instances), floorplan utilization 51.73% with
  taps.
- ``make clock-report FLOW_VARIANT=base_eco`` failed DR13's targets:
  insertion 411.0 ps at SS (target 350 ps), port-register skew 52.2 ps
  at SS, 43.4 at TT and 40.7 at FF (target 30 ps).
- ``make views-only FLOW_VARIANT=base_eco`` and ``make check-views``
  wrote and read back every view (66,434 instances linked). The timing
  models give ``clk_core`` latencies of 241.2 to 402.4 ps at SS,
  188.4 to 324.7 ps at TT and 159.8 to 282.9 ps at FF, and ``clk_cfg``
  103.6 to 127.3, 82.3 to 98.8 and 70.5 to 82.9 ps. The comparison of
  the model's port arcs with flat timing (``scripts/compare_model.tcl``)
  was not repeated on these views; its record is that of ``base_supply``.

The routed picture of ``base_eco`` (``make picture-routed
FLOW_VARIANT=base_eco``) is ``runs/images/eco_full_routed.png``.

The build folder of these runs was lost with the machine that held it
before the ``rebuilt`` check could be run again; the layout comes back
only by rebuilding the flow of commit 13704cd and the ECO of commit
f960f15.
