.. ====================================================================
.. trial_placement.rst
.. First placement of the full design at 1.1 GHz
.. ====================================================================

===================================================
Run record: trial placement (flow variant ``base``)
===================================================

1. Run
======

The first RTL with twelve blocks (commit 0a9e5bc, with the fixes of the
following hour) was synthesized at SS, scan-replaced, floorplanned at 46%
and placed with timing repair at SS, with scan flip-flops, clock gates, 5%
OCV, 10% on the macro and 27 ps of setup uncertainty, and ideal clocks.
The run took 59 minutes at 8 threads, 31 of them in timing-driven global
placement.

2. Result
=========

The stage report (``make report-place``) gave the lines below.

.. code-block:: text

   instances 52313 cells + 12 macros = 52325, scan flops 6802, taps and fill 5960
     L    12665   24.2%
     R    36070   68.9%
     SL    3578    6.8%
   corner slow  setup WNS    69.67 ps  TNS       0.00 ps  hold WNS    -4.20 ps
   corner fast  setup WNS   194.25 ps  TNS       0.00 ps  hold WNS   -10.56 ps
   P7 hit select and ALU          69.67  g_salu[1].u_salu.operand6[21] -> g_salu[1].u_salu.write_word[104]
   P11 merge and east regs       203.20  g_block[6].u_block.lane_high[3] -> u_egress.e_action_data[234]
   East outputs                  214.61  u_egress.e_action_data[141] -> e_action_data[141]
   West inputs                   122.90  w_valid -> u_ingress.valid1

The worst path is the ALU's P6 to P7 step: operand, a 32-bit add or
compare, the result select and the lane insert into the 128-bit write
word. It closes with 70 ps to spare. The P11 merge, built as an OR tree
after the select and rotation ahead of the P10 register, has 203 ps, near
the plan's estimate of 250 ps, so the spare pipeline stage is not needed
(review finding DR9). Hold is repaired after the clock tree and is not
judged here.

3. Decision
===========

The floorplan, the pipeline and the flow settings were kept. The RTL
changes that followed (handshake rules, refusals, assertions) touched no
timing path of note, and the placement was repeated on the candidate RTL for the freeze
(run record of the placement of the freeze candidate).
