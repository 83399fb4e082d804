.. ====================================================================
.. third_full_pass.rst
.. Third pass, with the pipelined readback
.. ====================================================================

=================================================================
Run record: third full pass, RTL with the pipelined readback
=================================================================

1. Run
======

The third pass (flow variant ``pass3``) takes the RTL of commit 5ad054f,
whose register-port readback is pipelined (DR20), through the flow with 8
threads. Against the second pass it changes the following, each for the
reason given in its commit and in run records "Setup by class" and "Unit
regions":

- placement density 0.50 (was 0.62), no timing-driven repair inside
  global placement, and a buffer tree for ``scan_en`` built by location
  after global placement;
- port-register leaves balanced to the mean arrival of all registers, and
  late port leaves moved one level up the tree (never past a clock gate);
- leaf clusters of at most 30 µm;
- repair margins after global routing of 55 ps for setup and 20 ps for
  hold, and slew and capacitance margins of 30% and 25%.

The unit regions are off. Figures are copied from the flow's logs and
reports.

2. Placement
============

The floorplan sized the die from the synthesized area, as it had since
the freeze, and the new registers grew it to 325.08 × 162.54 µm
(52,838 µm², core 320.76 × 158.22 µm at 45.7%), over the locked goal of
52,488 µm². The pass therefore cannot be judged as it stands. The
floorplan now takes the frozen outline (``DIE_OUTLINE``): a floorplan of
the same netlist then gives 324.00 × 162.00 µm at 46.0%, with the same
18.144 µm channels as the second pass. The figures below are of the
larger die, and they are kept because the steps after it were judged on
them.

Global placement took 5 min 49 s and ended at 727,682 µm of wire
(second pass 627,653 µm), with the placer's overflow estimate at 928
(8.6% of the tiles; second pass 761). The resize step added 3.4% of area
(5,212 buffers, most of them on long nets, which the slew margin now
catches). The scan-enable tree has 318 leaf buffers and 12 branches.

Before the repair after placement, setup was -242.9 ps on 178 endpoints,
all on ``u_regs.result``: the new readback registers
(``readback_west`` and ``readback_east``) stood where the OR of their
blocks put them, and the select ahead of ``result`` took the rest. The
repair closed it to its margin:

.. code-block:: text

   worst slack max 35.37        (setup at SS, ideal clocks; second pass +43.78)
   worst slack min -11.10       (hold before the tree)

``.ci/run`` on a clean clone of commit 52bcfe8 rebuilt synthesis,
floorplan and placement with the committed defaults: the flow's sha1
digests of ``3_4_place_resized`` and ``3_5_place_dp`` (39c7ca1c…,
bf8893a7…) equal those of this run. That CI run ended ``ci: 10 passed, 0
failed`` in 35.5 minutes, beside this run.

3. Clock tree
=============

The first attempt stopped at RSZ-3006: the new protection of the tree's
cells had made the clock gates dont-touch too, and the repair could not
buffer a gate's enable. Gates are now left touchable. In the second
attempt the port-register leaves arrived as below before and after the
move of late leaves.

.. code-block:: text

   cts: 39 port register leaves, arrivals 338.5 to 381.5 ps, register mean 331.5 ps
   cts: target 337.5 ps, 37 leaves moved up, 14 port register leaves more than 30 ps after the register mean

Moving a leaf up took 20 to 43 ps off its arrival, but each move also
loaded the upper net, so the leaves moved first lost part of their gain.
No delay buffer was needed, since no port leaf was early. The insertion
delay at SS after the tree was 152.1 to 392.5 ps (second pass, routed:
499.7 ps). The repair after the tree ended at -0.23 ps of setup (one
endpoint) and +4.22 ps of hold, with 4,584 hold buffers (+1.3% of area).

4. Global routing
=================

Global routing needed 21 extra iterations to remove its overflow (second
pass 11) and ended with none, at 1,108,763 µm of wire (second pass
930,221 µm) and 26.8% of the resources used (22.5%). M2 and M3 are the
fullest layers, at 32.2% and 32.9%.

The repair after global routing worked on the global-route parasitics,
with the margins of run record "Setup by class". The first attempt ran
the flow's one repair call for setup and hold together:

.. code-block:: text

   [INFO RSZ-0034] Found 825 slew violations.
   [INFO RSZ-0038] Inserted 1531 buffers in 695 nets.
   [INFO RSZ-0094] Found 891 endpoints with setup violations.
        0* | ... | -318.146 | ... | g_salu\[1\].u_salu.old\[19\]$_DFF_P_/D
     final | ... |   52.062 | ... |  6 | g_block\[5\].u_block.acc_select\[6\]$_DFF_P_/SI
   [INFO RSZ-0046] Found 5129 endpoints with hold violations.
      1010 |       2 |     126 |  0 | +0.6% | -65.883 | -3749.565 | g_salu[0].u_salu.old[5]$_DFF_P_/SI

Global-route parasitics put setup at -318 ps before the repair, where the
tree's placement estimate had -0.2 ps; the worst class was the read word
and stateful word into the ALUs' ``old`` registers (class "read word to
ALU" of run record "Setup by class"). The repair brought setup to
+52.1 ps, 6 endpoints short of the 55 ps margin. Hold repair then met
5,129 endpoints under its 20 ps margin and, in one call with the setup
repair, refused every buffer that would take a setup path under 55 ps:
after 28 minutes and 1,010 passes it had inserted 126 buffers and the
worst hold stood at -65.9 ps. The run was stopped there.

The repair after global routing now runs setup first, to its margin, and
hold second, allowed to spend the setup margin down to zero
(``flow/route.tcl``). The second attempt of the step was started on the
same clock tree.

The second attempt repeated the route (21 extra iterations, no overflow)
and the repair_design pass of the first, and its setup repair stood at
-65.0 ps after 300 passes and -56.8 ps after 1,290 when the session
ended, so the split hold repair has not run yet. Detailed routing, the ECO stage and sign-off of this pass were not
run, and its die is over the frozen outline (section 2), so the next pass
starts from the floorplan.
