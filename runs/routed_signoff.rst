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
