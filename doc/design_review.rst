.. ====================================================================
.. design_review.rst
.. Review findings of the plan and their coverage
.. ====================================================================

==========================
mau_cluster: design review
==========================

1. Findings
===========

The plan was reviewed before design work against the requirements alone.
Each failing case was worked through step by step, and the plan was then
fixed. The table below gives each finding, its severity, the fix or the
reason for none, and the test or run that covers it. The status column
says whether that test or run has been made and passed on the current
design. The testbench runs are those of the sign-off bench, the models are
those of the models specification, and the placement figures are from the
run record of the placement of commit 5d3c34b.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 16 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR1
     - serious
     - Beats 19 and 20 idle, an ALU0 operation on beat 21, a register write
       of an ALU0 word pending. Insertion at P2 cannot see beat 21, so the
       write and the operation end up one cycle apart.
     - Insertion at P3, which sees P4 and P2. P2 fields are written at the
       insertion edge.
     - Murphi pipeline model; testbench run ``test=stateful_regs``
       (idle, idle, operation with an access pending) and case
       ``salu_access_before_op`` of ``test=models``
     - passed
   * - DR2
     - serious
     - The kit's macro model ORs write data into the word, so a cleared
       valid bit, a decremented counter or a table loaded over X is wrong.
     - A write replaces the word. The project's own macro model is named in
       the sign-off configuration and used in every simulation.
     - Testbench runs ``test=tables`` (entry delete, load after reset) and
       ``test=stateful`` (subtract)
     - passed
   * - DR3
     - serious
     - ALU0 operations on beats 0, 3, 6, 9. No idle beat has free
       neighbours, so a register access to an ALU0 word waits forever and
       blocks every access behind it.
     - A register operation rides the first beat that leaves its target
       free. The interface specification states the three-beat gap as an
       integration requirement.
     - Murphi pipeline model (starvation shown); testbench run
       ``test=stateful_regs``; interface specification, section 6.1
     - passed
   * - DR4
     - serious
     - ALU0 owns banks 0 and 1. Adds at bank 0 row 5 and bank 1 row 5 two
       beats apart. A row-only bypass writes bank 0's word into bank 1.
     - The bypass compares bank and row (``w_sidx[15:2]``).
     - Murphi pipeline model with two banks; testbench run
       ``test=stateful``
     - passed
   * - DR5
     - serious
     - A block changed from action to way while beats fly is read at M9 by
       an older beat and at M4 by a newer one on the same edge.
     - Roles change only to or from off. A direct change is refused and sets
       ``STATUS.ROLE_ERROR``.
     - Testbench run ``test=config``; the assertion in ``mau_sram`` in
       every run
     - passed
   * - DR6
     - serious
     - A core reset clears the staging words, and the pending commit then
       writes zeros over a live way word.
     - Staging has no reset. A core reset sets ``STATUS.CORE_RESET``.
     - Testbench run ``test=core_reset``
     - passed
   * - DR7
     - serious
     - A ``clk_cfg`` reset while the core holds an accepted request. The cfg
       side forwards a new request and the core's late ack answers it.
     - The core copies the fields and finishes the access. Busy returns to
       ``clk_cfg`` with reset value 1, and the cfg side forwards nothing
       until busy is low.
     - Murphi handshake model; testbench run ``test=cfg_reset``
     - passed
   * - DR8
     - serious
     - Configuration registers behind a clock gate that opens only on a
       write never clock in their reset value.
     - The synchronized reset is ORed into the enable of every gate whose
       registers have a reset value.
     - Four-state reset simulation; testbench run ``test=core_reset``
     - passed
   * - DR9
     - serious
     - P11 as one OR per channel in a chain is about 100 ps short at SS.
     - Entry select and rotation ahead of the P10 register. P11 is a half
       select and an OR tree, with the east registers at the south-east.
     - Placed timing of the P11 paths at SS (run record of the first
       placement)
     - passed at placement (+175 ps), open after routing
   * - DR10
     - serious
     - At 14 blocks the row of pairs with 15 µm channels does not fit the
       core.
     - The floorplan script derives channels and gaps from ``NUM_BLOCKS``
       and prints the fit.
     - Floorplan script run for 12 and 14 blocks; the CI floorplan check
     - passed
   * - DR11
     - moderate
     - A 128-bit result at start lane 7 loses 96 bits.
     - Placement wraps modulo eight lanes.
     - Testbench run ``test=lanes``
     - passed
   * - DR12
     - moderate
     - M7 at 70 µm per net drops 1.75%, not 1.5%, and cannot be denser over
       the macros alone.
     - M7 at one pitch, sized from measured power. M6 denser over the macro
       row. Signals planned on M2 to M6.
     - ``signoff`` ir with the measured power; grid sizing in the plan,
       section 9
     - open: no routed grid yet
   * - DR13
     - moderate
     - About 340 ps of clock insertion against a 250 ps target.
     - Target 350 ps at SS. Cross-die stage budgets carry 35 ps of derate.
     - The skew and insertion-delay script after the clock tree, at SS
     - open: the trial tree had 397 ps
