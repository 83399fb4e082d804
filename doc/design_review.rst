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
run record of the first full pass of the frozen RTL (commit f68e675).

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
       free. An access that finds no free beat in 1,024 cycles is
       cancelled and sets ``STATUS.ACCESS_TIMEOUT`` (see DR18).
     - Murphi pipeline model (starvation shown); testbench runs
       ``test=stateful_regs`` and ``test=hazards`` (case
       ``access_timeout``); interface specification, section 6.1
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
     - passed at placement (+197 ps); passed after routing in the
       signed-off layout, where setup is met at every corner (+21.36 ps
       at SS, ``make signoff`` at commit f13baf3; run record "Release
       make signoff from an empty build folder")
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
     - passed in ``signoff`` ir on the routed second pass, grid unchanged:
       2.63% on VDD, 1.96% on VSS at 74.2 mW (run record "Second full
       pass", section 9; the whole run was not finished); on the signed-off layout 1.97% on VDD and 2.40% on VSS at
       73.3 mW, grid unchanged (run record "M6 capacity at global
       routing, scan-chain ends, fifth make signoff", section 7)
   * - DR13
     - moderate
     - About 340 ps of clock insertion against a 250 ps target.
     - Target 350 ps at SS. Cross-die stage budgets carry 35 ps of derate.
     - The skew and insertion-delay script after the clock tree, at SS
     - open: after the tree on the frozen RTL the port registers' clock
       arrived at 368 to 389 ps with the 5% derate (first full pass) and
       at 315.7 to 403.8 ps (second full pass; 375.3 to 403.8 ps with the
       split of port registers off inner tree buffers, off by default);
       missed on the routed database of the second pass: insertion
       499.7 ps at SS (flip-flop mean 344.5 ps), port-register skew 77.0 ps
       at SS, 59.0 at TT, 59.5 at FF (``make clock-report``). Sign-off
       measures port registers against the mean arrival of all registers
       (5% of the period, 45.5 ps): 91.9 ps at SS with 89 of 449 over, since
       the tree's port balance padded them towards its latest leaf; the
       first ECO round's bypasses brought all but twelve within 30 ps
       (run record "Whole sign-off of the routed layout, and the ECO on
       it"). The third pass balances port leaves to that mean and moves
       late ones up the tree: after its tree the insertion was 392.5 ps at
       SS, and 14 of 39 port leaves stayed more than 30 ps after the mean
       (run record "Third full pass", not yet routed). In the rebuild of
       the current RTL the register mean after the tree was 338.2 ps at SS
       and 19 of 43 port leaves stayed more than 30 ps after it; the
       ungated registers' tree arrived 100.5 ps after a gated branch at
       FF on the worst hold path after global routing (run record
       "Sign-off run from a clean checkout"); routed, it missed again:
       insertion 445.5 ps at SS, port-register skew 139.7 ps at SS,
       101.8 at TT, 81.9 at FF, and 142 of 450 port registers more than
       45.5 ps from the mean in sign-off (run record "Whole sign-off of
       the rebuild, supplies connected"). Cause of that spread: the
       port balance put a BUFx2 delay buffer (``clkdly_0``) in front of
       a driver shared by port registers and eleven leaf buffers, and
       the late-leaf step then moved those leaves onto its output; all
       132 port registers beyond 45.5 ps in the analysis hang below it.
       The tree step now splits port registers off shared drivers and
       moves no leaf onto a delay buffer (commit 82ae00b): on the same
       placement 17 of 407 stay beyond 45.5 ps after the tree, at most
       +46.3 ps (run record "Port registers behind one delay buffer";
       not yet routed). On the rebuild's layout the ECO bypasses
       ``clkdly_0``; after its first round 8 of 450 port registers stay
       over in sign-off (76.2 ps at SS), all first or last flip-flops of
       scan chains in clusters behind clock gates (run record "ECO
       stage with the whole block routed again"). On the split tree,
       routed and through both ECO rounds by ``make signoff`` at commit
       1a58625 (``base_eco2``): insertion 425.0 ps at SS, port-register
       skew 55.5 ps at SS and 50.1 at TT and FF by the clock report, and
       3 of 450 port registers over 45.5 ps in sign-off (105.1 ps). The
       worst two are scan-chain ends below one clock net that the global
       route detoured to about 171 µm for a 49 µm span, partly on M2 and
       M3, which adds some 70 ps there; chain ends are not in the tree
       step's port balance either (run record "Port delays chosen on the
       extracted layout, fourth make signoff", section 5). The cause
       was global routing's M6 adjustment, which the router rounded to
       7 of 9 tracks per cell; with M6 at 0 and the chain ends in the
       port balance, ``make signoff`` at commit 7cc40e7 left insertion
       at 381.9 ps at SS, port-register skew at 39.8 ps at SS (37.0 at
       TT and FF 37.1) by the clock report, and every port register
       within 33.0 ps of the mean in sign-off, which passes; on the
       signed-off layout (second ECO round of 55e8f70) insertion is
       366.9 ps and port-register skew 44.0 ps at SS by the clock
       report, both over this entry's targets, while every port register
       is within 37.2 ps of the mean at every corner in sign-off (run
       record "M6 capacity at global routing, scan-chain ends, fifth
       make signoff", section 7)

2. Second review
================

A second review of the plan worked the cases below through the register
port, the configuration stages and the stateful pipeline. Each case has
a directed section in the testbench run ``test=hazards``, and every
section passes on the current RTL. Three of the cases held against the
plan and led to changes of the specification and the RTL (DR17, DR18,
DR19 in part); the other three were already handled and are now shown
by a test.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 16 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR14
     - serious
     - Write A is acknowledged, and a short core reset clears the core's
       side while its synchronizer still shows the request level high. The
       core takes A again, and its done could be taken for the next
       request B.
     - None needed. The ``clk_cfg`` side accepts B at least two cycles
       after A's level fell, and only on busy low. The core drops the
       repeated A (DR22) and holds busy high until A's level falls, so B
       waits and is acknowledged once. The interface specification,
       section 3, states this.
     - Case ``handshake_reset_after_ack``: core resets of 4 to 6 cycles
       at every offset from 4 cycles before to 12 after the rise of
       ``cfg_ack``, and an assertion that ``cfg_ack`` never rises without
       ``cfg_req``
     - passed
   * - DR15
     - serious
     - A write changes an action block's start lane while a beat of the
       old profile is between P2 and P8, so the beat mixes the old match
       with the new lane.
     - None needed. Every stage copy is written when the carrying beat
       leaves its stage, so beat *X* + 1 sees the whole old configuration
       (plan, section 3.5).
     - Case ``config_mid_stream``: 14 writes into a stream without idle
       beats, each beat checked against the whole old or the whole new
       configuration, with a single switch
     - passed
   * - DR16
     - serious
     - Software clears lane 0 of a counter word by staging the whole word,
       and traffic on lane 1 between its read and its write is lost.
     - None needed. A register write to a stateful block replaces only the
       addressed lane, merged by the owning ALU (interface, section 4.4).
       The ordering table now states it.
     - Case ``stateful_lane_write_traffic``: 291 adds on lane 1 around the
       write, all counted
     - passed
   * - DR17
     - serious
     - A write of ``BLK_CFG1`` moves an active stateful block to another
       bank. The bypass compares the new bank with the old one, so an
       update in flight is lost. (An owner change was already refused.)
     - A bank change of a stateful block is refused and sets
       ``STATUS.ROLE_ERROR``, as an owner change is. Changes go through
       off.
     - Case ``stateful_owner_bank_change``, and the reference model's
       unit test of the bank change
     - passed
   * - DR18
     - serious
     - An ALU with an operation on every second beat, which the
       requirements allow, holds off an access to its words for ever, and
       every access behind it, including the write that would disable the
       ALU.
     - An access that finds no free beat in 1,024 core cycles is
       cancelled: no effect, read data 0, ``STATUS.ACCESS_TIMEOUT`` set.
       The same holds for way and action blocks under lookups of their
       own profile on every beat.
     - Case ``access_timeout``: stateful read and write, way read, and
       waits of 600 and 950 cycles that are still served
     - passed
   * - DR19
     - moderate
     - An operation on a bank that no block holds returns a bypassed
       value that was never stored, depending on the spacing of the
       operations.
     - Specified: such an operation reads 0, writes nothing and is never
       bypassed. It still counts for the spacing rule. The RTL already
       qualified the bypass with the blocks that were read.
     - Case ``stateful_empty_bank`` at spacings of 2, 3, 4 and 10 beats
     - passed

3. Routed sign-off
==================

The routed sign-off of the frozen RTL found one path that the plan had
left in a single cycle. It is listed below in the same form as the review
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 16 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR20
     - serious
     - A table read takes the lane of the target block's read register
       through a 128-to-32 select in each of twelve blocks along the
       320 µm row and an OR of twelve 32-bit words into ``u_regs.result``
       in one cycle. After the first ECO round on the routed layout of the
       frozen RTL, the path from ``g_block[8]`` ``read_word[62]`` to
       ``result[30]`` has 927 ps of data delay in a 909 ps period and a
       setup slack of -96.5 ps at SS (run record "Whole sign-off of the
       routed layout, and the ECO on it", section 6).
     - The readback is pipelined (plan, section 3.6). Each block registers
       its lane beside its channel, each half of the row ORs its blocks
       into a register, and ``result`` takes the OR of the two halves.
       Table reads reach ``result`` two cycles later, and every register
       access finishes two cycles later.
     - All twelve runs of the sign-off bench, among them ``test=tables``,
       ``test=stateful_regs``, ``test=core_reset`` and ``test=hazards``,
       and setup at SS of the readback paths in the next routed sign-off
     - bench passed; met after the repair at placement and after the
       clock tree of the third pass (run record "Third full pass"); not
       yet routed

4. Rebuild of the current RTL
=============================

The rebuild of the current RTL by ``make signoff`` found one fault in
the scan plan after global routing. It is listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 16 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR21
     - moderate
     - Chains stitched by location hop between clock branches in 3,429 of
       7,323 hops. The tree builder puts the clock gates on one tree and
       the ungated registers on another, balanced only coarsely, so a hop
       from a gated register into an ungated one is a one-flop path with
       up to 100 ps of clock skew at FF (``g_block[4]`` ``offset3[2]``
       into ``g_block[0]`` ``act5``: -52.9 ps after global routing). The
       flow's hold repair stalls on such hops where the launching output
       also has functional loads.
     - Chains run through one clock gate's registers at a time
       (``SCAN_ORDER=gate``), which leaves 127 hops that change gate. The
       ECO buffers each scan input that is left on its own.
     - Hold repair after the clock tree and after global routing
       (run record "Scan chains stitched one clock gate at a
       time"); hold at FF in the next routed sign-off
     - open: after the tree 2,040 hold buffers instead of 5,423; the
       hold repair after global routing then stalled at −46.6 ps on
       ``g_block[5]`` ``acc_low[1]`` SI and the run was stopped, so the
       order is not the default; with the order by location the routed
       rebuild misses hold by 47.7 ps at FF on 178 endpoints. With the
       split clock tree and both ECO rounds (``base_eco2``, ``make
       signoff`` at commit 1a58625) every scan hop meets hold; one scan
       input misses by 2.84 ps at FF, behind the detoured clock net of
       DR13 (run record "Port delays chosen on the extracted layout,
       fourth make signoff"). At commit 4afa315 every hop met hold
       (+6.56 ps at FF); at commit 7cc40e7, whose second ECO round
       took a new global route after its repair, 16 hops into
       ``read_word`` registers of blocks 9 to 11 miss by up to 6.07 ps
       at FF (run record "M6 capacity at global routing, scan-chain
       ends, fifth make signoff", section 6); with the second round on
       kept guides (commit 55e8f70) every hop meets hold, +7.09 ps at
       FF at worst, in the signed-off layout (section 7)

5. Register port after a core reset
===================================

Two faults in the core side of the register port were found after
release 1.0. They are listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 16 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR22
     - serious
     - A stateful lane write is in flight when a core reset comes. The
       request level is still high after the reset, so the core accepts
       the access again and decodes it against the reset configuration,
       in which every block is off. A write of lanes 0 to 2 then loads
       ``STAGEn``, and a write of lane 3 loads ``STAGE3`` and writes the
       whole staged word over the stateful word. The same happens to a
       request that the core first sees after a short reset.
     - The core drops every request that it sees in reset or at the
       first five edges at which it runs after it: done rises once, read
       data 0 (or the data of a service finished before the reset), and
       nothing is written. Busy stays high meanwhile, so only a request
       that the ``clk_cfg`` side forwarded before it saw the reset is
       dropped (DR23; interface specification, section 7.1; models
       specification, rule H8).
     - Testbench run ``test=core_reset`` (cases
       ``core_reset_lane_write`` and ``core_reset_request_edges``, and
       the commit held off until a core reset), with cases
       ``core_reset_after_done``, ``core_reset_after_read`` and
       ``core_reset_at_ack`` of ``test=models``; the Murphi handshake
       model and its variants without the drop and without the served
       mark
     - passed: 290 reset moments across a stateful lane write, the
       addressed lane written in 209 and kept in 81, the other lanes
       and the staging registers unchanged in all; the core side
       before this fix failed the run with 848 errors
   * - DR23
     - serious
     - A request is raised while the core is held in reset. Busy
       followed the synchronized request in reset, so it was low, and
       the ``clk_cfg`` side forwarded the request. The core saw it in
       reset and dropped it under DR22's fix, so ``cfg_ack`` rose once
       and a write was lost (a write of ``SALU0_COMPARE`` raised 11 ns
       before the end of a 104 ns reset read back 0).
     - Busy is high while the core is in reset and through its drop
       window, so the ``clk_cfg`` side forwards nothing once it has
       seen the reset. A request raised then waits and is served after
       the reset (interface specification, sections 3 and 7.1; models
       specification, rule H8).
     - Testbench run ``test=core_reset``, case ``core_reset_wait``:
       286 requests raised inside core resets of 4 to 370 cycles and
       just after them, and 24 ``clk_cfg`` reset probes of the
       acceptance edge; run ``test=busy_release``; the Murphi handshake
       model and its variant with the former busy
     - passed: every request acknowledged once and served with its own
       data unless first sampled by the third ``clk_cfg`` edge after
       the fall (50 such, 33 dropped), a waiting write taken by the
       fifth ``clk_cfg`` edge after the rise; the core side before this
       fix fails the run with 257 errors, 122 of them requests
       acknowledged without being served
