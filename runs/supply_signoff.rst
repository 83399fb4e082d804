.. ====================================================================
.. supply_signoff.rst
.. Whole sign-off of the rebuild with its supplies connected
.. ====================================================================

=============================================================
Run record: whole sign-off of the rebuild, supplies connected
=============================================================

1. Run
======

The routed layout of the rebuild (record "Sign-off run from a clean
checkout", sections 2 to 5: current RTL, flow of commit f3418f8,
detailed route with no violation) failed ``signoff``'s grid check,
because the clock tree step had left the supply pins of its 982 buffers
on no net, and its IR analysis could not run. The clock tree step has
connected them since (commit da4f6ac), but the ECO stage, which was to
carry the routed layout to sign-off, does not end (record "ECO stage on
the routed layout of the rebuild"). So the supplies were connected on
the routed database by a stage of their own, ``make connect-supplies``
(commit dece984), which writes the variant ``base_supply``:

.. code-block:: text

   [INFO FLW-0952] supplies: 1964 supply pins on no net before
   [INFO FLW-0950] supplies: 982 dont-touch cells released for global_connect, 0 supply pins on no net

The stage changes no shape: the buffers sit on the rows' rails, and the
GDS and the netlist of signals are copied from ``base``. The stage
fails when a supply pin stays on no net; its count is seen to find the
1,964 pins of the bad input above.

``signoff run signoff/mau_cluster.toml -D variant=base_supply -j 6
--record`` then ran in the project's checkout (commit dece984, with the
testbench of b39bb40), beside the flow's detailed routing at eight
threads.

2. Result
=========

The run took 45 minutes and ended:

.. code-block:: text

   SIGNOFF OPEN mau_cluster (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that failed stands in ``signoff/pending``. Against the run on
the same layout before the supplies were connected (record "Sign-off run
from a clean checkout", section 6), grid, ir and gatesim now pass:

============ ============================== ====================================
Check        Before (``base``)              Now (``base_supply``)
============ ============================== ====================================
grid         fail: 1,964 supply pins on no  pass, 7 of 7
             net
ir           error                          pass: 1.98% on VDD, 2.61% on VSS at
                                            73.5 mW (limit 3% per rail)
gatesim      22 of 24: ``test=models`` at   pass, 24 of 24
             seed 2 on both netlists
lock         not applicable (clone)         pass
============ ============================== ====================================

The gatesim miss was the testbench's aim in case ``core_reset_at_ack``
(same record, section 8), fixed in commit b39bb40. The open checks keep
the figures of that run, since the supply pins change no timing:

============ =============================================================
Check        Figure
============ =============================================================
slack        setup −16.65 ps at SS (6 of 16,477 endpoints, −34.9 ps in
             all, ``g_block[0]`` ``width8[1]`` to ``req_row[5]``); hold
             −47.7 ps at FF (178 endpoints), −34.7 ps at TT (54), −9.6 ps
             at SS (6, ``scan_in[18]`` to ``g_block[7]`` ``read_word[31]``
             SI), in both modes
clocks       port-register skew 116.0 ps at SS (142 of 450 over 45.5 ps),
             83.0 ps at TT (138), 65.9 ps at FF (137), latest
             ``u_egress.e_action_data[14]``; clock slew at TT 117.6 ps on 16
             of 7,347 pins (limit 60 ps)
electrical   15 scan outputs meet logic with no buffer; slew and
             capacitance pass
============ =============================================================

drc (3 of 3, on 113 of 561 windows), lvs, routing, power, equiv, rtl,
crossings, coverage (100% lines and branches), mutants (100% all, 95%
control) and the rest pass. The figures written to ``runs/signoff.csv``:
51,696 cells at synthesis, cell area 8,914.3 µm², wire 799,326 µm,
73.46 mW, 33,672 timed endpoints.

3. Hand-off views
=================

``make views-only FLOW_VARIANT=base_supply`` wrote the views in 17.6
minutes, and ``make check-views`` read every one back in 8.9 minutes
more: the GDS (324 × 162 µm, no shape on M8, M9, V7 to V9 or Pad), the
LEF against the netlist (543 pins, 64,807 instances linked), and the
Liberty, netlist, SPEF and SDC of both modes at each corner, all
without a warning. OpenSTA on the views gave, for the ``func`` mode,
setup −16.6 ps and hold −9.0 ps at SS, hold −34.7 ps at TT and −47.7 ps
at FF, in line with ``signoff``. The LEF abstract and the three Liberty
models are committed in ``views/`` and named under ``[[rebuilt]]``.
The comparison of the timing model with flat timing (``make
compare-model``) was not run on these views.

4. Own checks, clock report and model comparison
================================================

The project's own checks on the final database and GDS of
``base_supply`` (``make checks-final``) pass: the four-state reset
simulation, the scan shift simulation through the 24 chains (7,347
flip-flops, 955 shift cycles), the GDS layer check (no shape on M8, M9,
V7 to V9 or Pad), the SLVT share (9.4% of 64,795 instances) and the
floorplan check (utilization 51.47%, keep-outs, pin sides, macro pairs,
chains of 89 to 316 flip-flops, layers M2 to M7).

``make clock-report`` fails on DR13, as on the second pass:

.. code-block:: text

   insertion delay          445.5 ps  target 350.0 ps
   port register skew       139.7 ps  target 30.0 ps
   clock_report SS: FAIL
   port register skew       101.8 ps  target 30.0 ps      (TT)
   port register skew        81.9 ps  target 30.0 ps      (FF)

``make compare-model`` compared the SS and FF models with flat timing of
the routed layout. Setup, hold, insertion and the late clock-to-output
arcs agree within 5 ps (the late ``e_*`` outputs by up to 2.6 ps at SS and
2.9 ps at FF). The early clock-to-output differs, because the model
holds one delay, the latest: ``e_*`` by up to 23.0 ps at SS and 11.5 ps at
FF, and ``cfg_*`` outputs by 10.9 ps at SS, so the comparison ends with
"MODEL COMPARE FAIL: 3 rows beyond 5.0 ps". The integration notes give
these figures as the hold margin that the stage keeps at those outputs
(section 5 there). On the second pass's views the same rows differed by
17.7 and 9.4 ps.
