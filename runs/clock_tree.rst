.. ====================================================================
.. clock_tree.rst
.. Clock tree settings and their trials
.. ====================================================================

======================================
Run record: clock tree of ``clk_core``
======================================

1. Runs
=======

The tree was built on the trial placement (flow variant ``base``, the RTL
before the freeze) with the builder alone, and measured at once, with no
timing repair. Each trial loaded ``3_place.odb``, ran ``flow/cts.tcl`` up
to the repair, and read the clock arrival at every ``clk_core`` register
at SS with placement parasitics and no derate. The port registers are the
west P1 registers that the ``w_*`` pins reach and the east registers that
drive the ``e_*`` pins (407 registers). The settings that won were then
run in the flow on the placement of the freeze candidate (variant
``freeze_be``, a copy of ``freeze``), with timing repair.

2. Trials
=========

The trials are listed below in the order in which they were made. Each
row keeps the settings of the rows above it.

===================================================== ======== ======== ======== ===================
Setting                                               Min (ps) Median   Max (ps) Port registers (ps)
===================================================== ======== ======== ======== ===================
Stock builder, LVT BUFx12, M5 clock wire              412 (1)  -        553 (1)  not measured
Clock gates clustered by 8 within 40 µm               371      398      467      not measured
SLVT BUFx12, gates clustered as stock (2)             356      414      479      not measured
SLVT, gates 8 / 40 µm, root buffer at the pin         273      322      378      323 to 378
Own buffer for each macro clock pin                   134 (3)  331      379      334 to 379
Branches may cross the macro row                      267      302      347      289 to 347
Port register leaves padded                           267      303      347      325 to 347
===================================================== ======== ======== ======== ===================

(1) With the 5% late derate of the SDC. (2) Compared with the row above
it, not built on it. (3) One macro, hung on a leaf of the clock gates'
branch. From the next row on, only leaves that drive flip-flops alone
count.

The first tree missed the insertion target by 200 ps. A typical register
reached the clock 479 ps after the edge (with derate) through eleven
BUFx12 stages, three of them delay buffers that the builder adds to match
the branch of the clock gates. That branch was the slowest, because the
builder clusters the clock gates as macros, four at a time within
168 µm. The port's
own driver (the BUFx2 of the SDC) drove 80 µm of wire to two root
buffers, 131 ps to the first buffer output. The trunks detoured around
the macro row, which cost 32 ps at the farthest registers.

The fixes, in ``flow/cts.tcl`` and the clock tree section of
``flow/config.mk``, are:

- the gates are clustered by eight within 40 µm, and the buffers are SLVT;
- a root buffer stands beside the ``clk_core`` pin;
- the trunks may cross the macro row (``-no_obstruction_aware``), and
  the buffers that land on a macro are legalized;
- each macro clock pin gets a buffer of its own, a copy of the buffer
  that feeds the nearest register leaf, driven from that buffer's input.
  Hung directly on a tree net, the 25 fF pins slowed the branches below;
- the leaves of the port registers that are over 22 ps early get a BUFx2
  delay buffer in front, in the slowest flavour that keeps them 16 ps
  under the latest leaf.

3. Result on the freeze placement
=================================

The flow's clock tree step on ``freeze_be`` gave the lines below (arrivals
with the 5% late derate).

.. code-block:: text

   [INFO FLW-0905] cts: 64 port register leaves, arrivals 305.0 to 362.5 ps
   [INFO FLW-0906] cts: round 0, 53 delay buffers, arrivals 320.9 to 362.5 ps
   [INFO FLW-0906] cts: round 1, 105 delay buffers, arrivals 340.1 to 362.5 ps
   [INFO RSZ-0038] Inserted 692 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 4500 hold buffers.
   worst slack max 4.11
   worst slack min 8.71

The 692 buffers are the tree of ``scan_en``, which the flow repairs with
the case analysis lifted (run record of the freeze placement, section 3).
The step took 576 s with 8 threads. That database was not routed. The
same settings were then used on the frozen RTL, whose tree, routing and
sign-off are recorded in first_full_pass.rst.
