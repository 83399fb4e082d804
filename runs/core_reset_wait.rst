.. ====================================================================
.. core_reset_wait.rst
.. Requests wait through a core reset, make signoff
.. ====================================================================

======================================================================
Run record: requests wait through a core reset, make signoff
======================================================================

1. Cause and fix
================

The core side of the register port set busy to its synchronized request
while the core was in reset, so busy was low through a core reset in
which the core saw no request. The ``clk_cfg`` side then accepted a
request raised during the reset and forwarded it, and the core, which
drops every request that it sees in reset or in the five edges after it
(DR22), acknowledged it without serving it. A write of
``SALU0_COMPARE`` raised 11 ns before the end of a 104 ns core reset
read back 0, and a read of ``STATUS`` raised during a reset returned 0
instead of ``CORE_RESET`` (design review, DR23).

Busy is now 1 in reset, and after it also follows the drop window
(``busy <= req_sync | active_next | done_next | hold``, commit e6454d3).
Once the ``clk_cfg`` side has seen busy high it forwards nothing until
busy falls at the ninth ``clk_core`` edge after ``rst_core_n`` rises, so a
request raised during the reset waits and is served once after it. Only
a request accepted by the third ``clk_cfg`` edge after ``rst_core_n``
falls can still be dropped (interface specification, sections 3, 7.1 and
7.3; models specification, rule H8).

The table below compares the core side before the fix (commit 649b326)
with the fixed one.

============================================ ================= ================
Check                                        Before (649b326)  After
============================================ ================= ================
``tb/run.sh``, run ``core_reset`` (case      FAIL, 257 errors  PASS
``core_reset_wait``, 286 requests)           (122 requests
                                             acknowledged
                                             unserved)
Run ``busy_release`` (write waiting through  FAIL, 1 error     PASS
a 32-cycle core reset)
Handshake model, property ``access           fails (variant    43,767,804
forwarded once the core reset is known is    with the former   states, no
served``                                     busy)             error
============================================ ================= ================

Of the 286 requests of ``core_reset_wait`` (core resets of 4, 5, 30, 115
and 370 cycles, both ``clk_cfg`` phases), 50 were first sampled by the
third ``clk_cfg`` edge after the fall, of which 33 were dropped and 17
served; 169 waited through the reset and were served, and 67 were raised
after it. ``clk_cfg`` reset probes put the latest acceptance after the
rise at the fifth ``clk_cfg`` edge. The bench's own clock and time
stamps were corrected at the same time (``clk_core`` had run at 910 ps,
and time stamps lost their fraction of a nanosecond under Verilator),
which moved the lane-write sweep of DR22 to 290 reset moments.

``signoff run signoff/mau_cluster.toml --only
lock,design,bench,coverage,mutants`` on the fixed RTL passed: see
section 5.

2. Flow
=======

``make signoff`` ran as one invocation in a clean clone of commit e6454d3
with no build folder, at eight threads, from 02:20:02 UTC. The flow
reached its final report at 03:51:03 (1 h 31 min).

================================= ================================================
Step                              Result
================================= ================================================
synthesis                         51,865 cells (1 min 4 s)
global placement                  7 min 6 s
clock tree                        setup +1.17 ps, hold +6.80 ps (8 min 44 s)
global route                      840,235 µm, no overflow; setup −19.35 ps,
                                  hold −7.38 ps (hold repair at its buffer cap,
                                  2,063 buffers, RSZ-0060) (19 min 54 s)
detailed route                    741,520 µm, 0 violations (36 min 33 s)
final report (extracted)          setup −33.62 ps, TNS −494.1 ps, hold −11.44 ps
================================= ================================================

The worst setup paths after the flow are again the west inputs into
``u_ingress`` (``key1``, ``operand1``, ``sidx1``) behind the hold buffers
of the repair after global routing, which stopped at its buffer cap as
before. The ECO stage's first round measured the port registers at 289.9
to 343.5 ps against a register mean of 311.2 ps.

3. ECO stage
============

Both rounds ran inside the same invocation with the ECO code of the
commit, without a change between them.

================================== ====================== ======================
Figure                             Round 1 (base_eco)     Round 2 (base_eco2)
================================== ====================== ======================
Time                               03:51 to 04:40 UTC     04:40 to 05:29 UTC
Start (extracted)                  setup −33.05 ps, hold  setup −19.68 ps, hold
                                   −11.44 ps              −8.87 ps
Port registers before the edits    289.9 to 343.5 ps,     293.3 to 346.9 ps,
(FLW-0921)                         mean 311.2 ps          mean 313.2 ps
Clock edits                        6 delay buffers        5 delay buffers
                                   bypassed               bypassed, 2 clock
                                                          buffers copied (8 and
                                                          9 loads, wire 24.7 to
                                                          44.5 ps), 36 hold
                                                          buffers taken out
Repair                             setup to its 15 ps     setup to its 30 ps
                                   margin on estimates    margin on estimates
                                   (92 endpoints), 103    (147 endpoints), 80
                                   hold buffers           hold buffers
Cells changed, nets rerouted       788, all (new global   846, all (kept guides)
                                   route)
Detailed route                     37,166 to 0            36,800 to 0
                                   violations             violations
Final report: setup, hold          −19.68 ps, −8.87 ps    −1.76 ps (1 endpoint),
                                                          +2.87 ps
================================== ====================== ======================

The one endpoint of round 2's final report that misses setup is
``g_salu[0].u_salu.old[10]``, from ``g_block[9]`` ``state5[0]`` through a
chain of five load buffers (fanout 11 to 21 each), with a launch clock
of 345.5 ps against a capture clock of 246.3 ps.

.. image:: images/core_reset_wait_routed.png

The placement is drawn in ``images/core_reset_wait_placed.png``.

4. Sign-off
===========

The invocation then wrote the hand-off views on ``base_eco2`` and ran
``signoff run signoff/mau_cluster.toml -D variant=base_eco2 -j 8
--record``:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 1 s
   FAIL  slack        35 of 36 items passed, 249 s
           fail setup/func/SS: -0.001763 ns (at least 0), g_block[9].u_block.state5[0]$_SDFF_PP0_/QN
           to g_salu[0].u_salu.old[10]$_DFF_P_/D; 1 of 16487 endpoints miss, by 0.001763 ns in all
   FAIL  gatesim      22 of 24 items passed, 939 s
           fail synth/test=core_reset: fails from seed2: BENCH FAIL 2 errors in test core_reset, after:
           ERROR cycle 248346 (case core_reset_request_edges): cfg read of 0009 returned add80077,
           expected 00000000
   figures: ... cell_area_um2=9032.4 wire_length_um=7.4599e+05 power_mw=73.608
     setup_slack_ns=-0.001763 hold_slack_ns=0.002865 ...
   SIGNOFF FAIL mau_cluster (not signed off): 25 passed; failed: gatesim, slack, rebuilt;
     not applicable: lock, frozen, antenna, levels, faults, record

The three failures have three causes.

- ``slack``: one endpoint misses setup by 1.76 ps at SS (section 3). It
  stands in ``signoff/pending``.
- ``gatesim``: the bench of commit e6454d3 still expected a request that
  it had raised 10 ns after the fall of a 12-cycle core reset to be
  dropped, and the fixed core served it, as interface 7.1 now says. The
  same bench fails in the same way on the RTL at that seed, and the bench
  of commit fb12868, whose reset model follows 7.1, passes ``core_reset``,
  ``busy_release`` and ``models`` at seeds 1 to 3 on the RTL.
- ``rebuilt``: the committed Liberty models were those of the previous
  layout. The models of this layout are now committed (commit acedcb8);
  the LEF abstract came out byte for byte as committed.

The other figures of the record run are listed below beside those of the
previous layout.

============================================ ============================ ============================
Figure                                       Previous layout (966358a)    This layout (e6454d3)
============================================ ============================ ============================
Setup, SS / TT / FF                          +4.38 / +92.5 / +138.0 ps    −1.76 / +91.0 / +131.6 ps
Hold, SS / TT / FF                           +14.7 / +13.4 / +8.62 ps     +14.8 / +6.63 / +2.87 ps
Port registers from the mean, SS / TT / FF   26.9 / 23.6 / 23.1 ps        39.3 / 34.5 / 32.1 ps
Clock-pin slew at TT (limit 60 ps)           46.2 ps                      46.3 ps
Data slew at SS (limit 320 ps)               261.7 ps                     303.0 ps
IR drop VDD / VSS (limit 3%)                 2.02 / 1.99%                 1.99 / 1.93%
Power (TT, workload)                         73.7 mW                      73.6 mW
Wire                                         749,130 µm                   745,990 µm
Cell area                                    9,105.5 µm²                  9,032.4 µm²
============================================ ============================ ============================

The port-register limit is 45.5 ps; the worst port register is
``u_ingress`` ``operand1[10]``, one of the west input registers that the
ECO's first round could not bring nearer the mean (FLW-0926). ``routing``
(0 violations, 0 opens), ``drc``, ``lvs``, ``ir``, ``power``, ``clocks``,
``electrical``, ``equiv``, ``crossings``, ``coverage``, ``mutants`` and
the rest passed.

The project's own checks then ran on the same layout. ``make
checks-final`` passed (reset simulation, scan shift through 24 chains
and 7,352 flops, GDS layers, SLVT share 10.7%, floorplan and scan
check), and ``make check-views`` passed. ``make clock-report`` failed
DR13's plan targets, as on every earlier layout: insertion 357.6 ps at SS
against 350 ps, port-register skew 47.3 / 37.7 / 33.2 ps at SS / TT / FF
against 30 ps.

The invocation ended at 06:06:47 UTC with ``signoff: judged variant
base_eco2, status 1`` after 3 h 46 min 45 s (13,605 s). Its last step,
``make check-views``, was still reading the views when the clone was
brought to commit acedcb8, which changed no script, no flow file and
nothing under ``build/``.

``signoff run signoff/mau_cluster.toml -D variant=base_eco2 --only
gatesim,rebuilt,bench,power`` then ran in the same clone at commit
acedcb8, with the bench of commit fb12868 and this layout's views
committed:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  bench        16 of 16 items passed, 58 s
   PASS  gatesim      24 of 24 items passed, 458 s
   figures: bench_lookups_per_cycle=1 bench_key_to_result_cycles=11 power_mw=73.705

So gatesim and rebuilt pass on this layout at the current commit; they
have not been seen passing inside one ``make signoff`` invocation. The
power figure moved from 73.608 to 73.705 mW because the workload now
runs ``clk_core`` at 909 ps instead of 910 ps.

5. Function checks at the current commit
========================================

``signoff run signoff/mau_cluster.toml --only
lock,design,bench,coverage,mutants`` ran on a clean clone of commit
fb12868 (the fixed RTL of e6454d3 with the bench of section 1):

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  bench        16 of 16 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 333 s
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 103 (control): rtl/mau_regs.sv:131: u_regs.stale stuck at 0
   SIGNOFF PARTIAL mau_cluster (not signed off): 4 passed; not applicable: lock

Lines and branches are covered to 100%, and 30 of 30 mutants and 19 of
20 control mutants are caught. The survivor holds the stale mark at 0.
Its only effect is that busy falls one ``clk_core`` cycle earlier after
a dropped request's level falls, which can move the next acceptance by
one ``clk_cfg`` edge; section 3 of the interface specification does not
fix that timing, and the Murphi model without the mark found no error.

6. Open
=======

- Setup −1.76 ps at SS on one endpoint of ``base_eco2``. A third ECO
  round closed it (section 7) outside ``make signoff``, so the current
  RTL is not signed off.
- DR13's plan targets (insertion and port-register skew) are missed.
- ``make compare-model`` was not run on the new views.
- ``make signoff``'s recipe does not yet hold the third round.

7. Third ECO round
==================

The one setup miss was closed by a third, timing-only round of the ECO
stage on the routed ``base_eco2``, run as a scripted stage in the same
clone at commit acedcb8 after the invocation had ended:

.. code-block:: text

   make eco ECO_VARIANT=base_eco3 ECO_ODB=build/flow/results/asap7/mau_cluster/base_eco2/6_final.odb \
       ECO_SPEF=build/flow/results/asap7/mau_cluster/base_eco2/6_final.spef \
       ECO_CLOCK_EDITS=0 ECO_ROUTE=all ECO_GLOBAL_ROUTE=kept ECO_SETUP_MARGIN=30

A first try with the partial route (``ECO_ROUTE=changed``) stopped with
DRT-1231 on ``u_regs.refuse`` SI, a pin whose nets the round had not
touched (FLW-0940), as on earlier layouts. The whole route took 46 min.
The repair found 109 endpoints under the 30 ps margin on estimates and
reached +19.6 ps (531 cells resized, 26 buffers, 38 hold buffers); the
whole route went from 36,429 violations to 0 in 9 iterations, and the
final report read setup +12.21 ps and hold +6.20 ps.

``make -f flow/flow.mk views-only FLOW_VARIANT=base_eco3`` wrote the
views (LEF byte for byte as committed), which are now committed, and
``signoff run signoff/mau_cluster.toml -D variant=base_eco3 -j 10`` with
an empty pending list gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 243 s
   PASS  clocks       16 of 16 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 802 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=9055.4 wire_length_um=7.465e+05 power_mw=73.871 period_ns=0.909
     setup_slack_ns=0.012207 hold_slack_ns=0.006205 ...
   SIGNOFF PASS mau_cluster: 29 passed; not applicable: lock, frozen, antenna, levels, faults

================================= ======================== ========================
Figure                            ``base_eco2``            ``base_eco3``
================================= ======================== ========================
Setup, SS / TT / FF               −1.76 / +91.0 / +131.6   +12.21 / +94.6 / +132.5
                                  ps                       ps
Hold, SS / TT / FF                +14.8 / +6.63 / +2.87 ps +22.4 / +16.7 / +6.21 ps
Port registers from the mean, SS  39.3 ps                  37.8 ps
Clock-pin slew at TT              46.3 ps                  44.8 ps
Data slew at SS                   303.0 ps                 238.6 ps
IR drop VDD / VSS                 1.99 / 1.93%             2.01 / 1.93%
Power (TT, workload)              73.6 mW                  73.9 mW
================================= ======================== ========================

The run was made without ``--record``, so ``runs/signoff.csv`` keeps the
figures of the invocation's record run. The third round is not part of
``make signoff``'s recipe, so ``base_eco3`` is not the product of one
invocation, and the current RTL is not signed off by the definition of
the requirements until ``make signoff``, with this round added, runs
from an empty build folder and passes.

The project's own checks then ran on ``base_eco3`` (``FLOW_VARIANT=base_eco3``):
``make checks-final`` passed (SLVT share 10.8%), ``make check-views``
passed (65,763 instances linked), and ``make clock-report`` failed
DR13's plan targets: insertion 357.6 ps at SS against 350 ps,
port-register skew 47.9 / 37.1 / 32.7 ps at SS / TT / FF against 30 ps.
