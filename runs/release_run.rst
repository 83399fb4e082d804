.. ====================================================================
.. release_run.rst
.. Second make signoff from a clean checkout
.. ====================================================================

=====================================================
Run record: second make signoff from a clean checkout
=====================================================

1. Run
======

``make signoff`` was started in a clean clone of commit 13704cd with an
empty build folder, at the flow's eight threads on the 15-core machine.
A first start from commit 3698af7 was stopped after nine minutes, in the
floorplan, when the ECO stage was found to stop on a clock gate (record
"ECO stage on the routed layout of the rebuild", section 3), and the
clone was made again from the fix.

While it ran, the checkout was brought forward twice, each time before
any step that reads the changed file: to b39bb40 (the testbench only)
during global placement, and to 70adca0 (``flow/eco.tcl`` only) during
global routing. The flow's stages therefore read the same files as a
clean checkout of 70adca0 would, but the run is not one invocation on a
single commit. It runs beside other runs: the ECO attempts at four and
six threads, a ``signoff`` run at six, and CI, during which its detailed
route was held (SIGSTOP) for 35 minutes.

2. Stages through global routing
================================

Synthesis and placement gave the same databases as the rebuild of commit
f3418f8 (record "Sign-off run from a clean checkout", section 2), down
to the bytes: ``3_3_place_gp`` eda69ccd…, ``3_4_place_resized``
1cb4999f…, ``3_5_place_dp`` 82d375b7…. The clock tree step now connects
the tree's supplies before it marks the tree dont-touch, so its database
differs (b6bece94… against 5c21ff1c…), while its figures are the same:
setup +0.58 ps and hold +7.63 ps after the tree.

The global routing step repeated the rebuild's figures to the last
digit:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 909425 um
   [INFO RSZ-0046] Found 5501 endpoints with hold violations.
       final |       0 |    2062 |            0 |    +0.6% | -53.715 | -2563.701 | g_block[0].u_block.act5$_SDFF_PP0_/SI
   [WARNING FLW-0745] route: hold repair stopped at 3% of the instances in buffers

=================== ========== ===================================
Step                Time (s)   Note
=================== ========== ===================================
Synthesis           46         plus canonicalization
Floorplan to grid   215
Global placement    1,018      timing-driven
Resize              577
Detailed placement  344
Clock tree          1,313
Global routing      3,212      beside the ECO attempt at four threads
=================== ========== ===================================

3. Detailed routing
===================

Detailed routing repeated the rebuild's route exactly: the same
violation count after each of its twelve iterations (41,682, 12,185,
10,619, 877, 88, 40, 33, 32, 32, 1, 1, 0), and the same 799,326 µm of
wire and 804,105 vias. It took 9,041 s, of which about 35 minutes were
spent held while CI ran.

4. Finishing and the ECO stage
==============================

Fill, extraction and the flow's final report repeated the rebuild's
figures: setup −16.65 ps (TNS −34.93 ps) and hold −47.69 ps. The ECO
stage then started on the routed database at eight threads, with the
script of 70adca0 whose third attempt on the rebuild's layout stopped
with DRT-1231 (record "ECO stage on the routed layout of the rebuild",
section 5). Its edits and repair repeated that attempt's figures (setup
+15.53 ps and hold +3.10 ps on estimates, 541 hold buffers, 1,683 cells
changed, the wires of 1,540 nets taken out). The run was stopped as the
stage began its detailed routing, 16 minutes after the final report, at
the end of the working session, so that CI could have the cores; the
views, ``signoff run --record`` and the own
checks of this invocation did not run. ``make signoff`` from a clean
checkout has therefore still not run to its end as one invocation.

5. Supplies of the rebuilt tree
===============================

The clock tree step of this run connected its buffers' supplies itself.
``signoff run -D variant=base --only grid,ir -j 4`` on this run's
``6_final`` (in the run's clone, while its ECO stage went on) passed
both: grid 7 of 7, and IR drop 1.98% on VDD and 2.61% on VSS at 73.5 mW,
the figures of ``base_supply``. The fix in ``flow/cts.tcl`` is therefore
seen to work on a rebuilt database, and ``make connect-supplies`` is
needed only for layouts built before it.
