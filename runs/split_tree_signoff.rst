.. ====================================================================
.. split_tree_signoff.rst
.. The split clock tree routed, and the third make signoff
.. ====================================================================

====================================================================
Run record: the split clock tree routed, and the third make signoff
====================================================================

1. Runs
=======

The machine that held the earlier build folders was replaced, so no
routed database was left. Two runs rebuilt the current flow, whose clock
tree step splits port registers off shared clock drivers
(``PORT_BALANCE_SPLIT = 1``, commit 82ae00b, record "Port registers by
clock branch"):

- ``make final`` in a clean clone of commit 20d84fe (variant ``base``),
  8 threads, 7,331 s from synthesis to GDS on this machine;
- ``make signoff`` as one invocation in a clean clone of commit
  de70b11, started 36 minutes later, 8 threads. Commit de70b11 changes
  no flow file against 20d84fe.

Both repeated each other to the byte through the final report (the
stages' database hashes agree, and the final report reads the same
figures), and both repeated the earlier clone's clock tree and global
route of the split tree to the last digit (setup −10.4854 ps, hold
−49.6866 ps after global routing).

=================== ========== ====================================
Step                Time (s)   Note
=================== ========== ====================================
Synthesis           73
Floorplan to grid   71
Global placement    444        timing-driven
Resize              234
Detailed placement  122
Clock tree          553        5,345 hold buffers
Global routing      2,912      overflow 0
Detailed routing    2,605      0 violations after 15 iterations
Fill and report     317
=================== ========== ====================================

Detailed routing went 44,615, 13,890, 11,478, 1,724, 300, 91, 38, 25,
22, 22, 14, 8, 5, 5 and 0 violations, with no stalled iteration.

2. Whole sign-off of the split tree before the ECO
==================================================

``signoff run signoff/mau_cluster.toml -D variant=base -j 6 --out
build/signoff/split`` in the clone of 20d84fe, 20 minutes, without
``--record``:

.. code-block:: text

   fail setup/func/SS: -0.03369 ns, g_block[0].u_block.width8[1]$_SDFF_PP0_/QN to g_block[0].u_block.req_row[5]$_DFF_P_/D; 42 of 16477 endpoints miss, by 0.6631 ns in all
   fail hold/func/FF: -0.030487 ns, scan_in[13] to u_egress.valid[9]$_SDFF_PN0_/SI; 49 of 16425 endpoints miss, by 0.4381 ns in all
   fail port_skew/func/SS/clk_core: 0.1041 ns (at most 0.04545), u_egress.valid[9]$_SDFF_PN0_/CLK at 0.4158, mean 0.3117; 3 of 450 port registers over
   fail slew/func/TT: 119.88 ps (at most 60), u_regs.g_block[3].start_lane[0]$_DFF_P_/CLK; 30 of 7347 pins over
   fail slew/func/SS: 8 pins over; worst _63107_/A2 0.4493 ns (at most 0.32)
   fail port_buffers: 17 ports meet logic with no buffer or pad between
   SIGNOFF FAIL mau_cluster (not signed off): 25 passed; failed: rebuilt; open: slack, clocks, electrical

``rebuilt`` failed because that clone's committed views were those of
``base_supply`` and its build folder held no views; ``lock`` was not
applicable outside the project checkout. drc, lvs, routing, grid, ir
(2.63% on the worst rail), power (73.4 mW), gatesim (24 of 24), equiv
and the rest passed. Against the old tree's routed layout
(``base_supply``, record "Whole sign-off of the rebuild with its
supplies connected"):

=============================== ====================== =====================
Figure                          Old tree               Split tree
=============================== ====================== =====================
Port registers over 45.5 ps, SS 142 of 450 (116.0 ps)  3 of 450 (104.1 ps)
Clock pins over 60 ps at TT     16 (117.6 ps)          30 (119.9 ps)
Setup at SS                     −16.65 ps, 6 endpoints −33.69 ps, 42
Hold at FF                      −47.7 ps, 178          −30.5 ps, 49
Data pins over 320 ps at SS     0                      8 (449 ps)
Cell area                       8,914.3 µm²            9,089 µm²
=============================== ====================== =====================

The split tree did what it was made for: the port registers' spread
fell from 142 over to 3 (``u_egress.valid[9]`` and two others, scan
chain ends). The worst setup path is of the same class as before,
``width8[1]`` to ``req_row[5]`` in ``g_block[0]``, now with six hold
buffers in series on the configuration register's output ahead of the
compare logic (about 250 ps of the 947 ps data path): the hold repair
serves the register's scan hop on a net that the setup path shares.

3. The ECO rounds of the third make signoff
===========================================

The first ECO round on the split tree's routed layout buffered all 17
scan outputs, gave 16 groups of slow clock sinks a buffer of their own,
bypassed one delay buffer (``delaybuf_7_clk_core``), repaired setup and
hold (817 cells changed, hold +9.6 ps on estimates) and routed the whole
block again: 0 violations after 8 iterations (43,559 to 0). The final
report of that round read setup −87.02 ps (TNS −1,121 ps) on
``g_block[8]`` ``read_word[125]`` to ``pointer[11]``, the compare to
pointer class, and hold −34.88 ps: this round ended 53 ps worse than
the flow's route, where the first round on the old tree had ended
19 ps better (−16.65 to +2.62 ps). The second round (120 cells
changed) also routed whole to 0 violations after 8 iterations (43,296
to 0), and its final report read setup −12.19 ps on one endpoint (the
same ``g_block[8]`` ``read_word[125]`` to ``pointer[11]``, TNS
−12.19 ps) and hold +2.81 ps. The views, ``signoff run --record`` and
the own checks of this invocation had not ended when the working
session had to stop;
the run was left to end with the session, so ``make signoff`` from a
clean checkout has still not been seen to its end, and the judged
layout stays ``base_eco`` of the old tree (record "ECO stage with the
whole block routed again").

4. What follows from it
=======================

- The split tree is the fix for the port-register spread and stays in
  the flow; its setup loss is on the class that the hold buffers on
  shared configuration nets make long, not on the tree.
- A whole route in the ECO is a new route, not a small change: the
  round's setup moved by +19 ps on one layout and −53 ps on the other,
  against a repair that met setup on estimates. Which paths the route
  made longer was not yet read. The
  ECO needs a timing repair after its route (a third pass on extracted
  parasitics with a partial route) or a partial route that works; the
  second round is that repair today: it brought the split tree's layout
  from −87.02 to −12.19 ps and hold from −34.88 to +2.81 ps in the
  flow's final report, which has read within a picosecond of
  ``signoff`` on the earlier layouts; ``signoff``'s own figures for it
  were not seen.

5. Picture
==========

``make picture-routed FLOW_VARIANT=base`` on the split tree's routed
layout, before the ECO, is ``runs/images/split_routed.png``: macros,
clock wiring, buffers and gates over the standard-cell density in 5 µm
bins (peak 95%). The densest bins lie in the channels between B3 and B4
and between B6 and B7, where clock gates cluster with their blocks'
logic.

6. End of the third make signoff
================================

The invocation ran to its end: ``make signoff exit 2 after 14100 s``
(3 h 55 min), judged variant ``base_eco2``. Its ``signoff run
--record`` (in the clone; the project's ``runs/signoff.csv`` keeps the
figures of ``base_eco``):

.. code-block:: text

   fail setup/func/SS: -0.012188 ns, g_block[8].u_block.read_word[125]$_DFF_P_/QN to g_block[8].u_block.pointer[11]$_DFF_P_/D; 1 of 16477 endpoints miss
   fail hold/func/FF: -0.021592 ns, scan_in[13] to u_egress.valid[9]$_SDFF_PN0_/SI; 15 of 16425 endpoints miss, by 0.09475 ns in all
   fail port_skew/func/SS/clk_core: 0.10602 ns (at most 0.04545), u_egress.valid[9]$_SDFF_PN0_/CLK at 0.4183, mean 0.3122; 3 of 450 port registers over
   fail pending/*: nothing fails under the pending row mau_cluster:electrical: remove the row
   SIGNOFF FAIL mau_cluster (not signed off): 24 passed; failed: electrical, rebuilt; open: slack, clocks

Clock slew, data slew and port buffers all pass on this layout; the
electrical check fails only because its pending row names misses that
are gone, and ``rebuilt`` because the committed views are those of
``base_eco``. drc, lvs, routing, ir, gatesim and the rest pass.
``make checks-final`` passed; ``make clock-report`` failed DR13's
insertion (425.9 ps against 350 ps) and port-register skew (48.6 ps
against 30 ps); ``make check-views`` passed
(68,059 instances linked). The README and ``signoff/pending`` still
judge ``base_eco``; moving them to this layout is left open.
