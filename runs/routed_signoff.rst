.. ====================================================================
.. routed_signoff.rst
.. Run record: whole sign-off of the routed layout, and the ECO on it
.. ====================================================================

===========================================================================
Run record: whole sign-off of the routed layout, and the ECO on it
===========================================================================

1. Run
======

The routed, filled and streamed layout of the second full pass (variant
``base``, run record "Second full pass of the frozen RTL") was judged by
the whole ``signoff`` run, in both modes at SS, TT and FF, and recorded:

.. code-block:: text

   signoff run signoff/mau_cluster.toml -j 6 --out build/signoff/full --record

It started at 20:49 and ended after 2,379 s (drc was the last check to
end). Its figures are the rows of ``runs/signoff.csv``.

2. Verdict and figures
======================

.. code-block:: text

   SIGNOFF FAIL mau_cluster (not signed off): 24 passed; failed: drc, record;
   open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults

drc and record failed only because pending rows of the earlier state
still stood for them ("nothing fails under the pending row: remove the
row"): the deck itself passed its items, and the record was written. The
rows were removed. Check by check:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, crossings, equiv,
         lvs, coverage, macros, power, bench, ir, rtl, gatesim, mutants,
         parasitics, corners, constrained, exceptions, sdc, routing, goals
   OPEN  electrical   slew/func/SS: 352 pins over; worst _52381_/A1 0.4456 ns (at most 0.32)
                      slew/func/TT: 30 pins; slew/func/FF: 19 pins (the same in shift)
                      port_buffers: 24 ports meet logic with no buffer or pad between:
                      scan_out[0] and 23 more
   OPEN  slack        setup/func/SS: -0.075439 ns, g_block[10] version_mask6[3] to pointer[11];
                      47 of 15540 endpoints miss, by 1.185 ns in all
                      hold/func/SS: -0.008406 ns, g_block[5] act6 to u_regs action_bank[0]/SI
                      hold/func/TT: -0.008252 ns, scan_in[6] to a key3 register's SI; 6 endpoints
                      hold/func/FF: -0.018049 ns, scan_in[18] to g_block[7] read_word[107]/SI;
                      54 endpoints (the same three in shift)
   OPEN  clocks       port_skew/func/SS/clk_core: 0.091939 ns (at most 0.04545),
                      g_block[7] read_word[108]/CLK at 0.43, mean 0.3381; 89 of 449 over
                      port_skew TT 0.07589 ns, FF 0.066785 ns (3 of 449 over each)
                      slew/func/TT: 173.79 ps (at most 60), u_regs.u_req_sync first stage; 42 pins
   note  drc: the deck ran on 113 of the die's 561 windows; 100,468 markers lie in
         14 rules that stock blocks break too, and are not judged
   note  mutants: survivor 100 (control), u_regs.rst stuck at 0 in the logic of u_regs.busy

Figures recorded: power 74.23 mW, wire length 820,186 µm, cell area
7,913 µm², core 50,407 µm², die 52,488 µm², setup −75.4 ps, hold −18.0 ps,
31,798 timed endpoints, 14 exceptions covering 344 endpoints.

3. Reading of the open items
============================

Port skew. Sign-off holds every register on a port path to 5% of the
period (45.5 ps) from the mean clock arrival of all registers, which the
SDC's ``at_mean_arrival`` reference register stands for (338.1 ps at SS).
The tree's port balance (``flow/cts.tcl``) had padded the port registers
towards its latest port leaf instead. From the run's own timing facts
(``timing/func/SS``), the 449 port registers lay from −21 to +92 ps of
the mean: 38 at +40 to +50, 61 at +50 to +60 and 3 at +90. 82 of the 89
over were egress registers behind four delay buffers (two in front of a
level-4 tree buffer, two in front of their leaf); the three at +90 are
scan ends among ``g_block[7]``'s read registers, three tree buffers below
their clock gate and behind CTS's own delay buffers.

Clock slew. The 42 pins are on nets whose driver stands far from the
sinks: ``u_regs.u_req_sync``'s first stage hangs alone on a level-4 net
about 110 µm (Manhattan) from its buffer, and the ``u_regs`` held-data
nets run 40 to 60 µm from their buffer to ten to twelve flip-flops. The slew there is set by the wire:
179 ps at SS against 174 ps at TT.

Electrical. The slew misses are on data nets after extraction (the
repairs of the flow ran on estimates); the scan outputs leave their last
flip-flop directly.

4. Other runs on this layout
============================

The scan shift simulation on the final netlist (``make
check-scan-final``) passed:

.. code-block:: text

   SCAN SHIFT PASS: 24 chains, 6885 flops, 895 shift cycles, longest chain 296

The hand-off views were written from ``base/6_final.odb`` by
``flow/views.tcl``, one session a step (abstract, then the SDC of each
mode, then each corner), through the ORFS ``run`` target, since ``make
views`` first asks ORFS for ``finish``: ``mau_cluster.lef``,
``mau_cluster.v``, ``mau_cluster.func.sdc`` and ``.shift.sdc``, and
Liberty and SPEF for SS, TT and FF (the Liberty cell has 545 pins), with
the GDS beside them, in ``build/views``. They were not read back by
anything here.

5. The ECO stage, first round
=============================

``make eco`` (``flow/eco.tcl`` with ``flow/eco_clock.tcl``, plan section
4.6) ran on ``base/6_final.odb`` with the flow's extracted
``6_final.spef``, writing the variant ``base_eco``. From its log:

.. code-block:: text

   16 clock nets with sinks over 50 ps at SS got a buffer of their own
      (u_regs.u_req_sync first stage 179.1 ps, g_block[9] read registers 167.8 ps, ...)
   449 port registers of clk_core, 335.1 to 458.4 ps, mean of all registers 361.7 ps
      (latest rising arrival at SS, the ECO's own measure)
   31 delay buffers bypassed (clkdly_* of the tree's port balance, 24 to 44 ps each,
      and three of the tree builder's delaybuf_*); estimate 335.1 to 419.6 ps
   15 port registers re-hung from one or two levels up (12 of them from their clock gate's output)
   24 output ports given a buffer (the scan outputs)
   repair: 77 buffers on 89 slew violations; setup 61 endpoints from -52.8 ps to +15.6 ps
      (31 cells resized, estimates for the changed nets); hold 449 endpoints from -26.7 ps,
      138 buffers, +3.4 ps at the end
   665 cells changed, wires of 705 nets removed, incremental global route

Its first detailed route ran an hour and stopped in the router's eighth
iteration, a guides-tiles one, with DRT-1231 (the ``SI`` pin of
``u_ingress.g_channel[5].key3[34]`` had no access point inside the
worker's box) after 7,209, 1,288, 1,124, 68, 30, 20, 20 and 4
violations in iterations 0 to 7; a failed call writes none of its
routing. The stage now keeps the result of
the standard iterations (``-droute_end_iter 3``) and retries the rest
after taking out the wire of the net whose pin had no access point. The
second run took the same path to 68 violations after iteration 3
(7,209, 1,288, 1,124, 68); its second call is in section 6.

Sign-off on that intermediate routing (``signoff run --only
slack,clocks,electrical -D variant=eco_preview``, on a copy of
``6_eco_route_first.odb``; 68 routing violations left):

.. code-block:: text

   clocks      clock slew: passes (42 pins over 60 ps before)
               port_skew SS 0.073704 ns (at most 0.04545), 12 of 449 over (89 before);
               TT 0.061312 ns, FF 0.056076 ns, 12 over each
   electrical  port_buffers: passes; slew SS 83 pins over, worst 0.5512 ns (352 before)
   slack       setup/func/SS -0.096493 ns, g_block[8] read_word[62] to u_regs result[30];
               42 endpoints; hold/func/FF -0.03808 ns, u_ingress key2[27] to
               g_channel[1].key3[27]/D, 139 endpoints; TT -0.027303 ns, SS -0.021887 ns

Against the mean arrival of sign-off's reference register (339.7 ps),
every port register now lies within −30 to +30 ps except the twelve that
were re-hung from a clock gate's output or from a level-3 buffer: those
came out 66 to 74 ps late, against 40 to 48 ps (and 90 ps for the three
scan ends of ``g_block[7]``) before. The re-hang put a buffer beside the
register and drew its input wire from the gate across the region, which
also loads the gate's own output; the ECO estimated that wire from the
placement and took it as 20 ps. The bypasses alone did what they were
meant to do.

Setup and hold are worse than before the ECO: the repair timed the
changed clock nets with placement estimates, while their routed delay
differs, so the skew it repaired against is not the skew that was
routed. A second round on the extracted parasitics of this routing is the
next step; started on ``6_eco_route_first.odb`` it stopped at once in the
resizer's incremental global route (GRT-0703, a detailed-routed net with
no segment at a pin position, one of the 68 violations), so it needs the
fully routed database.

6. The first ECO round, routed
==============================

The second routing call of the run above kept the end iteration of the
first (3), unasked, and stopped after iterations 0 to 3 at 126, 126, 128
and 121 violations; the stage then filled, reported and streamed
``base_eco`` with those 121 violations left. The stage now gives every
later call its own end iteration (``ECO_ROUTE_LAST_ITER``, 64) and
reports what is left (FLW-0936); it has not been run again since. Most of
the markers lie in the ingress's CRC cluster near (225, 22) µm, on the
clock nets of ``u_ingress.g_channel[4]``'s key registers, which the
re-hang drew across it.

``signoff run signoff/mau_cluster.toml -D variant=base_eco --only
slack,clocks,electrical,routing -j 12 --out build/signoff/eco_routed``:

.. code-block:: text

   FAIL  routing     4 of 16 items passed (cut spacing, end-of-line and short markers)
   OPEN  clocks      clock slew passes; port_skew SS 0.073698 ns, TT 0.061305 ns,
                     FF 0.056068 ns, 12 of 449 over at each corner
   OPEN  electrical  port_buffers passes; slew SS 83 pins over (worst 0.5512 ns),
                     TT 19, FF 13
   OPEN  slack       setup/func/SS -0.096494 ns, 42 endpoints;
                     hold/func/FF -0.03808 ns, 139 endpoints; TT -0.027303 ns; SS -0.021887 ns

The worst setup path runs from ``g_block[8]``'s read register
``read_word[62]`` (clock at 364.6 ps, behind the block's read gate and
CTS's ``delaybuf_7``) to ``u_regs.result[30]`` (330.8 ps, behind five
``delaybuf_*`` and the result gate), with 927 ps of data path. The figures
of the intermediate routing (section 5) and of this one agree to the
picosecond, so the remaining routing violations do not move timing.

.. image:: images/eco_routed.png

The routed layout of ``base_eco``, drawn by ``make picture-routed
FLOW_VARIANT=base_eco``.

7. What follows
===============

- The base variant stays the judged one (the configuration's default):
  its whole run is the recorded one, and ``base_eco`` is not clean.
- Next ECO round: keep the bypasses; take back the twelve re-hangs (or
  draw them from a buffer level below the gate, with the new buffer beside
  its source), let the block-7 read branch lose one ``delaybuf`` (its
  subtree exceeds the 200-register bound), then a timing-only round
  (``ECO_CLOCK_EDITS=0``) on the extracted parasitics of a fully routed
  result. A timing-only round on the intermediate routing stopped at once
  in the resizer's incremental global route (GRT-0703, on a net that the
  router had left open).
- The lasting fix is in the tree step: balance the port registers to the
  mean arrival of all registers rather than to the latest port leaf.
