.. ====================================================================
.. integration.rst
.. Notes for the stage owner
.. ====================================================================

==============================
mau_cluster: integration notes
==============================

1. Block in the stage
=====================

``mau_cluster`` is one of four clusters of a match-action stage and is
placed as a hard block. It is delivered as a routed layout on the
seven-layer stack (M1 to M7) with the views of section 10. The stage has
no M8 or M9 either, so signals and supplies meet the block on M1 to M7.

The delivered layout is flow variant ``base_eco3`` of the current RTL,
the third ECO round of ``make signoff`` as one invocation from an empty
build folder at commit d61dddb (run record "West port leaf joined to the
copied branch, make signoff with three ECO rounds"). The hand-off views
committed with the design were written from it, and ``signoff`` passes
on it (SIGNOFF PASS); the design is signed off. Its sign-off figures are
given in section 12. The figures of sections 2 to 10 were read from release 1.0's
layout, flow variant ``base_eco2`` as ``make signoff`` built it from an
empty build folder at commit f13baf3 (run record "Release make signoff
from an empty build folder"), and from that release's views, and were
not read again from the current layout, except where a section names
another earlier layout: the fourth make
signoff's ``base_eco2`` (run record "Port delays chosen on the extracted
layout, fourth make signoff"), ``base_eco`` (the old clock tree after
one ECO round, run record "ECO stage with the whole block routed
again") or ``base_supply`` (the old tree before the ECO, run record
"Whole sign-off of the rebuild,
supplies connected"). The items still open are listed in section 12.
Timing
figures rest on the macro's typical-only timing view and are estimates
at SS and FF.

2. Outline and pins
===================

The outline is a rectangle of 324.00 × 162.00 µm (52,488 µm²) with its
origin at the lower left corner. The LEF abstract, the GDS and the Liberty
area agree on it. Every signal pin is a rectangle 0.5 µm deep, reaching
from the die edge into the block. The signal pins are listed below by
edge, with their span along the edge measured from the lower left corner.

============== ===== ======= ===== ==================== =====================================
Group          Pins  Layer   Edge  Span (µm)            Pitch (µm)
============== ===== ======= ===== ==================== =====================================
``w_*``        105   M4      west  y 128.89 to 158.84   0.288
``e_*``        133   M4      east  y 3.18 to 157.26     0.48 to 0.528, interleaved with M6
``e_*``        169   M6      east  y 3.18 to 157.26     0.48 to 0.528, interleaved with M4
``cfg_*``      83    M5      south x 8.08 to 86.80      0.96
``clk_cfg``    1     M5      south x 6.16
``rst_cfg_n``  1     M5      south x 7.12
``rst_core_n`` 1     M5      south x 161.05
``clk_core``   1     M5      south x 162.01
``scan_en``    1     M5      south x 162.97
``scan_in``,   48    M3      south x 8.47 to 315.55     0.72 within a pair, 12.6 between pairs
``scan_out``
============== ===== ======= ===== ==================== =====================================

The north edge carries only supply pins. The pin names, widths and
directions are those of the interface specification, section 2.

3. Supplies
===========

The supplies enter only on M7, at the ends of the block's straps on the
north and south edges. The straps run the full height of the block, are
0.544 µm wide and repeat every 1.984 µm, with VSS and VDD alternating. The
strap positions are listed below.

====== ======= =========================== ============== ================
Net    Straps  Left edge of the first (µm) Pitch (µm)     Edges
====== ======= =========================== ============== ================
VSS    161     2.388                       1.984          north and south
VDD    161     3.380                       1.984          north and south
====== ======= =========================== ============== ================

The stage must continue these straps on M7 at the same positions, or
land its own M7 on every strap end, on both edges. The block is fed from
nowhere else. Its static IR drop at 73.3 mW, fed at the strap ends, is
1.97% on VDD and 2.40% on VSS. The limit of 3% per rail covers the block and the stage
together, because their drops add.

4. Clocks
=========

``clk_core`` enters at the middle of the south edge (x 162.01 µm) and
``clk_cfg`` at its west end (x 6.16 µm). The two clocks are asynchronous,
and the block synchronizes every crossing itself. Each clock has its own
tree inside the block, and the macros' clock pins hang on the register
tree of ``clk_core``.

The timing model carries the insertion delay from the clock pin to the
block's clock sinks (``min_clock_tree_path`` and ``max_clock_tree_path``),
and every setup, hold and clock-to-output arc already counts it. The
rising-edge values are listed below.

=============== ====== ============== ============== ==============
Clock           Corner Earliest (ps)  Latest (ps)    Spread (ps)
=============== ====== ============== ============== ==============
``clk_core``    SS     232.5          358.3          125.8
``clk_core``    TT     180.8          278.1          97.3
``clk_core``    FF     152.9          234.9          82.0
``clk_cfg``     SS     103.9          127.2          23.2
``clk_cfg``     TT     82.6           98.7           16.1
``clk_cfg``     FF     70.8           82.8           12.0
=============== ====== ============== ============== ==============

The spread of ``clk_core`` covers every sink of its tree. Every one of
the 450 port registers lies within 31.3 ps of the mean arrival of all
registers at SS (296.0 ps; 34.3 ps at TT, 37.2 ps at FF; limit 45.5 ps).
The stage balances its tree to the block's clock pin and times the ports
with the model, which places each port register at its own arrival.

5. Port budgets
===============

The block was closed to the budgets below, which are counted from the
mean clock arrival at its registers. Every input was driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF, with 27 ps of
setup and 8 ps of hold uncertainty and 5% on-chip variation on cells and
nets (10% on the macros). The stage must drive and load the pins no worse.

========================== ===== =========== ============= =============
Ports                      Mode  Clock       Input (ps)    Output (ps)
========================== ===== =========== ============= =============
``w_*``                    both  clk_core    0 to 590
``e_*``                    both  clk_core                  0 to 410
``cfg_*``                  both  clk_cfg     0 to 2,500    0 to 2,500
``scan_in[0]``,            func  clk_cfg     0 to 2,500    0 to 2,500
``scan_out[0]``
other ``scan_in``,         func  clk_core    0 to 590      0 to 410
``scan_out``
``scan_*``                 shift the chain's 0 to 5,000    0 to 5,000
========================== ===== =========== ============= =============

The resets have no clock at the pins. Each is bounded to 909 ps from the
pin to the first stage of its synchronizer, and its hold is not checked.

The timing model describes the same ports at the block's own pins, from
the edge at the clock pin, with an ideal input edge and no derate or
uncertainty. Its worst arcs at SS and FF are listed below, as read from
release 1.0's models of its ``base_eco2`` (the model side of ``make
compare-model``, run record "Release make signoff
from an empty build folder", section 5). A negative setup figure means
that the input may arrive after the clock edge at the pin.

======================================= ======== ========
Arc (ps)                                SS       FF
======================================= ======== ========
``w_*`` setup                           −82.2    −94.4
``w_*`` hold                            251.7    167.9
``e_*`` clock to output at 5 fF         483.3    296.3
``cfg_*`` input setup                   77.1     30.3
``cfg_*`` input hold                    66.8     54.0
``cfg_*`` clock to output at 5 fF       328.6    171.9
``rst_core_n`` setup                    −258.5   −179.2
``rst_cfg_n`` setup                     −74.2    −56.3
======================================= ======== ========

The ``w_*`` hold figure is large because the clock reaches the west
registers 232.5 to 358.3 ps after the block's pin at SS, while the data
path from the pins is short. The stage must therefore clock its own
launching registers about as late as the block's insertion delay, or pad
its west paths.

Three limits of the model matter at the stage. It carries no on-chip
variation and no uncertainty, so the stage applies its own derate to the
model's arcs. Its clock-to-output arcs hold one delay, the latest, which is
also used for hold: the earliest output change lies up to 15.3 ps earlier
at SS and 9.1 ps earlier at FF than the model says at ``e_*``, and up to
10.9 ps earlier at SS (4.8 ps at FF) at ``cfg_ack`` and ``cfg_rdata``,
and the stage must keep that much hold margin there. Its output tables
leave out the block's own wire at the pin, so a late output arrives up
to 2.4 ps (SS) and 2.0 ps (FF) later than the table gives at ``e_*``,
and up to 1.0 ps at ``cfg_*``. These figures come from the comparison of
the model with flat timing of the routed layout at SS and FF, with a
tolerance of 5.0 ps (``make compare-model``, run record "Release make
signoff from an empty build folder", section 5); input checks and clock
latencies agree within 0.1 ps, and the comparison fails on the three
early-output rows.

6. Resets
=========

Both resets are active low and asynchronous at the pins. Each enters a
two-flop synchronizer of its own clock. A reset must be held low for at
least 4 cycles of its own clock with both clocks running, and ``clk_core``
must run during a ``clk_cfg`` reset. At power-up both resets are held low
in that way. Either reset may be asserted alone. What each does alone, and
what an access in the first cycle after it sees, is given in the interface
specification, section 7. No port accepts a transfer while the logic
behind it is in reset.

7. Register port
================

The register port on the south edge is a four-phase handshake on
``clk_cfg``. The requester raises ``cfg_req`` with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` stable, and keeps them stable until
``cfg_ack`` rises. The block raises ``cfg_ack`` when the access is
complete, with ``cfg_rdata`` valid on a read. The requester then drops
``cfg_req``, and the block drops ``cfg_ack`` in the next ``clk_cfg``
cycle. A new request may follow in any cycle after ``cfg_ack`` has
fallen. A round trip takes 5 to 7 ``clk_cfg`` cycles at the rated
clocks, from the edge that accepts ``cfg_req`` to the edge that raises
``cfg_ack``, plus the wait for a beat that leaves the target free, and its
latency is not fixed.

A register access rides the first beat that leaves its target free. A
stateful access needs three consecutive beats without an operation of
the owning ALU, and a table read or lane-3 write of a way or action block
a beat without its profile. An access that finds no such beat in 1,024
core cycles is cancelled and sets ``STATUS.ACCESS_TIMEOUT``. Software
then stops the traffic that held it off (by disabling the ALU or moving
the profile) and retries. Software performs cuckoo moves with table
writes, makes every role change through off, and moves a stateful block
to another ALU or bank through off. The full rules are in the interface
specification, sections 3 and 6.

8. Scan
=======

Full scan replaces every flip-flop outside the macros with ``SDFH``. The
24 chains are listed below. In scan shift ``scan_en`` is 1 and both clocks
run at 10 ns.

======= ============ ============= =====================================
Chain   Clock        Flip-flops    Ports
======= ============ ============= =====================================
0       ``clk_cfg``  89            ``scan_in[0]``, ``scan_out[0]``
1-23    ``clk_core`` 315 or 316    ``scan_in[i]``, ``scan_out[i]``
======= ============ ============= =====================================

``SDFHx1`` has only an inverted output, so the data inverts at every flip-
flop. The chain file that the flow writes when it stitches the chains
(``scan_chains.txt`` in the variant's results) gives each chain's order
and the parity at each flip-flop. Every scan output has a buffer
between its last flip-flop and the pin; the ECO stage put one at the 15
that had none.

The timing model is written in functional mode, so ``scan_en`` has no arc
in it and the ``scan_*`` arcs are those of the functional budgets. In the
shift SDC, OpenSTA stops the clock at every clock gate whose test enable
is held at 1, so a stage that times shift with OpenSTA leaves the
registers behind clock gates untimed. The block's own sign-off times them.

9. Keep-outs
============

The LEF abstract obstructs M1 to M7 and the threshold-voltage layers over
the whole outline, so the stage routes nothing over the block and places
nothing on it. Signal wires reach each pin from outside the outline on the
pin's own layer. The GDS holds no shape on M8, M9, V7, V8, V9 or Pad.

10. Hand-off views
==================

``make views`` writes the views below into ``build/views`` from the routed
database of the judged variant, one ORFS session a step. It first asks
ORFS for ``finish``, which can rebuild the flow. ``make views-only`` runs
the same steps on the routed database as it stands.

============================= ==================================================
File                          Content
============================= ==================================================
``mau_cluster.gds``           Routed and filled layout
``mau_cluster.lef``           Abstract: outline, pins, obstructions on M1 to M7
``mau_cluster_SS.lib``,       Timing model per corner, each written in its own
``_TT.lib``, ``_FF.lib``      session from the functional SDC without
                              ``set_driving_cell``, with the die area and
                              VDD and VSS as pg pins
``mau_cluster.v``             Final netlist with scan, without fill, taps and decap
``mau_cluster_SS.spef``,      Parasitics extracted from the routed layout. The kit
``_TT.spef``, ``_FF.spef``    ships one set of extraction rules, so the three are equal.
``mau_cluster.func.sdc``,     Constraints per mode with propagated clocks. Port
``mau_cluster.shift.sdc``     delays refer to the register nearest the mean clock
                              arrival at all three corners.
============================= ==================================================

``make check-views`` reads each view once with the tool that its user
runs: KLayout opens the GDS and finds the top cell, no shape above M7 and
an outline equal to the LEF's SIZE. OpenROAD reads the platform LEFs, the
block LEF and the netlist with ``link_design``, and compares pins. OpenSTA
(in OpenROAD) reads each corner's model, the netlist, that corner's SPEF
and each mode's SDC, failing on any warning, and reports the checks into
``build/h_views``. ``make selftest-views`` shows each of the three checks
failing on a bad view, and ``make compare-model`` compares the model with
the routed block at SS and FF.

The LEF abstract and the three timing models of the delivered
``base_eco3`` are committed in ``views/``. Each names its generator in
its header, and the sign-off configuration lists them as rebuilt views,
so that a whole sign-off run compares them with those that ``make
views`` writes; the current layout's sign-off passed that comparison.

11. Seven-layer platform
========================

``make platform`` runs ``flow/make_platform.py``, which builds the seven-
layer copy of the installed ASAP7 platform under
``build/platform/asap7_7lm``. It takes the kit from
``$FLOW_HOME/platforms/asap7`` (``FLOW_HOME`` defaults to
``/opt/orfs/flow``), so a stage owner with the same installation runs
``make platform`` or ``python3 flow/make_platform.py --kit KIT --out
DIR``. It rebuilds only when the script, an edited kit file or the list of
kit files has changed. The script removes the items below and stops with
an error if any edited file still names a removed layer.

====================================== ================================================
File                                   Change
====================================== ================================================
``lef/asap7_tech_1x_201209.lef``       Written as ``lef/asap7_tech_7lm.lef`` without the
                                       layers M8, M9 and Pad, the cuts V7, V8 and V9, and
                                       every VIA and VIARULE on them
``config.mk``                          Names the new technology LEF, routing layers M2 to M7
``setRC.tcl``                          Lines of M8, M9, Pad, V7, V8 and V9 removed
``openRoad/make_tracks.tcl``           Tracks of M8, M9 and Pad removed
``KLayout/asap7.lyt``                  Layer map, connections and symbols of the removed
                                       layers dropped, new technology LEF named
``KLayout/asap7.lyp``                  Display entries of GDS layers 75, 80, 85, 90 and
                                       95 (V7, M8, V8, M9, V9) dropped
``fastroute.tcl``, the three           Kept as shipped, and checked to name no removed
``openRoad/pdn`` grid strategies       layer
====================================== ================================================

Every other kit file, among them the cell LEFs and GDS, the Liberty
files, the extraction rules and the DRC and LVS decks, is linked from the
kit unchanged, so the decks apply as shipped. The kit's ``openlane``
settings are left out, because they still name M8 and M9.

12. Open items
==============

``signoff/pending`` is empty: the routed layout of ``base_eco3`` passes
every check of ``signoff`` (SIGNOFF PASS, 28 checks passed, the figures
recorded) with setup
+5.77 ps at SS, hold +5.21 ps at FF, slew, capacitance, the port
buffers, the port registers' clock arrivals (18.3 / 21.6 / 23.4 ps from
the mean at SS / TT / FF, limit 45.5 ps) and clock-pin slew (44.4 ps at
TT) met at every corner. The port timing and model figures of sections
2 to 10 are release 1.0's and were not read again from this layout.
Timing rests on the macro's typical-only view (section 1). Still open
for the stage:

The plan's clock insertion target of 350 ps at SS is missed (357.9 ps
by ``make clock-report`` on the delivered ``base_eco3``; 366.9 ps on
release 1.0's). Its port-register skew target of 30 ps is met: 20.0 /
20.2 / 20.9 ps at SS / TT / FF by the clock report, with the port
registers at 287.6 to 307.6 ps at SS (west 287.6 to 296.9 ps, east
294.0 to 307.6 ps).

The timing model's early outputs are later than those of the routed
block, by up to 15.3 ps at SS and 9.1 ps at FF at ``e_*`` and 10.9 ps at
SS at ``cfg_*``, beyond the comparison's 5.0 ps tolerance (section 5);
the stage keeps that hold margin at those pins.
