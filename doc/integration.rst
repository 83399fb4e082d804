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
seven-layer stack (M1 to M7) with the views listed in section 5. The stage
must route nothing over the block on M1 to M7 and has no M8 or M9.

2. Pins and budgets
===================

The pins lie on three edges. The budgets below are those of the block's
sign-off, counted from the mean clock arrival at the block's registers.

========== ===================================== =================================
Edge       Pins                                  Budget at the block boundary
========== ===================================== =================================
West       ``w_*``, upper part of the edge       arrive by 590 ps after the edge
East       ``e_*``                               leave 410 ps before the next edge
South      ``cfg_*``                             2.5 ns in and out on ``clk_cfg``
South      clocks, resets, ``scan_*``            see section 3
========== ===================================== =================================

Every input was timed with a ``BUFx2_ASAP7_75t_R`` driver and every output
with a 5 fF load. The stage must drive and load the pins no worse.

3. Clocks, resets and scan
==========================

``clk_core`` enters at the middle of the south edge and ``clk_cfg`` in the
south-west. The two clocks are asynchronous, and the block synchronizes
every crossing itself. The stage must balance its own clock tree to the
block's insertion delay, which the timing model gives. Both resets are
asynchronous at the pins and are synchronized inside the block. Each must
be held low for at least 4 cycles of its clock with the clock running.

In scan shift, ``scan_en`` is 1 and both clocks run at 10 ns. Chain *i*
runs from ``scan_in[i]`` to ``scan_out[i]``. Chain lengths and the clock
of each chain are listed in the plan, section 4.5.

4. Register access
==================

A register access rides the first beat that leaves its target free. A
stateful access needs three consecutive beats without an operation of the
owning ALU, and a table read or lane-3 write of a way or action block a
beat without its profile. An access that finds no such beat in 1,024
core cycles is cancelled and sets ``STATUS.ACCESS_TIMEOUT``. Software
then stops the traffic that held it off (by disabling the ALU or moving
the profile) and retries. Software performs cuckoo moves with table
writes, makes every role change through off, and moves a stateful block
to another ALU or bank through off.

5. Hand-off views
=================

``make views`` writes the views below from the routed database.

============ =======================================================
View         Content
============ =======================================================
GDS          Routed and filled layout, no shape on M8, M9 or their vias
LEF          Abstract with pins and obstructions on M1 to M7
Liberty      Timing model per corner (SS, TT, FF), each written in its own
             session from an SDC without ``set_driving_cell``
Netlist      Final Verilog netlist with scan
SPEF         Parasitics per corner
SDC          Constraints per mode (``func``, ``shift``)
============ =======================================================

Timing figures in the Liberty views rest on the macro's typical-only
timing view and are estimates at SS and FF.
