.. ====================================================================
.. unit_regions.rst
.. Trial of placement regions by unit
.. ====================================================================

=============================================
Run record: placement regions by unit (trial)
=============================================

1. Aim
======

The placement of the second pass ignored the strips of the plan (section
5.2). It drew the block logic of the outer pairs to the middle of the
row, put the ``version_mask6`` copies of all twelve blocks into the
channel of blocks 4 and 5 (113 µm from the compare of block 10), and
packed the CRC pipeline to 70% local density in the south strip, where
detailed routing stalled. The routed picture of ``base``
(``images/base_routed.png``) shows the cells between x = 80 and 230 µm
and the channel of blocks 4 and 5 at 96% cell density.

``flow/unit_regions.tcl`` puts inclusive regions on the floorplan: one
for each pair of blocks (the span of its two macros, from 12 µm below the
row to 10 µm above it), the request side (``u_ingress``) in the north
strip and the result side (``g_salu``, ``u_regs``, ``u_egress``,
``u_hit_select``, ``u_cfg_port``) in the south strip. Flat synthesis
renames the combinational cells, so each unit is its registers (by name)
and the fan-in cones behind their data, enable and macro inputs. A cell
in the cones of one region joins it; a cell in the cones of two stays
free. All runs used the RTL with the pipelined readback (DR20), a
placement density of 0.50 and the repair margins of run record "Setup
by class".

2. Runs
=======

The attempts are listed below in order. Each stopped where the table
says.

============ ================================================ =======================================
Run          Change                                           Outcome
============ ================================================ =======================================
``strips``   frozen RTL, regions tiling the whole core        GPL-0301: no area left for free cells
``strips``   4 µm free band between pairs and strips,         timing-driven trial repair at 63%
             timing-driven placement without kept buffers     overflow ran 20 min without end; stopped
``regions``  RTL with DR20, same regions                      same stall after 13 min; stopped
``regions``  timing-driven placement off                      global placement 3 min 44 s; resize
                                                              stalled on ``scan_en``; stopped
``regions``  ``scan_en`` tree by location after placement     placement -56.6 ps; DPL-0017 first,
             (``flow/scan_enable_tree.tcl``), regions dropped then clock tree -21.8 ps; stopped at
             before legalization                              DPL-0033
``regions2`` block request registers free                     placement -742 ps before repair,
                                                              -234 ps after 630 repair passes; stopped
============ ================================================ =======================================

The stalls were in ``repair_design``. A stack trace of the stalled
process showed ``EstimateParasitics::estimateWireParasiticSteiner``
under ``RepairDesign::repairNet``: the resizer re-estimates a net's
whole Steiner tree after each buffer it adds, and ``scan_en`` has 7,474
pins over the whole core once the blocks are spread. The scan-enable
tree by location (323 leaf buffers of at most 32 loads, 12 branch
buffers, one root) removed the stall and stays in the flow.

3. Placement of ``regions``
===========================

The regions held their members and spread the cells over the whole row,
but the wire grew by two thirds. The figures of global placement are
listed below.

================================== ============= ===============
Figure                             ``base``      ``regions``
================================== ============= ===============
Global placement time              27 min 32 s   3 min 44 s
Wire length at its end (HPWL)      627,653 µm    1,043,794 µm
Routing overflow estimate          761 (8.1%)    2,973 (18.3%)
Setup after placement repair       +43.8 ps      -56.6 ps
Setup after the clock tree repair  -1.9 ps       -21.8 ps
================================== ============= ===============

The failing paths after placement all ended at the row-address
registers of the far blocks (``g_block[11].req_row[0]`` at -56.6 ps, 20
endpoints), whose P3 registers stood in their blocks' region while the
hash that feeds them stood in the north-west. The clock tree then put
the port-register leaves between 362.1 and 411.2 ps against a register
mean of 364.7 ps (five leaves more than 30 ps late), and hold met with
3,746 hold buffers. The step stopped at DPL-0033, because the repair had
upsized fixed root buffers onto the row-end taps; the tree's cells and
nets are now dont-touch during the repairs.

4. Placement of ``regions2``
============================

With the block request registers free, setup before the repair after
placement was -742.5 ps over 1,841 endpoints. The worst paths ran back
and forth between the strips. The path to ``g_block[1].state_read[1]``
starts at ``u_ingress.profile1[6]`` in the north-west (3, 140 µm), goes
to an XOR at (85, 25), back to (72, 137), down to (52, 24), east to
(185, 25) and back to (53, 25), 1,115 ps in all. The write data of the
ALUs to ``g_block[0]`` went from (38, 11) up to (61, 132), east to
(272, 141) and back west to the macro at (2, 39), 1,168 ps. Cells shared
by the two strips are placed by wire length alone, with no timing
weight, and the strip regions pull their ends apart.

5. Decision
===========

The regions as drawn cost more setup than they save in congestion, and
they stay off (``UNIT_REGIONS = 0``). The scan-enable tree, the placement
density of 0.50 and the placement without timing-driven repair stay in
the flow, as does the clock tree protection. What was not tried: regions
for the read side of each block alone, with the request and result
sides free, and guides in place of regions. Global routing was not run
on either placement, so the congestion figures above are the placer's
estimate only.
