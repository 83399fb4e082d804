.. ====================================================================
.. core_reset_drop.rst
.. Register access dropped after a core reset, layout and sign-off
.. ====================================================================

=====================================================================
Run record: register access dropped after a core reset, new layout
=====================================================================

1. Cause and fix
================

A register access still in flight at a core reset was accepted again
after the reset and decoded against the reset configuration, in which
every block is off. A stateful lane write to lanes 0 to 2 then loaded
``STAGEn``, and a lane-3 write loaded ``STAGE3`` and wrote the whole
staged word over the stateful word (design review, DR22). The core side
of the register port (``mau_regs``) now drops every request that it
sees in reset or at the first five edges at which it runs after the
reset: done rises once, the read data is 0 or the data of a service
finished before the reset, and nothing is written (interface
specification, section 7.1; models specification, rule H8). The change
adds three registers and a three-bit counter (commit 4cca364).

============================================ ================ ================
Check                                        Before (baadc18) After
============================================ ================ ================
``tb/run.sh``, run ``core_reset``            FAIL, 848 errors PASS
Case ``core_reset_lane_write``, 296 reset    228 of 294       all pass
moments                                      rounds fail
Handshake model, no error found              165,952 states   18,247,452
                                                              states
Handshake model without the drop             −                fails, as it
                                                              must
============================================ ================ ================

The bench ran with the previous ``mau_regs.sv`` in place of the current
one; the figures before are from that build. ``signoff run --only
lock,design,bench,coverage,mutants`` on the current RTL passed all five
checks: lines 512 of 512 and branches 131 of 131 covered, 30 of 30
mutants and 20 of 20 control mutants caught.

2. Flow
=======

The RTL change needs a new layout. The flow ran in a clean clone of
commit 4cca364 with an empty build folder, the environment emptied as in
CI, at eight threads, from 19:30:48 to 21:20:36 UTC (1 h 50 min).

================================= ================================================
Step                              Result
================================= ================================================
synthesis                         51,497 cells (1 min 2 s)
global placement                  8 min 32 s
clock tree                        setup −10.79 ps, hold +2.72 ps (9 min 16 s)
global route                      843,981 µm, no overflow; setup −27.26 ps, hold
                                  −18.56 ps (hold repair at its buffer cap,
                                  2,069 buffers, RSZ-0060) (31 min 2 s)
detailed route                    750,457 µm, 0 violations (38 min 14 s)
final report (extracted)          setup −55.10 ps, TNS −2,071 ps, hold −20.06 ps
================================= ================================================

The setup misses after routing are the west inputs into their first
registers (``u_ingress`` ``key1``, ``operand1``, ``sidx1``, ``profile1``),
whose hold buffers, up to 14 on one path, the hold repair after global
routing had added. The port-register analysis (``make port-branches``)
on the routed layout puts those registers up to 55.7 ps over the mean
clock arrival of 303.7 ps, 83 of 407 over the 45.5 ps limit, behind one
clock net:

.. code-block:: text

   clkbuf_3_2_0_clk_core_regs/Y    arrival 270.9  slew  54.8
   clkbuf_leaf_21_clk_core_regs/A  arrival 313.9  slew 143.0
   clkbuf_3_7_0_clk_core_regs/Y    arrival 256.1  slew  48.4
   clkbuf_leaf_85_clk_core_regs/A  arrival 259.8  slew  49.2

The driver sits at x = 70.7 µm and its 19 loads span x = 4 to 122 µm;
its wire to the ten leaves at the west edge takes 40 to 46 ps, against
4 ps for the east counterpart. The late clock made the hold window of
those inputs late, hence the hold buffers, hence their setup.

3. ECO stage
============

The first round at the flow of commit 4cca364 stopped after its
detailed route: one hold buffer of the ECO's own hold loop, inserted in
front of ``u_ingress`` ``sidx1[11]`` at the west edge, was left off its
site, the route kept two shorts with that flip-flop to its last
iteration, and the fill check stopped the stage (DPL-0006, DPL-0033).
The loop's buffers are now placed again with every other cell held
(commit 35a384a); on the stopped round's placed database this moved the
buffer by 0.5 µm and the placement check passed.

The ECO gained a third clock edit for the west leaves
(``ECO_CLOCK_CLONE``, commit 9ddd52d), used in the second round: a
clock buffer whose wire from its driver delays late port registers by
20 ps or more (``ECO_CLOCK_WIRE``) is moved to a copy of the driver,
placed among the slow buffers and driven from the driver's input net.
Hold buffers in front of input paths that then miss setup are taken out
while the endpoint's hold slack, less the buffer's fast delay, stays at
the hold margin. A trial on the flow's routed database, up to the
repair, copied ``clkbuf_3_2_0`` for its ten west leaves (wire 39.6 to
45.7 ps) and ``clkbuf_3_5_0`` for one, and took out 230 hold buffers:
setup on estimates went from −73.64 ps after the copy to −26.86 ps.

Both rounds ran in a clean clone of the current flow, seeded with the
flow's routed ``base`` above, at eight threads. The first round ran at
commit 35a384a from 22:14:57 to 23:01:40 UTC, the second at commit
966358a from 23:19:06 to 00:09:11 UTC (a first try of the second round
stopped in its repair with EST-0104, since taking the hold buffers out
had left the parasitics mixed; they are now estimated again after it),
and ``make views-only`` took 6 min.

================================== ====================== ======================
Figure                             Round 1 (base_eco)     Round 2 (base_eco2)
================================== ====================== ======================
Port registers, extracted, before  302.3 to 377.4 ps,     298.2 to 362.6 ps,
the edits (FLW-0921)               mean 319.0 ps          mean 314.5 ps
Clock edits                        6 delay buffers        2 buffers copied (10
                                   bypassed               and 4 loads), 119 hold
                                                          buffers taken out
Repair on estimates: setup, hold   +11.83 ps, +9.55 ps    +4.25 ps, +10.09 ps
Cells changed, nets rerouted       919, all (new global   994, all (kept guides)
                                   route)
Detailed route                     37,423 to 0            37,390 to 0
                                   violations             violations
Final report: setup, hold          −6.22 ps, +1.47 ps     +2.47 ps, +9.64 ps
================================== ====================== ======================

.. image:: images/core_reset_drop_routed.png

The placement of the current RTL is drawn in
``images/core_reset_drop_placed.png``.

4. Sign-off
===========

The hand-off views were written on ``base_eco2``, the three Liberty
models copied into ``views/`` (the LEF abstract came out byte for byte
as committed), and ``signoff run signoff/mau_cluster.toml -D
variant=base_eco2 -j 8 --record --out build/signoff/full`` ran in the
clone from 00:16:39 UTC:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 275 s
   PASS  clocks       16 of 16 items passed, 459 s
   PASS  routing      6 of 6 items passed, 648 s
   PASS  ir           2 of 2 items passed, 721 s
   PASS  gatesim      24 of 24 items passed, 837 s
   PASS  drc          3 of 3 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 1013 s
   figures: bench_lookups_per_cycle=1 bench_key_to_result_cycles=11 synth_cells=51485
     die_area_um2=52488 core_area_um2=50407 cell_area_um2=9105.5 wire_length_um=7.4913e+05
     power_mw=73.745 period_ns=0.909 setup_slack_ns=0.004381 hold_slack_ns=0.008617
     timed_endpoints=33692 exceptions=14 excepted_endpoints=344 max_delays_ns=0.909
   SIGNOFF PASS mau_cluster: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

============================================ ============================ ============================
Figure                                       Release 1.0 (f13baf3)        This layout
============================================ ============================ ============================
Setup, SS / TT / FF                          +21.36 / +116.8 / +162.1 ps  +4.38 / +92.5 / +138.0 ps
Hold, SS / TT / FF                           +23.2 / +13.4 / +7.09 ps     +14.7 / +13.4 / +8.62 ps
Port registers from the mean, SS / TT / FF   31.3 / 34.3 / 37.2 ps        26.9 / 23.6 / 23.1 ps
Clock-pin slew at TT (limit 60 ps)           42.6 ps                      46.2 ps
Data slew at SS (limit 320 ps)               267.8 ps                     261.7 ps
IR drop VDD / VSS (limit 3%)                 1.97 / 2.40%                 2.02 / 1.99%
Power (TT, workload)                         73.3 mW                      73.7 mW
Wire                                         743,979 µm                   749,130 µm
Cell area                                    8,953.4 µm²                  9,105.5 µm²
============================================ ============================ ============================

The port-register limit is 45.5 ps. The worst setup path is ``w_key[14]`` into ``u_ingress`` ``key1[14]``,
the worst hold ``scan_in[17]`` into ``g_block[7]`` ``read_word[35]``.
``runs/signoff.csv`` was rewritten with these figures.

The project's own checks then ran on the same layout: ``make
checks-final`` passed (reset simulation, scan shift through 24 chains
and 7,352 flops, GDS layers, SLVT share 10.4%, floorplan and scan
check), ``make check-views`` passed (66,956 instances linked, every
corner and mode read without a warning), and ``make clock-report``
failed DR13's plan targets, as on every earlier layout: insertion
351.7 ps at SS against 350 ps, port-register skew 39.8 / 33.9 / 30.9 ps
at SS / TT / FF against 30 ps.

``.ci/run`` on a clean clone of commit 966358a passed with 11 of 11
steps in 18 min 19 s, run at the lowest priority beside the second ECO
round.

5. Not done
===========

- ``make signoff`` was not run as one invocation from an empty build
  folder on this RTL: the flow, the two ECO rounds and the sign-off ran
  as the steps of its recipe, in two clones, with the recipe's own
  arguments, and the first round's flow was fixed between the steps
  (sections 3). A run from nothing would repeat the flow's stages by
  checksum, as every earlier rebuild at eight threads did, but that
  was not checked here.
- ``make compare-model`` was not run on the new views, so the timing
  model's early outputs (up to 15.3 ps before the model on the release
  layout) are not measured on this layout. The integration notes'
  port timing figures are those of release 1.0's layout.
- The window of five edges is one edge longer than the handshake model
  needs (four); a four-edge window is not told apart by the bench,
  since a synchronizer never resolves late in simulation.
- The ``stale`` mark is redundant behind the window: the model with it
  left out, and ``signoff``'s mutant proof (stale stuck at 0), find no
  difference. It stays as written.
