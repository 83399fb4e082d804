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
