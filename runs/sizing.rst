.. ====================================================================
.. sizing.rst
.. Block count from the trial syntheses
.. ====================================================================

========================================
Run record: block count (``NUM_BLOCKS``)
========================================

1. Run
======

The same RTL was synthesized at SS with ``NUM_BLOCKS`` of 10, 12 and 14
(flow variants ``blocks10``, ``base`` and ``blocks14``, within eight
minutes of each other), and the floorplan script was run for 12 and 14
blocks. Runs at 11 and 13 blocks were made on an earlier RTL with about
1,000 more flip-flops and are not compared.

2. Result
=========

The counts are listed below. Placed instances exclude taps, fill and decap.

========== ================== =============== ==================================
Blocks     Cells at synthesis Macro row       Placed instances
========== ================== =============== ==================================
10         44,288             not run         about 45,000 (estimate)
12         51,252             fits, 17.98 µm  52,313 (trial), 51,887 (5d3c34b)
14         59,092             fits, 13.88 µm  about 60,000 (estimate)
========== ================== =============== ==================================

A block costs about 3,700 cells. Placement added 2% to the synthesized
count at 12 blocks, and the clock tree and hold repair are expected to add
another 2,000 to 3,000.

3. Decision
===========

``NUM_BLOCKS`` stays at 12, and the choice is open to review. Of the
counts measured on one RTL, 12 blocks give 51,887 placed instances, 3.8%
over 50,000. An estimate for 11 blocks, interpolated at about 47,800 cells
and 48,900 placed instances, comes nearer by about 750 instances, and
stays nearer once the clock tree and hold repair are added. It was not
taken, because an odd count leaves one macro without a partner in the row
of facing pairs, with a channel that serves a single macro, and because
the bench and the floorplan were built and checked at 12. The count was not
cut to 10, which misses 50,000 by more than 12 does.
