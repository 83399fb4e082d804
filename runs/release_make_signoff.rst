.. ====================================================================
.. release_make_signoff.rst
.. Release make signoff from an empty build folder (commit f13baf3)
.. ====================================================================

=================================================================
Run record: release make signoff from an empty build folder
=================================================================

1. Run
======

``make signoff`` ran once, as one invocation, in a clean clone of commit
f13baf3 whose build folder was a link to a new, empty folder. The
environment was emptied as in CI (``env -i`` with ``PATH``,
``FLOW_HOME``, ``PYTHON_EXE`` and an empty ``HOME``), and the flow kept
its eight threads (``NUM_CORES`` of ``flow/config.mk``, ``THREADS`` 8 of
the Makefile) on the 15-core machine, with no other run beside it. It
started at 05:07:59 UTC and ended at 08:47:09 UTC:

.. code-block:: text

   real    219m9.961s
   user    1077m33.645s
   sys     34m15.072s

The recipe's steps, timed by their logs' dates and ``Elapsed time``
lines:

============================== =========== ==================================
Step                           Time        Result
============================== =========== ==================================
platform, synthesis, floorplan 3 min       synthesis 57 s
placement (global, resize, dp) 14 min      global placement 7 min 10 s
clock tree                     9 min 44 s  setup +0.58 ps, hold +8.36 ps
global route                   23 min 20 s 841,213 µm, no overflow
detailed route                 40 min 4 s  0 violations after 9 iterations
fill, GDS, final report        6 min 30 s  setup −32.62 ps, hold −4.68 ps
ECO round 1 (new global route) 50 min      setup +3.42 ps, hold −1.83 ps
ECO round 2 (kept guides)      42 min      setup +21.36 ps, hold +5.99 ps
``make views-only``            5 min       abstract, netlist, SS/TT/FF, modes
``signoff run --record``       15 min 27 s SIGNOFF PASS, 28 passed
``make checks-final``          about 2 min all PASS
``make clock-report``          about 2 min FAIL (DR13 plan targets)
``make check-views``           3 min 29 s  PASS
============================== =========== ==================================

The slack figures are each step's final report at SS on the extracted
layout (setup) and its worst hold over the corners. The target ended
with ``signoff: judged variant base_eco2, status 1`` and make's exit
status 2, because the clock report, one of the project's own checks,
fails DR13's plan targets (section 4). Every step after the ECO ran to
its end.

2. The layout against the one signed off before
===============================================

The layout that commit 33dc6c4 signed off had been built in three clean
clones with seeded build folders (record "M6 capacity at global
routing, scan-chain ends, fifth make signoff", section 7). This
invocation built the same layout from nothing:

- Database checksums equal those of that build for every stage from
  synthesis through the clock tree (``1_2_yosys.v`` a5fb8e87209a…,
  ``3_5_place_dp`` 1c59a125650f…, ``4_cts`` 69998367c5d7…).
- After global routing the guides are equal (``route.guide``
  879b4b294417…), the step's log equals the earlier one line for line
  (times and paths aside, 841,213 µm of wire), and the database differs
  only in the order of a few records (40 bytes shorter), as a
  from-nothing clone had shown before. The detailed route's log has the
  same violations per iteration and wire (741,979 µm); the flow's final
  report equals the earlier one line for line.
- The two ECO rounds' logs equal those of the earlier rounds line for
  line (round 1: 766 cells changed, wires of 914 nets removed, 37,772 to
  0 violations in 9 iterations; round 2: 37,546 to 0 in 9 iterations).
- ``signoff``'s report (``report.json``, 1,270 fields) differs from the
  earlier sign-off's only in the seconds per check, the output paths and
  the checksums of ``6_final.odb`` and ``6_final.gds``. ``runs/signoff.csv``
  was rewritten with the same figures (no change in the checkout).
- The LEF abstract and the three Liberty models that ``make views-only``
  wrote are byte for byte those committed in ``views/``, which
  ``signoff``'s ``rebuilt`` check confirmed (4 of 4).
- ``make picture-routed FLOW_VARIANT=base_eco2`` on this build drew a
  picture with no pixel different from ``images/release_routed.png``
  (ImageMagick ``compare -metric AE``: 0), which therefore stands for this
  run too.

.. image:: images/release_routed.png

3. Sign-off
===========

``signoff run signoff/mau_cluster.toml -D variant=base_eco2 -j 8
--record --out build/signoff/full``, as the recipe runs it:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  crossings    7 of 7 items passed, 91 s
   PASS  electrical   13 of 13 items passed, 196 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  slack        36 of 36 items passed, 198 s
   PASS  corners      11 of 11 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  macros       7 of 7 items passed, 319 s
   PASS  coverage     3 of 3 items passed, 321 s
   PASS  constrained  19 of 19 items passed, 378 s
   PASS  clocks       16 of 16 items passed, 379 s
   PASS  exceptions   3 of 3 items passed, 379 s
   PASS  sdc          23 of 23 items passed, 379 s
   PASS  bench        16 of 16 items passed, 395 s
   PASS  power        4 of 4 items passed, 453 s
   PASS  routing      6 of 6 items passed, 503 s
   PASS  gatesim      24 of 24 items passed, 654 s
   PASS  ir           2 of 2 items passed, 702 s
   PASS  rtl          6 of 6 items passed, 788 s
   PASS  drc          3 of 3 items passed, 858 s
   PASS  mutants      2 of 2 items passed, 878 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_cycle=1 bench_key_to_result_cycles=11 synth_cells=51696
     die_area_um2=52488 core_area_um2=50407 cell_area_um2=8953.4 wire_length_um=7.4398e+05
     power_mw=73.292 period_ns=0.909 setup_slack_ns=0.021361 hold_slack_ns=0.007091
     timed_endpoints=33672 exceptions=14 excepted_endpoints=344 max_delays_ns=0.909
   SIGNOFF PASS mau_cluster: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The ``lock`` check is not applicable in a clone, which holds no locked
limits outside the repository; the limits it would compare are those in
``signoff/``, which the other checks apply.

Figures (equal to those of the sign-off at 33dc6c4): setup +21.36 ps at
SS, +116.8 ps at TT, +162.1 ps at FF; hold +23.2 ps at SS, +13.4 ps at
TT, +7.09 ps at FF; every one of 450 port registers within 31.3 ps of
the register mean at SS (34.3 ps at TT, 37.2 ps at FF; limit 45.5 ps);
clock-pin slew 42.6 ps at TT; data slew 267.8 ps at worst; IR drop 1.97%
on VDD and 2.40% on VSS at 73.3 mW; cell area 8,953.4 µm²; wire
743,979 µm.

4. Own checks and views
=======================

.. code-block:: text

   RESET 4STATE PASS: no control output unknown after the core, cfg and joint resets
   SCAN SHIFT PASS: 24 chains, 7347 flops, 955 shift cycles, longest chain 316
   GDS LAYERS PASS: no shape on M8, M9, V7, V8, V9, Pad in build/flow/results/asap7/mau_cluster/base_eco2/6_final.gds
   PASS slvt share     9.1% (5964 of 65388 instances without macros, taps, fill and decap; limit 35%)
   PASS utilization    51.54% of 50407 um2 core (cells, taps, macros; target 46%, window 45 to 62%)
   PASS scan chains    24 chains (clk_cfg 1, clk_core 23), 7347 flops, lengths 89 to 316 (limit 400)
   FAIL insertion 366.9 ps over 350.0 ps
   FAIL port register skew 44.0 ps over 30.0 ps
   clock_report SS: FAIL
   FAIL port register skew 41.1 ps over 30.0 ps
   clock_report TT: FAIL
   FAIL port register skew 41.0 ps over 30.0 ps
   clock_report FF: FAIL
   func at FF: worst setup slack 160.6 ps, hold 7.9 ps
   VIEW CHECK PASS: FF: Liberty, netlist, SPEF and the func SDC read without a warning
   shift at FF: worst setup slack 817.7 ps, hold 10.5 ps
   VIEW CHECK PASS: FF: Liberty, netlist, SPEF and the shift SDC read without a warning

``make check-views`` read every view back (the GDS in KLayout, the LEF
and netlist in OpenROAD, each corner's Liberty, SPEF and each mode's SDC
in OpenSTA) and passed at every corner and mode. The clock report's
misses are DR13's plan targets (insertion 350 ps at SS, port-register
skew 30 ps), tighter than the locked limit that ``signoff`` holds
(45.5 ps from the register mean, met); they stay listed as missed.

5. Timing model against the routed block
=========================================

After the invocation, ``make compare-model`` (about 1 min 20 s) on the
same build compared the Liberty models that it wrote with flat timing of
the routed netlist and its SPEF at SS and FF. Both sides get the same
plain constraints (ports at the clock edge, 5 fF on outputs, no driver,
derate or uncertainty); a row agrees when every port of its group is
within 5.0 ps. Each figure is the worst over the group's ports, in ps:

.. code-block:: text

   Figure                         Corner     Model      Flat  Max diff    Ports  Verdict
   w_* setup                      SS         -82.2     -82.2       0.0      105  agrees
   w_* hold                       SS         251.7     251.7       0.0      105  agrees
   rst_core_n setup               SS        -258.5    -258.5       0.0        1  agrees
   e_* clock to output, late      SS         483.3     484.2       2.4      302  agrees
   e_* clock to output, early     SS         472.7     460.0      15.3      302  differs: 302 over 5.0 ps, 0 not modelled
   cfg_* input setup              SS          77.1      77.1       0.0       50  agrees
   cfg_* input hold               SS          66.8      66.8       0.0       50  agrees
   rst_cfg_n setup                SS         -74.2     -74.2       0.0        1  agrees
   cfg_* output, late             SS         328.6     328.9       1.0       33  agrees
   cfg_* output, early            SS         321.4     311.7      10.9       33  differs: 33 over 5.0 ps, 0 not modelled
   clk_core insertion, latest     SS         358.3     358.3       0.0        1  agrees
   clk_core insertion, earliest   SS         232.5     232.5       0.0        1  agrees
   clk_cfg insertion, latest      SS         127.2     127.2       0.0        1  agrees
   clk_cfg insertion, earliest    SS         104.0     104.0       0.0        1  agrees
   w_* setup                      FF         -94.4     -94.4       0.0      105  agrees
   w_* hold                       FF         167.9     167.9       0.0      105  agrees
   rst_core_n setup               FF        -179.2    -179.2       0.0        1  agrees
   e_* clock to output, late      FF         296.3     297.2       2.0      302  agrees
   e_* clock to output, early     FF         295.8     288.7       9.1      302  differs: 298 over 5.0 ps, 0 not modelled
   cfg_* input setup              FF          30.3      30.3       0.0       50  agrees
   cfg_* input hold               FF          54.0      54.0       0.0       50  agrees
   rst_cfg_n setup                FF         -56.3     -56.3       0.0        1  agrees
   cfg_* output, late             FF         171.9     172.2       0.9       33  agrees
   cfg_* output, early            FF         168.6     164.4       4.8       33  agrees
   clk_core insertion, latest     FF         234.9     234.9       0.0        1  agrees
   clk_core insertion, earliest   FF         152.9     152.9       0.0        1  agrees
   clk_cfg insertion, latest      FF          82.8      82.8       0.0        1  agrees
   clk_cfg insertion, earliest    FF          70.8      70.8       0.0        1  agrees
   MODEL COMPARE FAIL: 3 rows beyond 5.0 ps or not modelled, table build/h_views/compare/model_vs_flat.txt

Input checks and clock latencies agree to the tenth of a picosecond.
Late outputs agree within 2.4 ps: the model's output tables leave out
the block's own wire at the pin. The early outputs differ, as on the
earlier layouts (run record "Hand-off views written and read back"):
``write_timing_model`` gives each clock-to-output arc one delay, the
latest, which serves hold as well, so the earliest output change is up
to 15.3 ps (SS) and 9.1 ps (FF) earlier at ``e_*`` and 10.9 ps (SS)
earlier at ``cfg_*`` than the model says. The comparison fails on those
three rows and stays failing; the integration notes give the stage the
margin (section 5 there).

6. What this run shows
======================

The committed files rebuild the signed-off layout from an empty build
folder in one ``make signoff`` of 3 h 39 min at eight threads, and that
invocation's ``signoff run --record`` gives SIGNOFF PASS with 28 checks
passed and the committed views rebuilt byte for byte. Release 1.0 is
this run's commit, f13baf3. The target's own exit status is a failure
while DR13's plan targets stay missed in the project's clock report.
