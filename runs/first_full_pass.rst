.. ====================================================================
.. first_full_pass.rst
.. First pass of the frozen RTL through the flow
.. ====================================================================

========================================================
Run record: first full pass of the frozen RTL (``base``)
========================================================

1. Run
======

The RTL of commit f68e675 was taken through ``make place``, ``make cts``
and ``make route`` in flow variant ``base``, with 8 threads, on the
settings of commit 27ea907. The stage reports below come from the flow's
logs and from ``make report-place``.

2. Placement
============

Synthesis gave 51,029 cells (6,885 flip-flops, 114 clock gates, 12
macros), and the floorplan sized the die at 324.00 × 162.00 µm for 45.8%
on the synthesized area. Setup was repaired to a margin of 35 ps after
detailed placement, for the derate that the clock tree adds. The stage
report gave the lines below.

.. code-block:: text

   instances 52166 cells + 12 macros = 52178, scan flops 6885, taps and fill 5976
     SL    3101    5.9%
   cell area 6881.0 um2, utilization 47.1% (cells and macros over the core)
   corner slow  setup WNS    57.49 ps  TNS       0.00 ps  hold WNS     2.06 ps
   corner fast  setup WNS   165.72 ps  TNS       0.00 ps  hold WNS   -11.76 ps
   P1 west registers              63.34  w_valid -> u_ingress.valid1$_SDFF_PN0_/D
   M4 macro request               57.49  g_salu[1].u_salu.valid3$_SDFF_PP0_/QN -> g_block[0].u_block.u_sram.u_macro/wd_in[86]
   P7 hit select and ALU         105.20  g_salu[0].u_salu.old[0]$_DFF_P_/QN -> g_salu[0].u_salu.write_word[13]$_DFF_P_/D
   P11 merge and east regs       197.14  g_block[0].u_block.lane_high[1]$_SDFF_PP0_/QN -> u_egress.e_action_data[178]$_SDFF_PN0_/D

The floorplan and scan check passed all eight items (47.43% with taps,
24 chains of 89 to 296 flip-flops, SLVT 5.9%), and ``signoff run
--early`` passed on the placed database.

3. Clock tree
=============

The tree was built with the settings of the clock tree record, and the
flow's own SDC, which leaves ``scan_en`` free, was read after it. The
step took 470 s.

.. code-block:: text

   [INFO FLW-0905] cts: 65 port register leaves, arrivals 333.0 to 389.3 ps
   [INFO FLW-0906] cts: round 1, 109 delay buffers, arrivals 368.3 to 389.3 ps
   [INFO RSZ-0038] Inserted 689 buffers in 4 nets.
   worst slack max -108.32
   [INFO RSZ-0032] Inserted 5083 hold buffers.
   worst slack max -8.13
   worst slack min 8.04
   tns max -22.12

The 689 buffers are the scan-enable tree, which the resizer built now that
the flow's SDC leaves the port free. Before repair the worst setup paths
were the enables of the configuration clock gates, clocked about 240 ps
ahead of the registers that drive them. Repair brought them to slack by
resizing. The hold repair covers the scan paths as well now, and 2,468
endpoints took 5,083 buffers. After it the worst setup paths (−8.1 ps)
were seven west inputs into their P1 registers, which carry hold buffers
for the west pins' minimum delay of 0.

The arrivals above carry the 5% late derate. The insertion delay against
the 350 ps target (DR13) is judged by ``scripts/clock_report.tcl`` on the
routed database, which was not reached in this run.

4. Global route
===============

Global routing on M2 to M7 ended with no overflow on any layer and
908,665 µm of wire. The repair after it found 138 setup endpoints at up to
−81.5 ps, led by the table readback into ``u_regs.result``, and reached
+0.17 ps by removing 161 buffers and resizing 118 cells. The hold repair
that followed inserted 1,037 buffers and ended at +10.0 ps against its
10 ps margin. The step's final metrics, after the incremental route that
follows the repair, read setup +0.17 ps and hold +8.19 ps. The step took
32 minutes.

.. code-block:: text

   M2             1116486        289407           25.92%             0 /  0 /  0
   M6              976452        283771           29.06%             0 /  0 /  0
   M7              442329         25575            5.78%             0 /  0 /  0
   Total          6292800       1378333           21.90%             0 /  0 /  0
   worst slack max 0.17
   tns max 0.00
   Design area 24864 um^2 49% utilization.

``signoff run`` on the globally routed netlist, with only the checks that
need no wires (``--only gatesim,equiv,rtl,structure,crossings``), passed
gatesim (24 of 24 runs, on the synthesized and the routed netlist),
equivalence, rtl and structure. Crossings failed at first on 86 unlisted
crossings of the register port, and passed 7 of 7 items once the
synchronizers, resets and qualified fields were entered in the sign-off
configuration.

5. Detailed route
=================

Detailed routing reduced the violations as listed below, with 8 threads.

========= ============ ===========
Iteration Violations   Time (min)
========= ============ ===========
0         46,179       28
1         16,431       21
2         14,077       22
3         1,864        10
4 to 10   298 to 93    2 to 3 each
========= ============ ===========

Iteration 11 then stopped progressing: one worker ran alone for over 40
minutes at 20% of the iteration, with 93 violations left. The violations
of iteration 10 lie almost all within a few µm of (183, 35) µm, on M2
and M3 (end-of-line keep-out, corner spacing and shorts), at the south
mouth of the channel between the macros of blocks 6 and 7 (macro edges
at x = 179.7 and 197.9 µm, bottom at y = 39.0 µm). One of the nets there,
``g_block[6].u_block.rd_out[103]``, leaves the macro pin at y = 68.7 µm
and runs down to four gate inputs at y = 7 µm, near the die's south
edge. Read data thus leaves the channel through its mouth towards logic
that the placer pulled south, instead of ending at read registers inside
the channel, and it crowds the mouth together with the hold buffers
there. A count on the globally routed database gave the ``rd_out`` nets
of each macro that reach a gate below y = 30 µm: 100 of 128 for block 6,
68 for block 7, 57 for block 5, 44 for block 4, 38 for block 8, 15 for
block 10, 6 for block 1 and none for the others. Their loads there are
AO21, NAND2, AND2 and INV gates (318, 316, 316 and 157), most likely
the select logic ahead of the P10 read registers (the paths were not
traced). The blocks in the middle of the row, nearest
the ALUs and the merge tree, are the ones affected. The next run should
keep each block's read registers and their select logic in its own
channel (a placement region per channel, or the registers placed by the
floorplan script), so that only registered data leaves the channel. A first trial of such
regions is recorded in channel_regions.rst. The cell area in a
12 × 12 µm window at the mouth was 44%, so the crowding is in the wires,
not in the cells.

The picture of the placement below shows the same from above. The cells
gather over the middle 60% of the die, around the ALUs (red) and the
register file (orange), which the placer put in the north strip, while
the strips at both ends of the row stay almost empty. Macros are pale
green, flip-flops are coloured by unit (blocks green, ingress blue, ALUs
red, register file orange, register port yellow, egress purple) and
other cells grey.

.. image:: images/base_placed.png

6. Not reached
==============

Fill, the GDS, the whole sign-off run, the clock report at each corner,
the IR drop and the hand-off views were not reached in this run.
