.. ====================================================================
.. port_branches.rst
.. Cause of the port-register spread of the rebuild, and the tree fix
.. ====================================================================

===================================================
Run record: port registers behind one delay buffer
===================================================

1. Question
===========

The whole sign-off of the rebuild (variant ``base_supply``, record
supply_signoff.rst) left 142 of 450 port registers further than 45.5 ps
(5% of the period) from the mean clock arrival at SS, the latest 116.0 ps
after it (``u_egress.e_action_data[14]``). The clock tree step had
padded the early port-register leaves towards that mean, and its own
line said the leaves ended at 333.9 to 403.7 ps against a register mean
of 332.2 ps. This record finds which part of the tree holds the late
registers.

2. Analysis
===========

``make port-branches`` (``scripts/analysis/port_branches.tcl``, added
for this record) reads a database at SS with the functional SDC,
propagated clocks and no derate, takes the port registers as
``scripts/clock_report.tcl`` does (those that the ``w_*`` pins reach and
those that drive the ``e_*`` pins, 407 registers), and groups those
further than 45.5 ps from the mean of all ``clk_core`` register clock
pins by their leaf buffer and the two cells above it. The count differs
from ``signoff``'s 450, whose set of port registers is its own; the
analysis judges nothing.

On the routed layout of ``base_supply`` (extracted parasitics of
``6_final.spef``):

.. code-block:: text

   port_branches: mean 326.7 ps over 7270 clock pins; 407 port registers, 132 further than 45.5 ps
   port_branches: port registers 305.8 to 445.5 ps
   port_branches: branch 16 registers: clkbuf_leaf_114_clk_core_regs < clkdly_0 < clkbuf_3_5_0_clk_core_regs: ... +118.8
   port_branches: branch 16 registers: clkbuf_leaf_118_clk_core_regs < clkdly_0 < clkbuf_3_5_0_clk_core_regs: ... +118.6
   ... (ten branches, all below clkdly_0)
   port_branches: latest u_egress.e_action_data[14]$_SDFF_PN0_ (E) 445.5 ps
   port_branches:    clkbuf_leaf_114_clk_core_regs                 BUFx12_ASAP7_75t_SL     443.3
   port_branches:    clkdly_0                                      BUFx2_ASAP7_75t_R       376.5
   port_branches:    clkbuf_3_5_0_clk_core_regs                    BUFx12_ASAP7_75t_SL     281.8
   port_branches:    clkbuf_2_2_0_clk_core_regs                    BUFx12_ASAP7_75t_SL     216.6
   port_branches:    clkbuf_1_1_0_clk_core_regs                    BUFx12_ASAP7_75t_SL     176.7
   port_branches:    clkbuf_0_clk_core_regs                        BUFx12_ASAP7_75t_SL     150.1
   port_branches:    clkbuf_regs_0_clk_core                        BUFx12_ASAP7_75t_SL     116.3
   port_branches:    delaybuf_23_clk_core                          BUFx12_ASAP7_75t_SL      82.7
   port_branches:    delaybuf_22_clk_core                          BUFx12_ASAP7_75t_SL      60.0
   port_branches:    clkroot_clk_core27212                         BUFx12_ASAP7_75t_SL      28.3

All 132 hang below ``clkdly_0``. On the database after the clock tree
step of the same run (``4_1_cts.odb``, placement estimates) the picture
is the same: 132 of 407 beyond 45.5 ps, the latest +129.9 ps, all below
``clkdly_0``.

3. Cause
========

The tree step's log of the rebuild:

.. code-block:: text

   [INFO FLW-0905] cts: 43 port register leaves, arrivals 307.5 to 383.5 ps, register mean 332.2 ps
   [INFO FLW-0906] cts: round 0, 1 delay buffers, arrivals 333.9 to 403.7 ps
   [INFO FLW-0908] cts: leaf clkbuf_leaf_117_clk_core_regs moved up from clknet_4_10__leaf_clk_core_regs, 405.5 to 379.1 ps
   ... (eleven leaves moved up from clknet_4_10__leaf_clk_core_regs)
   [INFO FLW-0907] cts: target 338.2 ps, 33 leaves moved up, 19 port register leaves more than 30 ps after the register mean

``clkbuf_4_10_0`` drove early east port registers and, beside them,
eleven leaf buffers of further east registers. With
``PORT_BALANCE_SPLIT = 0`` the padding round put its delay buffer
``clkdly_0`` in front of that shared driver, so the whole subtree was
delayed (the latest leaf went from 383.5 to 403.7 ps). The step that
moves late leaves one level up then moved those eleven leaves onto the
net above ``clkbuf_4_10_0``, which was by then the output of
``clkdly_0``: a BUFx2 driving eleven BUFx12 inputs, 95 ps from its input
to its output in the routed layout. The step's own estimate saw each
move alone and kept it; together they made the latest branch.

The same path also shows two delay buffers that the tree builder put
between the root and the register tree (``delaybuf_22`` and
``delaybuf_23``, 54 ps), which every register pays; they are part of
the insertion delay of DR13 and are not changed here.

4. Fix
======

Commit 82ae00b:

- ``PORT_BALANCE_SPLIT = 1``: the port registers of a shared driver
  move behind a delay buffer of their own, fed by the driver's net; the
  driver and its subtree keep their timing;
- a late leaf is never moved onto a net that a delay buffer drives.

5. Result at the clock tree step
================================

The clock tree step was run again on the rebuild's placement
(``3_place.odb`` of the second ``make signoff``, in a clone of commit
f960f15 with the two changes above in its working tree and
``PORT_BALANCE_SPLIT=1`` on the command line, 4 threads); the changes
are those of commit 82ae00b but for comments. Figures from the step's log
and from ``make port-branches`` on its ``4_1_cts.odb`` with placement
estimates:

=================================== ================= ====================
Figure                              Rebuild           Split, no move onto
                                                      a delay buffer
=================================== ================= ====================
Port leaves after the first round   333.9 to 403.7 ps 328.5 to 383.5 ps
Leaves moved up                     33                41
Port leaves > 30 ps after the mean  19                16
Port registers beyond 45.5 ps       132 of 407        17 of 407
Latest port register from the mean  +129.9 ps         +46.3 ps
Port registers, earliest to latest  283.9 to 447.9 ps 293.2 to 362.1 ps
Hold buffers of the step's repair   5,423             5,345
Setup / hold at the end of the step +0.58 / +7.63 ps  −0.65 / +9.92 ps
=================================== ================= ====================

The 17 left are west P1 registers (``u_ingress.key1``, ``sidx1``) on two
leaves of ``clkbuf_3_2_0``, 46.2 to 46.3 ps after the mean. The spread
of the port registers, 69 ps, is still over DR13's 30 ps.

6. Global route of the split tree
=================================

The same clone then ran the global route step (8 threads, at a lower
priority beside the ECO runs, 1 h 20 min). Figures from the step's
metrics, against the rebuild's global route:

=========================== ================= =====================
Figure                      Rebuild           Split tree
=========================== ================= =====================
Setup after the step        +1.92 ps, TNS 0   −10.49 ps, TNS −17.0
Hold after the step, FF     −52.92 ps         −49.69 ps
Hold TNS                    −2,542.0 ps       −1,134.8 ps
Overflow                    0                 0
=========================== ================= =====================

The setup repair ended at +33.4 ps against the 55 ps margin (the
rebuild's at +21.4 ps); the hold repair, stopped at its buffer cap as in
the rebuild, then spent that margin. The tree was not routed in detail:
its run was stopped so that the ECO rounds had the cores. It is not yet
the judged tree; the judged layout keeps the rebuild's tree, whose
``clkdly_0`` the ECO bypasses (run record "ECO stage with the whole
block routed again").
