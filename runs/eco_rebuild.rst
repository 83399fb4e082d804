.. ====================================================================
.. eco_rebuild.rst
.. ECO stage on the routed layout of the rebuild
.. ====================================================================

=========================================================
Run record: ECO stage on the routed layout of the rebuild
=========================================================

1. Run
======

The ECO stage (``make eco``, ``flow/eco.tcl``) was run on the routed
layout of the rebuild (run record "Sign-off run from a clean checkout",
sections 4 and 5: the current RTL, flow of commit f3418f8, detailed
route with no violation). The clone that holds that layout was brought
to the scripts of each later commit named below; the layout itself was
not rebuilt. The stage ran at four threads in the first two attempts
and at six in the third, beside other runs.

The stage reads the routed database and the flow's extracted
parasitics for every corner, with the flow's SDC (scan enable free):

.. code-block:: text

   worst slack max -16.65
   worst slack min -51.88
   tns max -34.93

2. Clock edits and port buffers
===============================

Every attempt made the same edits before its repair. Thirteen leaf nets
with a sink over 50 ps of slew got a buffer of their own (for example
``g_block[3].cfg1_clk``, 3 sinks up to 121.7 ps, behind a BUFx4). The
451 port registers of ``clk_core`` arrived between 314.5 and 467.8 ps
against a mean of 343.2 ps over all registers; two delay buffers were
bypassed (97.3 ps in front of 10 loads, 29.1 ps in front of 3), which
brings the estimate to 314.5 to 425.1 ps. The 15 scan outputs that came
straight from a flip-flop got a buffer each.

3. First attempt: a dont-touch clock gate
=========================================

The repair of slew and capacitance stopped at the enable of a clock
gate:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_regs.u_result_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_regs.u_result_gate.enable
   Error: eco.tcl, 159 RSZ-3006

The stage keeps the clock tree's cells dont-touch during its repair, so
that the resizer leaves the tree alone, and it took the clock gates for
tree cells since they drive clock nets. A gate's enable is a data pin.
The gates are now left free (commit 13704cd), while the clock nets stay
dont-touch, so the resizer can still not buffer a clock net.

4. Second attempt: DRT-1231 in the first routing call
=====================================================

With the gates free, the repair ran to its end on placement estimates
for the changed nets and the extracted parasitics for the rest:

============================== ================ ==================
Step                           Before           After
============================== ================ ==================
Slew and capacitance           262 nets over    307 buffers, 40
                                                cells resized
Setup at SS (15 ps margin)     −16.63 ps,       +15.53 ps
                               45 endpoints
Hold (10 ps margin)            −56.45 ps,       +3.10 ps, 541
                               TNS −4,140.6 ps  buffers
Detailed placement             1,683 cells      max displacement
                               changed          20.4 µm
============================== ================ ==================

The hold repair left no endpoint below zero (RSZ-0064 within its 10 ps
margin), so the stage's own per-pin hold loop had nothing to do. The
wires of 1,540 nets were taken out and rerouted. Detailed routing went
from 10,224 violations after iteration 0 to 2,056 after iteration 1,
and stopped in iteration 2, 100 minutes into the stage:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress.key1\[26\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 309 DRT-1231

The register is one of the west input registers, among the hold
buffers of the flow's repair. Its location, its neighbours within 2 µm
and its five nets were the same before and after the ECO's placement,
and every one of its nets still had its wire, so the ECO had not
touched it. The stage caught DRT-1231 only in its second routing call,
and the failed call wrote none of its routing. Every call is now run
again after such a stop, with the wires of the failing cell's nets
taken out (commit 70adca0), and the stage fails when the same pin stops
a call twice or after four such stops.

5. Third attempt: DRT-1231 on other pins
========================================

The third attempt, at six threads, repeated the second up to the same
stop: the same edits and repair, 10,224 violations after iteration 0,
2,056 after iteration 1, and DRT-1231 on the same SE pin in iteration 2.
The stage then took out the wires of that register's five nets (its
clock leaf net among them) and ran the call again from the placed
database. That call reached 12,173 violations after iteration 0 and
4,013 after iteration 1, and stopped in iteration 2 on two other pins:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress.operand1\[30\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin g_block\[9\].u_block.req_select\[1\]$_SDFF_PN0_/D does not have access point
   [WARNING FLW-0933] eco: DRT-1231 on g_block\[9\].u_block.req_select\[1\]$_SDFF_PN0_/D; wires of clknet_leaf_104_clk_core_regs, _06595_, _08651_, scan_en_leaf_net_20, _00597_ taken out, call 1 again

Each call costs about 45 minutes to its third iteration at six threads,
and each stop moved to new pins, so the stage was stopped during its
third call, 2 h 1 min after it started. The pin access analysis of
each call reports no standard-cell pin without an access point
(``#stdCellPinNoAp = 0``), so the pins lose their access only inside a
worker of the third iteration, whose rip-up reaches nets that the ECO
did not change. Taking out single nets does not cure that, and the
stage cannot end on this layout as it stands.

6. Outcome
==========

The stage's edits and repair run to their end: on placement estimates,
setup at SS goes from −16.63 to +15.53 ps and hold from −56.45 to
+3.10 ps, with 541 hold buffers, 307 repair buffers and 15 port
buffers. Its detailed routing does not end (DRT-1231 in every third
iteration), so no routed database came out of it, and nothing of it
was judged by ``signoff``. Ways not tried yet: routing only the changed
nets with the rest held, as special nets, in a scratch session from the
DEF; taking out every wire and routing again along the kept guides;
and fewer changed cells, for example hold buffers only where the
extracted hold misses.

========== ============ ======= ================ ================== ==============
Attempt    Commit       Threads Setup after      Hold after repair  End
                                repair (ps)      (ps)
========== ============ ======= ================ ================== ==============
1          3698af7      4       −                −                  RSZ-3006, 6 min
2          13704cd      4       +15.53           +3.10              DRT-1231, 1 h 40 min
3          70adca0      6       +15.53           +3.10              stopped in the third
                                                                    call, 2 h 1 min
========== ============ ======= ================ ================== ==============
