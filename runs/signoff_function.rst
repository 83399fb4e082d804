.. ====================================================================
.. signoff_function.rst
.. Function checks of the candidate RTL for the freeze
.. ====================================================================

==========================================
Run record: function checks of ``signoff``
==========================================

1. Run
======

``signoff run signoff/mau_cluster.toml --only
lock,design,bench,mutants,coverage -j 6`` on the RTL of commit 5d3c34b
and the bench of the following commit.

2. Result
=========

The tool printed the lines below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 251 s
           note: survivor 100 (control): rtl/mau_regs.sv:104: u_regs.rst stuck at 0 as the
           condition of 'if (rst) begin', in the logic of u_regs.busy
   figures: bench_lookups_per_cycle=1 bench_key_to_result_cycles=11

Coverage is 100% of lines and 100% of branches. The mutants reach 90% over
all modules and 90% in control logic.

3. Survivors
============

An earlier run left five survivors: a STATUS address decode bit, the hash
select of one block, a bank bit of the 128-bit and of the 64-bit action
compare, and the reset of the core's busy level. The bench gained a test
for each (writes around the STATUS address, every block in every role with
both hashes, every bank-bit pattern of the pointer, a core reset stepped
around the ``cfg_ack`` edge), and four of them are now caught.

The busy reset remains. With the reset term removed, busy keeps following
the synchronized request during a core reset instead of falling at once.
The ``clk_cfg`` side then waits for busy low for at most two more core
cycles, which changes only the latency of the next access, and the
interface specification leaves that latency free. This rests on reasoning
about the RTL, not on a proof: no test at the ports was found that can
tell the two apart, so it stays listed here as a known survivor.
