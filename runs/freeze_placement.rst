.. ====================================================================
.. freeze_placement.rst
.. Placement of the candidate RTL for the freeze
.. ====================================================================

==================================================================
Run record: placement of the freeze candidate (variant ``freeze``)
==================================================================

1. Run
======

The RTL of commit 5d3c34b was taken through ``make place
FLOW_VARIANT=freeze``: synthesis at SS, scan replacement, the floorplan at
46%, the grid, global placement with timing, scan stitching, repair at SS
and detailed placement, with 8 threads. Clocks are ideal, with 5% OCV on
cells and nets, 10% on the macro and 27 ps of setup uncertainty. The stage
report and the layout picture were made from ``3_place.odb``.

2. Result
=========

Synthesis gave 50,708 cells (6,874 flip-flops, 114 clock gates) and
6,171.6 µm² of cell area. The stage report gave the lines below.

.. code-block:: text

   instances 51887 cells + 12 macros = 51899, scan flops 6874, taps and fill 5960
     L    12612   24.3%
     R    36219   69.8%
     SL    3056    5.9%
   cell area 6839.4 um2, utilization 47.3% (cells and macros over the core)
   corner slow  setup WNS    16.49 ps  TNS       0.00 ps  hold WNS    -1.64 ps
   corner fast  setup WNS   192.60 ps  TNS       0.00 ps  hold WNS   -10.16 ps
   P1 west registers             100.05  w_valid -> u_ingress.valid1
   P2 CRC                        260.47  u_ingress.key1[26] -> u_ingress.crc_b[13]
   P3 insertion and request      116.06  u_ingress.profile1[7] -> g_block[7].u_block.req_ce
   M4 macro request              143.06  g_salu[1].u_salu.valid3 -> g_block[3].u_block.u_sram.u_macro/wd_in[4]
   P6 compare and ALU read       123.50  g_block[8].u_block.state5[0] -> g_salu[0].u_salu.old[3]
   P7 hit select and ALU          50.69  g_salu[1].u_salu.operand6[3] -> g_salu[1].u_salu.write_word[95]
   P11 merge and east regs       174.57  g_block[0].u_block.read_word[116] -> u_egress.e_action_data[244]
   East outputs                  212.50  u_egress.e_action_data[136] -> e_action_data[136]

The worst setup path at SS (+16.5 ps) is the table readback, from a
block's readback lane through the 12-way select into ``u_regs.result``.
It carries no lookup and can take a second cycle if it tightens after the
clock tree. The ALU loop keeps 51 ps and the P11 merge 175 ps (DR9).
Hold is repaired after the clock tree.

The floorplan and scan check passed all eight items (utilization 47.67%
with taps, 0 cells in the macro halos, 24 chains of 89 to 295 flip-flops,
SLVT 5.9%).

3. Findings left for the next stage
===================================

The timing report of the placed design lists a maximum-slew violation on
every scan-enable pin (``SE``, about 72 ns of slew against 320 ps). Both
mode SDCs put case analysis on ``scan_en``, and the resizer leaves a net
under case analysis unbuffered, so the 6,874 loads hang on one port. The
flow SDC must leave ``scan_en`` free, so that the net is buffered and shift
paths get hold repair, while the sign-off modes keep their case analysis.
This is fixed before the clock tree of the next run.

4. Figures
==========

The placed figures against the trial placement are listed below.

================================ ================= ======================
Figure                           Trial (``base``)  Candidate (``freeze``)
================================ ================= ======================
Cells at synthesis               not kept          50,708
Placed instances (no taps)       52,313            51,887
Setup WNS at SS                  +69.7 ps          +16.5 ps
Hold WNS at FF before the tree   −10.6 ps          −10.2 ps
Utilization with taps            47.7%             47.7%
SLVT share                       6.8%              5.9%
================================ ================= ======================
