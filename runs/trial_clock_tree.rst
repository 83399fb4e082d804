.. ====================================================================
.. trial_clock_tree.rst
.. First clock tree on the trial placement
.. ====================================================================

====================================================
Run record: trial clock tree (flow variant ``base``)
====================================================

1. Run
======

The stock tree builder was run on the trial placement (an RTL before the
freeze), followed by the flow's post-tree step, which reads the SDC again
so that the port budgets follow the tree. The run was a trial of the
stage, not of the current RTL.

2. Result
=========

The tool's reports gave the lines below.

.. code-block:: text

   cts final report_wns          wns max -229.23
   cts final report_tns          tns max -30775.12
   max slew violation count 6920
   Clock clk_core
    397.31 source latency u_ingress.profile1[0]$_DFF_P_/CLK ^
   -174.22 target latency u_regs.g_block[11].u_cfg1_gate.u_icg/CLK ^
    245.45 setup skew

3. Diagnosis
============

Three causes show in the reports. The clock gates sit early in the tree,
174 ps from the root, while the registers after them and the ungated
registers reach 397 ps, so the tree is unbalanced by about 220 ps between
a gate and its neighbours, and every path launched late and captured at a
gate loses that much. The insertion delay of 397 ps misses the 350 ps
target (review finding DR13). The 6,920 slew violations are the unbuffered
scan-enable net (run record of the placement of the freeze candidate).

4. Global route
===============

A global route of one of the trial tree databases, started at the routing
stage of the flow, gave the lines below. The grid script was changed
shortly before, to M6 straps at a pitch of 4.32 µm over the macro row,
because an earlier attempt had overflowed where M6 is the only horizontal
layer over the macros. Whether this database carried the old or the new
grid was not established, so the figures show only that the trial
placement can be routed globally at that density. Timing repair after
global routing had not finished when this record was written, and its
slack was not read.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1107097        307604           27.78%             0 /  0 /  0
   M3             1419169        377538           26.60%             0 /  0 /  0
   M4             1052555        255581           24.28%             0 /  0 /  0
   M5             1240924        219892           17.72%             0 /  0 /  0
   M6              916244        259187           28.29%             0 /  0 /  0
   M7              450636         31036            6.89%             0 /  0 /  0
   Total          6186625       1450838           23.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 953929 um

5. What follows
===============

The next tree must hang the gated branches at the depth of the ungated
ones, estimate the clock wire from M5 as the plan says, and run after the
scan-enable net is buffered. Routing was started on this database only to
measure its run time and congestion, and its figures do not stand for the
design.
