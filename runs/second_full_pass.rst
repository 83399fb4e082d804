.. ====================================================================
.. second_full_pass.rst
.. Second pass of the frozen RTL, with the channel mouths kept free
.. ====================================================================

===========================================================================
Run record: second full pass of the frozen RTL, channel mouths kept free
===========================================================================

1. Run
======

The first full pass (run record "First full pass of the frozen RTL")
stalled in detailed routing at the south mouth of the middle channel. This
pass takes the same netlist (synthesis of commit f68e675, byte-identical
to the first pass's) through the flow again with the channel mouths kept
free of cells, with 8 threads. The floorplan, placement and clock tree
were made on the settings of commit 81a00d8 (working name of the variant
``mouths``); the clock tree was then copied into variant ``base``, where
global and detailed routing ran. The settings that bear on routing have
not changed since that commit, and the defaults of commit 9eeb58f (two
balancing rounds, no split) reproduce the tree. Figures below are copied
from the flow's logs and reports of these runs.

2. Floorplan and placement
==========================

The die is unchanged (324.00 × 162.00 µm, core 319.68 × 157.68 µm). The
floorplan now puts soft placement blockages of 8.0 µm below and above
each of the six channels (plan, section 5.2):

.. code-block:: text

   floorplan: channel 18.144 um (minimum 9.4), back-to-back gap 2.035 um (minimum 2.0)
   floorplan: soft blockages 8.00 um deep at both mouths of 6 channels

After placement the mouths hold only taps and a few repair buffers. The
south mouth of the middle channel (x 179.7 to 197.9 µm, y 31.0 to
39.0 µm) holds 60 cells of 6.2 µm², against 618 cells of 76.9 µm² in the
same box in the first pass; its north mouth holds 53 cells of 8.1 µm²
against 564 of 98.2 µm². Placement took 27.5 minutes for global
placement and about 7 for the rest.

.. code-block:: text

   worst slack max 43.78        (setup at SS, ideal clocks; first pass +57.49)
   worst slack min -10.51       (hold before the tree)
   Design area 23913 um^2 47% utilization.

``.ci/run`` on a clean clone of commit ba23f32 rebuilt synthesis,
floorplan and placement with the committed defaults to the same
databases: the flow's sha1 digests of ``2_1_floorplan``,
``3_3_place_gp`` and ``3_5_place_dp`` (64c826c0…, d734b4e4…, 0709ddae…)
equal those of this run. That CI run ended ``ci: 10 passed, 0 failed``
in 60 minutes, beside the capped detailed route of section 6.

The project's checks on this placement passed: the check after global
placement, ``signoff run --early`` (lock, placement, exceptions,
constrained, sdc: 5 passed), the floorplan and scan check (8 of 8:
47.44% with taps, SLVT 5.9%, 3,097 of 52,213 instances, keep-outs clean),
the reset simulation, and every own check's bad input.

.. image:: images/second_placed.png

Colours as in the README's picture. The dark bands at the mouths of the
two middle channels are the blockages; the other mouths stay empty in
any case. The placer again gathers the logic in the middle of the die:
the read logic of the outer blocks is pulled towards the middle rather
than into its channels, the ALUs (red) stand in the north strip and in
the channel of blocks 6 and 7, and the ingress (blue) in the south.

3. Clock tree
=============

.. code-block:: text

   [INFO FLW-0905] cts: 72 port register leaves, arrivals 310.7 to 403.8 ps
   [INFO FLW-0906] cts: round 0, 55 delay buffers, arrivals 290.9 to 403.8 ps
   [INFO FLW-0906] cts: round 1, 110 delay buffers, arrivals 315.7 to 403.8 ps
   [INFO RSZ-0038] Inserted 687 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 5498 hold buffers.
   worst slack max -1.94
   worst slack min -9.95
   Design area 24211 um^2 48% utilization.

The balance of the port registers left 88 ps between leaves, against
21 ps in the first pass. Tracing the clock paths showed why:
``u_egress.e_valid`` hangs on a level-4 tree buffer
(``clkbuf_4_10_0_clk_core_regs``) that also drives leaf buffers, so the
delay buffers put in front of it for ``e_valid`` delayed its whole
subtree, whose leaves then took delay buffers of their own: four in a
row (110 ps) in front of 43 east registers, which arrived at 443 ps.

Three trials of the balance were made on the same placement; only the
clock tree step was run for the second and third:

.. code-block:: text

   six rounds, no split      round 3: 382.3 to 470.1 ps (stopped)
   two rounds, split         round 1: 359.3 to 403.8 ps
   four rounds, split        round 2: 375.3 to 403.8 ps, round 3: 383.9 to 428.5 ps
   three rounds, split       round 2: 375.3 to 403.8 ps   (variant skew3)

With the split, port registers on an inner tree buffer move behind a
delay buffer of their own (``flow/cts.tcl``, ``PORT_BALANCE_SPLIT``). The
three-round tree of ``skew3`` was taken through global routing as well
(section 4). The routed and judged database is the two-round tree
without the split, which the defaults reproduce.

The worst hold paths after the tree were west inputs into their P1
registers (``u_ingress.operand1``). The input budget counts from the mean
arrival of all ``clk_core`` registers, which the constraints take at an
ingress register behind a clock gate (394 ps at SS); the path into
``operand1[29]`` already carried seven hold buffers and had 24 ps of
setup slack left at SS after global routing.

4. Global route
===============

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 11/30
   M2             1116424        297101           26.61%             0 /  0 /  0
   M3             1442640        371642           25.76%             0 /  0 /  0
   M6              976452        279840           28.66%             0 /  0 /  0
   Total          6292738       1413304           22.46%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 930221 um

Global routing needed 11 extra iterations and ended with no overflow.
The repair after it found 131 setup endpoints and reached +0.061 ps
(``u_regs.result[27]``) by removing 101 buffers and resizing 40 cells.
The hold repair inserted 1,432 buffers and stopped with RSZ-0064 at
−3.96 ps (TNS −32.4 ps), on the west inputs into ``u_ingress.operand1``,
whose setup slack left no room for a further buffer of its kind. After
the incremental global route that follows the repair, the step's final
metrics read setup −23.35 ps (TNS −41.5 ps, ``g_block[10]``'s
``pointer`` register) and hold −3.96 ps. Design area 24,941 µm² (49%).
The step took 38.7 minutes.

The ``skew3`` tree through the same step: the repair reached setup
+0.072 ps, and hold +3.16 ps after 1,718 hold buffers (RSZ-0064 against
the 10 ps margin); the final metrics read setup −56.0 ps (TNS −198 ps)
and hold +3.16 ps, 24,960 µm² (50%).

``signoff run`` on this globally routed netlist, with only the checks that
need no wires (a copy of the sign-off configuration whose database is
``5_1_grt.odb``, ``--only gatesim,equiv,rtl,structure,crossings``),
passed all five: gatesim 24 of 24 runs (synthesized and routed netlist),
equiv 6 of 6, rtl 6 of 6, structure 6 of 6, crossings 7 of 7.

A trial of the ECO stage's hold step (``flow/eco.tcl``) on this
database, with the global-route parasitics: of the 19 hold endpoints,
18 took one fast buffer (BUFx2, SLVT) each and came to +4.6 to +13.4 ps
of hold with 0.2 to 7.4 ps of setup left; the nineteenth
(``u_ingress.profile1[3]``) would have gone to −2.2 ps of setup and was
left, at −0.29 ps of hold.

5. Detailed route
=================

Detailed routing of ``base`` ran with 8 threads from 15:58. Iteration 1
shared the machine with a second detailed route (of ``skew3``, stopped
after 17 minutes), so its time is longer than alone.

========= ========== ==========
Iteration Violations Time (min)
========= ========== ==========
0         46,952     27.4
1         14,657     30.8
2         12,903     24.4
3         1,735      14.6
4         564        5.5
5         288        4.0
6         219        3.5
7         138        3.2
8         124        3.4
9         73         5.5
10        41         45.2 (guides tiles)
11        8          4.9 (guides tiles)
12        3          0.7 (guides tiles)
13        3          0.4 (guides tiles)
14        0          4.9 (stubborn tiles)
========= ========== ==========

The markers of iteration 5 no longer lay at the channel mouths: 200 of
the 288 stood in one 10 × 10 µm square at x 220 to 230 µm, y 20 to 30 µm,
and most of the rest at (170 to 190, 30 to 50) µm, just west of and
inside the middle channel's south mouth. The square holds 509 cells at
70% of its area after global routing (XOR2 98, XNOR2 65, flip-flops 34:
the CRC pipeline of the ingress, which the placer put in the south strip),
against the placement density of 62%; the 20 × 20 µm square around it
holds 66%.

Iteration 10, the first of the router's guides-tiles iterations, reached
40% within 25 seconds; one worker then ran alone at 100% of one core for
about 44 minutes, as in the first pass's twelfth iteration (which was
stopped after more than 60 minutes). This time it ended, and iterations
11 to 14 brought the count to 0. Detailed routing took 2 h 58 min in all,
with 782,961 vias. Fill, the final report and the GDS followed (19:04 to
19:14): ``6_final.odb``, ``6_final.gds``, ``6_final.spef``.

The flow's final report, with the flow's SDC and the extracted
parasitics read for each corner (``flow/final.tcl``):

.. code-block:: text

   worst slack max -75.44
   worst slack min -12.33
   tns max -2436.12
   g_block[10].u_block.pointer[11]$_DFF_P_/D ... -75.44 (VIOLATED)   setup, SS
   g_block[1].u_block.req_select[4]$_SDFF_PN0_/SI ... -12.33 (VIOLATED)   hold, FF
   u_regs.g_block[7].action_bank[0]$_DFF_P_/SI ... -8.41 (VIOLATED)   hold, SS
   Design area 24941 um^2 49% utilization.

The worst setup path is the one that ended global routing at −23.3 ps;
the worst hold paths are scan shift paths (``SI``), which the flow's SDC
times in the functional clock.

6. A capped detailed route
==========================

While iteration 10 ran, a copy of the global route (variant ``base_cap``)
was started with ``DETAILED_ROUTE_END_ITERATION=9``, in case the
guides-tiles iteration did not end. It was stopped in its iteration 3
once ``base`` had routed; its iterations 0 to 2 gave the same counts as
``base`` (46,952, 14,657, 12,903).

7. Not reached, and what follows
================================

The routed, filled database and its GDS were made 40 minutes before the
session's work had to be landed, too late for the whole ``signoff`` run,
which therefore has not been made. Not run on this database yet: the
whole ``signoff`` run in both modes with ``--record``, IR drop and the
grid (DR12), the scan shift simulation on the final netlist, the ECO
stage, and the hand-off views. Run on it, with the results in section 8:
the GDS layer check, the floorplan, utilization and SLVT checks, and the
clock report at SS, TT and FF.

The findings of this pass point to these next steps:

- Timing after extraction: setup −75.4 ps on ``g_block[10]``'s
  ``pointer`` path and hold misses on scan shift paths. The ECO stage and
  a flow SDC that leaves the shift paths to the shift mode come first.
- Local density. The cluster where the router spent 45 minutes is logic
  packed above the placement density (70% against 62%) after the tree
  and the repairs. A lower ``PLACE_DENSITY``, or padding on the CRC and
  merge logic, spreads it; the global router's capacity margin of 10% on
  M2 to M5 (``flow/route.tcl``) hides such clusters from it.
- The port-register balance. The split of registers off inner tree
  buffers and three rounds (variant ``skew3``) brought the port-register
  leaves to 375.3 to 403.8 ps and hold at the end of global routing to
  +3.2 ps; it is off by default until routed (``flow/cts.tcl``).
- Hold of the west inputs. The ECO stage's hold step mended 18 of the 19
  endpoints on the globally routed database (section 4).

8. Own checks on the routed database
====================================

.. code-block:: text

   GDS LAYERS PASS: no shape on M8, M9, V7, V8, V9, Pad in .../base/6_final.gds
   PASS utilization    49.48% of 50407 um2 core (cells, taps, macros; target 46%, window 45 to 62%)
   PASS keep-outs      0 cells within 1.0 x 1.08 um of 12 macros
   PASS scan chains    24 chains (clk_cfg 1, clk_core 23), 6885 flops, lengths 89 to 296 (limit 400)
   PASS layers         signal layers M2 to M7, tech LEF asap7_tech_7lm.lef
   PASS slvt share     7.3% (4521 of 61726 instances without macros, taps, fill and decap; limit 35%)

The floorplan check passed all seven items it runs on the final database
(utilization, aspect, keep-outs, pin sides, macro pairs, scan chains,
layers). The clock report (``make clock-report``, nominal delays, the
extracted SPEF) failed both targets of DR13 at every corner:

.. code-block:: text

   corner  flip-flops min/mean/max (ps)  port registers (ps)   skew (ps)
   SS      277.6 / 344.5 / 499.7         322.9 to 399.9        77.0   insertion 499.7 over 350.0
   TT      216.0 / 272.1 / 404.4         252.3 to 311.4        59.0
   FF      182.3 / 232.2 / 351.8         209.4 to 268.8        59.5

.. image:: images/second_routed.png

The routed layout, drawn by ``make picture-routed``.

9. The whole sign-off run, unfinished
=====================================

``signoff run signoff/mau_cluster.toml -j 14 --out build/signoff/full
--record`` was started on this database at 19:32 and had not ended when
the work was landed at about 19:52, so it recorded nothing. What it
printed by then, check by check (items that failed only because a
pending row of the earlier state still stood for them are counted as
passed here, and those rows are removed):

.. code-block:: text

   pass   lock, size, design, bench, coverage, constrained, sdc, exceptions,
          antenna (the kit has no antenna rules), placement, structure, grid,
          macros, crossings, equiv, parasitics, corners, lvs, power, gatesim,
          routing, ir, rtl
   open   electrical  slew/func/SS: 352 pins over; worst 0.4456 ns (at most 0.32); TT 30, FF 19 pins
   open   slack       setup/func/SS: -0.075439 ns, version_mask6[3] to pointer[11] of g_block[10];
                      47 of 15540 endpoints miss, by 1.185 ns in all
                      hold/func/SS: -0.008406 ns, act6 of g_block[5] to action_bank[0]/SI of u_regs
                      hold/func/TT: -0.008252 ns, scan_in[6] to a key3 register's SI; 6 endpoints
   open   clocks      port_skew/func/SS/clk_core: 0.091939 ns (at most 0.04545); 89 of 449 over
                      port_skew TT 0.07589 ns, FF 0.066785 ns; slew/func/TT 173.79 ps (at most 60), 42 pins
   not reached  drc, mutants, record and the rest

The power run gave 74.2 mW in all, and the IR analysis a worst drop of
18.4 mV (2.63%) on VDD and 13.7 mV (1.96%) on VSS, within the 3% limit of
DR12, with the grid
of plan section 9 fed over its M7 pin shapes at the north and south die
edges. Routing passed the router's fresh check with no marker, and LVS
passed. Functional-mode timing still checks the scan inputs, so the hold
misses on ``SI`` pins stand in the functional mode too.
