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
