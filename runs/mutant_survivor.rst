.. ====================================================================
.. mutant_survivor.rst
.. Run record: port equivalence of the busy reset mutant
.. ====================================================================

=====================================================
Run record: port equivalence of the busy reset mutant
=====================================================

1. Mutant
=========

The ``signoff`` mutant run leaves one survivor, number 100 in
``mutants/mutants.csv`` of the whole sign-off run:

.. code-block:: text

   100,control,survived,,"rtl/mau_regs.sv:110: u_regs.rst stuck at 0 as the
   condition of 'if (rst) begin', in the logic of u_regs.busy"

In the mutated netlist that ``signoff`` simulates, the select of the
reset multiplexer in front of ``u_regs.busy`` is ANDed with the inverse
of the mutant's enable bit, and no other register of that ``if (rst)``
statement is touched. Its own proof stopped at its frame limit
(``No output failed in 7 frames``, ``Reached limit on the number of
timeframes (8)``), so the mutant stayed a survivor. In the source, the
mutant is the reset arm of busy taking the value of its run arm:

.. code-block:: text

   busy <= req_sync  becomes  busy <= req_sync | active_next | done_next

The earlier function record assumed that busy would keep following the
synchronized request during a core reset. That is the original
behaviour. The mutant instead holds busy high through the first reset
cycle whenever the core still holds an access.

2. Run
======

``make mutant-equiv`` runs ``scripts/mutant_equiv/run.sh`` on
``scripts/mutant_equiv/busy_reset.toml``. The script copies the current
``rtl/mau_regs.sv`` into ``build/h_equiv/``, applies the change above to
the copy and renames its module. Yosys reads both with ``read_slang``,
models the kit's clock gate with ``model/icg_cell.v``, and turns every
gated clock into a flip-flop enable (``formalff -declockgate``). The
steps are these:

1. Proof. A base case over the induction window, from a start of zeros
   with ``rst`` high in the first cycle and ``scan_en`` low, compares
   every signal that the two copies share by name. ``equiv_simple`` and
   ``equiv_induct`` over two cycles then prove the ports equal for all
   later cycles. PASS is printed only when ``equiv_status -assert``
   finds every point proven.
2. Search. Without a proof, a port miter (``miter -equiv -flatten
   -make_assert``) is searched cycle by cycle up to 16 cycles with
   ``sat -tempinduct -tempinduct-baseonly``, from the same start. A
   model is printed as a trace and is reported as not equivalent. A
   search that ends without a model is reported as undecided. Both
   outcomes fail.

The RTL read was that of commit 5ad054f (pipelined table readback), in
which the insertion stages run to ``stage[13]``. The last run took 33 s.

3. Result
=========

The mutant is not equivalent at the ports of ``mau_regs``. The tool's
lines were:

.. code-block:: text

   mutant: rtl/mau_regs.sv:111: busy <= req_sync  becomes  busy <= req_sync | active_next | done_next
   Base case for induction length 1 proven.
   Base case for induction length 2 proven.
   ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.
     Unproven $equiv $auto$equiv_make.cc:258:find_same_wires$4976: \busy_gold \busy_gate
   MUTANT EQUIV FAIL: busy_reset: not equivalent, the ports differ in cycle 5 (33 s, trace in build/h_equiv/busy_reset/trace.txt)

The trace is given below. Each row holds a cycle's inputs and the
registers at its start. The other inputs of the trace (``insert``,
``req_addr``, ``spacing_drop``) take no part in the difference.

===== ============= ======= ============ ========== ============================
Cycle ``req_level`` ``rst`` ``req_sync`` ``active`` ``busy`` (original/mutant)
===== ============= ======= ============ ========== ============================
1     1             1       0            0          0/0
2     0             0       0            0          0/0
3     1             0       1            0          0/0
4     1             1       0            1          1/1
5     0             0       1            0          0/1
===== ============= ======= ============ ========== ============================

The request is accepted in cycle 3. In cycle 4 the synchronized request
is already low while the access is active, and ``rst`` is high. The
original then loads ``busy`` from ``req_sync`` (0), and the mutant from
``active_next`` (1), so ``busy`` differs on the port in cycle 5 and
agrees again one cycle later.

4. Test at the ports of the block
=================================

At the top level ``req_level`` falls while the core holds an access
only when ``rst_cfg_n`` clears the register-port side. A test must
therefore raise a register access, reset ``clk_cfg`` alone while the
core holds it, and assert the core reset after ``req_sync`` has fallen
and before the access finishes. ``busy`` then falls one core cycle later
in the mutant. The ``clk_cfg`` side forwards no request until it sees
busy low, so the first access after the ``clk_cfg`` reset is accepted one
``clk_cfg`` cycle later when a ``clk_cfg`` edge falls in that one core
cycle (0.909 ns of every 5.0 ns). It is seen as a later ``cfg_ack``. The
interface specification leaves that latency free, so a test can catch the
mutant only with a cycle-exact expectation for this case. No such test
was written or run.

5. Before and after
===================

The table compares the standing of the survivor before and after this run.

=================== =============================== ==================================
Item                Before                          After
=================== =============================== ==================================
Claim               unobservable, by reasoning      not equivalent at ``mau_regs`` ports
Evidence            none                            5-cycle trace, ``busy`` differs
``signoff`` verdict survivor, proof at frame limit  unchanged (not run again)
Own check           none                            ``make mutant-equiv``, fails
Bad input           none                            ``make selftest-mutant-equiv``, passes
=================== =============================== ==================================

6. Checks of the check
======================

``make selftest-mutant-equiv`` runs the script on
``tests/cases/mutant_stage_reset.toml``, the lost reset of ``stage`` in
the same statement, which shows on ``load_p3``. It failed as it must:

.. code-block:: text

   mutant: rtl/mau_regs.sv:117: stage <= '0  becomes  stage <= {stage[12:3], insert}
   MUTANT EQUIV FAIL: mutant_stage_reset: not equivalent, the ports differ in cycle 2 (3 s, ...)

The proof path was run once by hand on an unchanged copy of
``mau_regs`` (renamed only), and proved it in 23 s (``Of those cells
2262 are proven and 0 are unproven``). No mutant that is truly
equivalent has been through the script, so a PASS on a real mutant has
not been seen.

7. Limits
=========

The proof and the search start from zeros in both copies, not from
every common state. Clock gates are modelled by the project's latch
model, not by the kit's cell. The check covers ``mau_regs`` alone, and
the reading at the top level in section 4 rests on the RTL of
``mau_cfg_port`` and ``mau_cluster``, not on a run. ``signoff`` was not
run again, so the survivor still stands in its report.

8. Bench test
=============

The bench run ``+test=busy_release`` catches the mutant at the ports of
``mau_cluster``. It checks a rule that section 7.3 of the interface
specification now states. If the core still holds an access after a
register-port reset, a core reset drops busy at the fourth ``clk_core``
edge after ``rst_core_n`` falls, and a waiting request is accepted by the
third ``clk_cfg`` edge after that edge. Both counts follow from the
synchronizers. On the core side they are the two stages of the reset
synchronizer, the region reset register and busy itself. On the
register-port side they are the two stages of the busy synchronizer and
the request register.

Acceptance is not visible at the ports, and the round trip that follows
it is not fixed (section 3 of the interface specification), so the test
makes acceptance visible with a second register-port reset. Each of six
passes runs these steps:

1. A read of a stateful word of block 0 is held off by ALU0 operations
   on every other beat, and a register-port reset drops its request
   while the core holds it.
2. A lane-3 write to block 5 (off) is raised and waits for busy.
3. ``rst_core_n`` is held low for 4 cycles, starting *k* ``clk_core``
   edges after a ``clk_cfg`` edge, with *k* = 1 to 6.
4. Just after the first ``clk_cfg`` edge that follows the fall of busy,
   ``rst_cfg_n`` is held low for 4 cycles. That reset acts from the
   fourth edge, and the requester keeps ``cfg_req`` high until then, as
   a requester on the port's own synchronized reset would.
5. The lane is read back. A write accepted by the third edge reaches the
   core and is finished there (sections 2.1 and 7.2 of the interface
   specification), so the lane must hold the written value.

The mutant keeps busy high for one more core cycle. When the first
``clk_cfg`` edge falls in that cycle, it samples busy high, the write is
accepted only at the fourth edge, where the reset drops it, and the read
returns the old lane. Six consecutive core edges span 5.45 ns, more than
one ``clk_cfg`` period, so one of the six passes always has such an edge.
The test also fails when none has. In the runs below that is pass 2, with
the edge 292 ps after busy fell. On the design the test passes:

.. code-block:: text

   INFO busy_release offset 2: first clk_cfg edge 292 ps after busy fell
   BENCH PASS

On a copy of ``rtl/mau_regs.sv`` whose reset arm of busy is
``req_sync | active_next | done_next``, built with the command of
``tb/run.sh``, it fails in pass 2 only:

.. code-block:: text

   ERROR cycle 987 (case busy_release offset 2): write waiting on busy not
   accepted by the third clk_cfg edge after busy fell (292 ps to the first),
   lane 3 reads 52bce280, expected f0e39d96
   BENCH FAIL 1 errors in test busy_release

``design.json`` already holds the twelve runs that ``signoff`` allows (a
thirteenth fails ``design`` with ``13 runs (at most 12)``), so the new run
is an ``[[extra_bench]]`` of the same top in ``signoff/mau_cluster.toml``.
``signoff`` counts such a bench for mutants and coverage, but its
``bench`` check runs only the list in ``design.json``, and a release
counts the design's own bench alone.

9. Sign-off after the test
==========================

``signoff run signoff/mau_cluster.toml --only lock,design,bench`` passed
(lock 2 of 2, design 14 of 14, bench 16 of 16 items). The table compares
the mutant check before and after the test. The mutant now has number 103.

================================== ================================ ===================================
Item                               Before                           After
================================== ================================ ===================================
Busy reset mutant                  survivor, number 100 (section 1) caught by ``test=busy_release``
Control draw                       one survivor (section 1)         20 of 20 caught, 3 proved equivalent
All draw                           not recorded                     30 of 30 caught
Control draw, design bench alone   not recorded                     95%, the figure at a release
================================== ================================ ===================================

The ``signoff`` lines were:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 374 s
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   103,control,caught,mau_cluster_tb.test=busy_release,"rtl/mau_regs.sv:110: u_regs.rst stuck at 0
   as the condition of 'if (rst) begin', in the logic of u_regs.busy"

Coverage, gate simulation and the rest of ``signoff`` were not run. The
``models`` run fails when built by ``tb/run.sh`` (``bench: only 2 core
resets ended at cfg_ack`` in case ``core_reset_at_ack``), with or without
this change, and passes in the ``signoff`` build. The cause was found
later in the bench's aim (the longest of four measured latencies, see
the record of the clean-checkout rebuild, section 8) and fixed in commit
b39bb40; runs without a seed drew the slow latency.
