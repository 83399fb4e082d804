.. ====================================================================
.. timing_classes.rst
.. Setup classes, route gap and slew of base
.. ====================================================================

=======================================================================
Run record: setup by class, and the gap from global route to extraction
=======================================================================

1. Run
======

The routed layout of variant ``base`` misses setup at SS by 75.4 ps on
47 endpoints, while the flow's own figure at the end of global routing
was −23.3 ps (run records "Second full pass of the frozen RTL" and "Whole
sign-off of the routed layout"). This record sorts the failing endpoints
into classes, measures how far each class moves between the global-route
estimate and the extracted layout, and derives the repair margins of the
global-route step from that spread. No flow setting was changed and no
repair was run.

Every session ran ``scripts/analysis/endpoint_timing.tcl`` in openroad,
at SS only, with sign-off's own list of Liberty files (its copies of the
SEQ libraries included), the functional-mode constraints
(``constraints/mau_cluster.func.sdc``), propagated clocks and on-chip
variation, as sign-off reads them:

.. code-block:: text

   TIMING_PARASITICS=spef TIMING_ODB=build/signoff/full/layout/final.odb
       TIMING_SPEF=build/signoff/full/parasitics/SS.spef
   TIMING_PARASITICS=grt  TIMING_ODB=build/flow/results/asap7/mau_cluster/base/5_1_grt.odb
   (both with TIMING_LIBS=build/eco_in/libs_SS.tcl, TIMING_PLATFORM=build/platform/asap7_7lm,
    outputs under build/h_timing)

The extracted session gave exactly sign-off's figure (worst −75.4 ps,
``g_block[10]`` ``pointer[11]``, 47 failing endpoints). The global-route
session routed the netlist of ``5_1_grt.odb`` (which holds the flow's
repairs) again with the layers and adjustments of ``flow/route.tcl``, ran
``estimate_parasitics -global_routing`` with no repair, and then read the
same endpoints with placement estimates. Its route had no overflow:

.. code-block:: text

   [INFO GRT-0019] Found 1322 clock nets.
   Total          6292752       1425928           22.66%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 939557 um
   worst setup slack (global_routing): -0.0771
   worst setup slack (placement): -0.0920

Cell places and routed lengths came from ``6_final.odb``
(``scripts/analysis/cell_places.tcl``), the class tables from
``scripts/analysis/endpoint_classes.py`` and ``path_summary.py``, and the
slew tables from ``slew_nets.py``.

2. Failing endpoints by class
=============================

The 47 endpoints fall into six classes by their start and end registers.
The table gives the worst path of each class on the extracted layout.
Data is the path from the launching clock pin to the data pin, launch and
capture are the clock arrivals at the two registers, depth counts the
cells after the launching register (buffers in parentheses), and distance
is the Manhattan distance between the first and the last cell.

=============================== ======= ======= ====== ====== ======= ====== ========
Class                           Failing Slack   Data   Launch Capture Depth  Distance
                                        (ps)    (ps)   (ps)   (ps)           (µm)
=============================== ======= ======= ====== ====== ======= ====== ========
Version mask to compare         19      −75.4   677    522    259     8 (1)  113
Held address to readback        5       −40.3   704    396    224     6 (0)  30
Read word to readback           7       −35.2   858    370    330     9 (0)  211
Read word to ALU                5       −29.9   792    380    272     9 (1)  173
Read word to compare            4       −17.9   847    364    329     14 (4) 62
West inputs to P1               7       −4.1    234    362    317     8 (8)  17
=============================== ======= ======= ====== ====== ======= ====== ========

The worst endpoints of the six classes, in the order of the table, are
``g_block[10].u_block.pointer[11]`` (from ``version_mask6[3]``), the
enable of ``u_regs.g_stage[0].u_stage_gate`` (from
``u_regs.held_addr[7]``), ``u_regs.result[17]`` (from ``g_block[9]``
``read_word[113]``), ``g_salu[0].u_salu.old[22]`` (from ``g_block[3]``
``read_word[86]``), ``g_block[8].u_block.pointer[11]`` (from its own
``read_word[80]``) and ``u_ingress.key1[36]`` (from ``w_key[36]``).

The 19 version-mask endpoints are ``pointer`` and ``hit`` of blocks 10
(9) and 11 (8), ``hit`` of block 6 and ``pointer[10]`` of block 7. The
held-address class is the stage gate's enable and four bits of
``u_regs.result``, all from ``u_regs.held_addr[7]``, which drives 17
loads. The read-word-to-readback class also ends at ``u_regs.result``,
from read registers (and one ``readback_lane``) of blocks 0, 1, 3, 8, 9
and 10, 93 to 211 µm away. For the west inputs, data counts from the pin after the
590 ps input delay, launch is the arrival at the reference register
(``g_block[9].lane_high[1]``), and five of the eight buffers are hold
buffers of 28 ps each, so the class is the hold repair's doing. No key
copy (``u_ingress.g_channel[*].key5``) starts a failing path: the worst
key-copy path to a ``pointer`` has +18.5 ps.

3. The worst path: ``g_block[10]`` ``version_mask6`` to ``pointer[11]``
=======================================================================

The version-mask copies of all twelve blocks stand in one cluster in the
channel of blocks 4 and 5 (x 128 to 141 µm, y 72 to 85 µm), beside their
``u_cfg6_gate`` clock gates, which hang on two leaf buffers of the gate
tree there (``clkbuf_leaf_0_clk_core`` at (136.2, 74.5) and
``clkbuf_leaf_1_clk_core`` at (136.1, 80.5)). Block 10's macro is at x
270.3 µm, and its compare logic and ``pointer`` registers stand at x 238
to 243 µm, y 48 to 67 µm, in the channel of blocks 8 and 9, 45 µm short of
its own channel. ``version_mask6[3]`` at (140.2, 75.3) and ``pointer[11]``
at (239.8, 62.1) are 113 µm apart.

The path crosses the die in three long hops:

.. code-block:: text

   version_mask6[3]/QN                (140.2, 75.3)   586.6 ps
   _48110_ INVx1, 20.7 fF, 324 ps     (142.9, 74.0)   +145.3   wire of 50 um east
   _48113_ OA211x2                    (192.7, 74.3)   +119.8   slow input slew
   _48117_ OR3x1, _48125_ NAND2x1     (193.4, 73.7)   +46.9
   place9837 BUFx2, 15.2 fF           (194.7, 72.9)   +48.8    wire of 74 um south-east
   _48198_ OR5x1                      (231.0, 35.4)   +91.1
   _48278_ NAND2x1, fan-out 12        (238.0, 48.1)   +102.9   209 ps slew
   _80065_ OAI22x1 to pointer[11]/D   (239.7, 61.8)   +57.8    1199.3 ps

The first hop alone costs 265 ps: an ``INVx1`` drives 50 µm of wire, and
its 324 ps edge slows the gate after it. The fan-out of the compare is
small (``version_mask6[3]`` drives two loads, the last ``NAND2`` twelve),
and the depth is eight cells, so the path is long for its wire, not its
logic. The clock adds to it. The version-mask copies of blocks 0, 1, 2, 5,
6, 7, 10 and 11 are the latest sinks of ``clk_core`` (490 ps mean, 522 ps
late arrival, against a median of 337 ps over all registers), because
their gates sit behind the four tree delay buffers ``delaybuf_8`` to
``delaybuf_11`` (280 ps), while block 10's ``pointer`` registers are
clocked at 259 ps. The launch is thus 263 ps later than the capture,
which leaves 602 ps, after uncertainty and setup time, for a path that
needs 677 ps. The copies of blocks 3,
4, 8 and 9 sit on the other leaf at 365 ps and do not fail.

The fix lies in the placement and the tree, not in a margin: the copies
belong in their block's region beside the compare, and their gates on a
branch without the delay buffers. Either alone would bring this class
within the margin of section 4.

4. Global route against extraction
==================================

The table gives, for the 300 worst endpoints of the extracted layout, the
global-route slack minus the extracted slack, per class. A positive gap
is slack lost after global routing.

=========================== ===== ========= ======== ===== ====== ===== =====
Class                       Ends  Failing   Failing  Mean  Median Min   Max
                                  extracted at GRT   (ps)  (ps)   (ps)  (ps)
=========================== ===== ========= ======== ===== ====== ===== =====
Version mask to compare     28    19        12       32.9  34.3   16.4  66.4
Held address to readback    41    5         3        −3.1  −9.6   −63.6 43.0
Read word to readback       14    7         5        17.6  30.2   −84.2 62.5
Read word to ALU            30    5         3        30.5  35.5   −49.3 83.0
Read word to compare        29    4         2        2.6   4.3    −21.0 17.3
West inputs to P1           103   7         0        7.3   12.1   −23.6 17.3
Hit to hit select           3     0         0        43.3  52.8   21.3  55.9
Key copy to compare         4     0         0        −4.3  −3.6   −6.7  −3.4
ALU write data to macro     38    0         0        −16.4 −19.1  −22.7 68.2
ALU operand to write word   9     0         0        −16.6 −20.3  −22.6 −10.1
Scan input                  1     0         0        −0.4  −0.4   −0.4  −0.4
=========================== ===== ========= ======== ===== ====== ===== =====

The gap spreads much more than it shifts. Its distribution over three
populations of endpoints is given below (ps).

=================================== ===== ====== ===== ===== ===== =====
Endpoints                           Mean  Median p90   p95   p99   Max
=================================== ===== ====== ===== ===== ===== =====
The 47 failing                      27.3  24.1   54.8  62.5  83.0  83.0
The 300 worst (up to +47 ps)        7.1   9.6    40.9  52.7  68.2  83.0
All 15,899 setup endpoints          −4.9  −2.7   15.4  25.5  49.5  144.4
=================================== ===== ====== ===== ===== ===== =====

On the 47 failing paths, the extracted data path is on average 10.0 ps
longer than at global route, the launch 1.4 ps earlier and the capture
17.3 ps earlier, so about 16 ps of their mean loss of 27 ps is clock. The
version-mask class shows it plainly: data within ±15 ps, launch 18 to
19 ps later and capture 19 ps earlier after extraction. The long
cross-die classes (version mask, read word to ALU and to readback, hit
select) carry every gap above 50 ps, and the same classes also hold the
large negative gaps, where a single long net took a detour in one route
and not in the other. The fresh route of this session, for example, put
``u_regs.result[25]`` at −77.1 ps, 63.6 ps below its extracted slack,
where the flow's own route, repaired and rerouted incrementally, had
ended the step at −23.3 ps overall.

The setup repair after global routing pushes every endpoint it can reach
up to its margin, so the endpoints that end near the margin are the
near-critical population of the second row, and each one whose gap
exceeds the margin fails after extraction. With a margin of M, the count
of the 300 that would still fail is:

=========== ===== ===== ===== ===== ===== =====
Margin (ps) 30    40    50    55    60    70
=========== ===== ===== ===== ===== ===== =====
Still fail  49    33    16    10    6     2
Of the 47   22    13    6     4     3     1
Below M     276   420   549   627   688   852
=========== ===== ===== ===== ===== ===== =====

The last row is the number of endpoints below the margin at global route,
which is the repair's work. A setup margin of 55 ps at global route
(``GRT_SETUP_MARGIN``) is recommended. It covers the 95th percentile of
the near-critical endpoints and the 99th percentile of all of them, and
it would have brought every class except the tail below within reach.
The ten endpoints left above it (gaps of 56 to 83 ps) are in the
read-word-to-ALU, readback, hit-select and block 6 version-mask paths,
which cross half the die. Raising the margin to 85 ps to cover them would
double the repair's work (1,166 endpoints below it) for the few that a
placement fix (section 3) removes at the source.

5. Data-pin slew
================

Sign-off's slew check at SS lists 352 pins over the 320 ps limit
(``timing/func/SS/max_slew.rpt``, worst ``_52381_/A1`` at 445.6 ps). They
lie on 89 nets, grouped below by the registers at their two ends.
Lengths are routed lengths in ``6_final.odb``. Slew (ps, at the net's
worst pin) and wire capacitance (fF) are medians over the nets, at global
route and after extraction.

=========================================== ==== ====== ===== ===== ===== ===== =====
Nets (source to sinks)                      Nets Length Loads Slew  Slew  Wire  Wire
                                                 (µm)         GRT   ext.  GRT   ext.
=========================================== ==== ====== ===== ===== ===== ===== =====
ALU ``write_word`` to macro ``wd_in``       26   180    4-9   275   345   30.3  36.8
Staging ``g_stage[*].word`` to ``wd_in``    16   193    4-7   288   354   33.8  40.4
``read_word`` to ``hit``                    9    170    4-13  298   337   26.6  32.5
``read_word`` to ``pointer``                7    108    4-7   351   343   20.6  21.5
``read_word``, ``state5`` to ALU ``old``    5    172    1     277   354   30.7  38.3
``read_word`` to ``u_regs.result``          5    171    1     286   359   28.2  36.1
``lane_high`` to ``e_action_data``          7    103    1-18  295   334   22.2  20.6
``lane_low`` to ``e_action_data``           4    164    1-18  290   372   29.7  35.4
``acc_low`` to ``lane_low``                 6    104    1     288   350   17.2  20.3
``acc_high`` to ``lane_high``               1    105    1     212   345   12.2  19.6
``version_mask6`` to ``hit``                2    112    2-3   172   328   10.4  20.8
``u_regs.table_wdata`` to ALU write word    1    \-     5     295   356   15.9  19.8
=========================================== ==== ====== ===== ===== ===== ===== =====

Half of the nets (42 of 89) carry write data: the ALU write words and the
register port's staging words, which every stateful or way macro along
the row takes at ``wd_in``, on nets of 138 to 252 µm with four to nine
loads, driven mostly by ``BUFx2`` to ``BUFx6f`` repair buffers. The rest
are read-side nets of the compare, ALU, readback and merge, most of them
read registers (``SDFHx1``, ``SDFHx2``) driving 100 to 200 µm of wire
themselves.

Over the 89 nets, extracted against global-route estimate, the ratios are:

=================== ====== ===== ===== =====
Quantity            Median p75   p90   Max
=================== ====== ===== ===== =====
Slew                1.24   1.44  1.84  2.72
Wire capacitance    1.20   1.30  1.53  2.02
Total capacitance   1.19   1.28  1.49  1.89
=================== ====== ===== ===== =====

Slew rises more than capacitance because the wire's resistance rises too.
The placement estimate is further off for these nets (slew ratio median
1.96, wire capacitance 2.01), so only the repair at global route can
catch them. A slew margin of m percent makes that repair act on a net
whose estimated slew exceeds 320 × (1 − m/100) ps. Of the 89 nets, the
global-route estimate flags 20 at 0%, 64 at 20%, 69 at 25%, 74 at 30% and
78 at 35%. ``SLEW_MARGIN`` of 30 is recommended: it covers the p75 slew
ratio (1 − 1/1.44 = 31%), and the nets it leaves are the few with the
largest detours, which the next repair on extracted parasitics takes.
No pin failed the capacitance check (worst ``_64523_/Y`` at 22.2 of
23.0 fF), so ``CAP_MARGIN`` needs only to hold the p75 total-capacitance
ratio of 1.28, which is 22%. ``CAP_MARGIN`` of 25 is recommended.

6. Not run, and caveats
=======================

- One corner only (SS). Hold, TT and FF were not measured.
- The global-route figures are a fresh route of the repaired netlist, not
  the flow's own route, whose guides give no parasitics when read back
  (``[WARNING GRT-0008] The read_guides command does not allow parasitics
  estimation from the guides file``). Per net, two routes differ by up to
  about 80 ps on the long readback paths.
- A first global-route session routed before the clocks were declared,
  so the router found no clock nets and gave them signal layers. It read
  −248.6 ps and is not used.
- The slew ratios rest on the 352 failing pins only, which are the nets
  where extraction raised slew most. Nets that passed were not sampled.
- The margins were not tried in a flow run. The macro has only a typical
  view, so every path through it is an estimate.
