.. ====================================================================
.. models.rst
.. Protocol models and reference model of mau_cluster
.. ====================================================================

===================
mau_cluster: models
===================

1. Design
=========

Two protocols of ``mau_cluster`` are checked in small Murphi models before
the RTL of ``mau_salu``, ``mau_regs`` and ``mau_cfg_port`` is written. The
first model is the stateful pipeline of one ALU, cycle by cycle, with its
macro schedule, bypass, spacing rule and the insertion of register-port
operations. The second is the register-port handshake between ``clk_cfg``
and ``clk_core`` with both resets. Each model is sized so that requests
just collide, and each rule that the models needed and that the
specification leaves open is stated in sections 2.4 and 3.4. These rules
are part of the specification and bind the RTL. Section 6 describes the
transaction-level reference model of the specification.

The Murphi models are checked with Rumur, whose C output is compiled with
``cc -O2 -mcx16`` and run with 4 threads. ``make model`` builds and runs
all three runs under ``build/model/``. CI runs the handshake model and
its broken variants (section 4); the two pipeline runs are outside CI.

2. Stateful pipeline
====================

2.1 Contents
------------

The model holds one ALU that owns one stateful block in each of two
banks. Each word has two lanes of values modulo 2, and the operation is an
add of 1. Every ``clk_core`` edge is one atomic step in which the west pins
carry either an operation of the ALU on any bank and lane, or a beat
without one. A lookup, an operation of the other ALU and an idle cycle
look the same to this ALU, so they share one choice. One ALU is enough
because the two ALUs share no block, no history and no write bus. The only
resource they share is the single register operation in flight, and an
access that waits for one ALU holds up the other in the same way as it
holds up any access behind it.

The elements of the model and the plan items that they stand for are
listed below.

=========================== ========================================================
Model element               Design item
=========================== ========================================================
``p1`` to ``p7``            Beat in stages P1 to P7, beat *b* after edge *b* + *k*
``p4.word``                 Macro output of the M4 read, loaded into P5
``p8``                      ALU's P8 registers holding a write deferred to W9
``hist[0..1]``              Bypass history: bank, row and write word of the last two
                            executed slots, loaded at the P7 edge
``mem``                     The two stateful macros
``shadow``                  Sequential memory, updated in beat order at P7
``access``, ``held``        Core's register operation: none, pending, in flight
``quiet``                   Beats without an operation since the access was accepted
=========================== ========================================================

A register access is accepted at any time when none is in flight. Its
fields (read or lane write, bank, row, lane, value) are chosen at the edge
that inserts it, which covers every access because the core holds them
stable from acceptance. The access is finished when its slot leaves P7.

2.2 Left out
------------

The following are outside the pipeline model.

* Rows: one row per bank, so a bypass compare that ignores the row
  (rather than the bank) is not caught. The compare is on the whole
  ``w_sidx[15:2]`` by rule S4.
* Values modulo 2 and one opcode (add of 1). A stale word differs from the
  sequential value by at least one missed add or lane write, and the
  checker also reaches the cases in which that difference is odd. A run at
  values modulo 3 passed 34 million states without finishing in five
  minutes and was not kept.
* Two stateful blocks of one ALU with one bank (OR of lanes, write by mask).
* Configuration writes, role changes, the compare register and the ALU
  enable, and the core reset.
* Stages P8 to P11, ``e_stateful`` delay and the handshake timing of a
  register access. An access may be accepted again as soon as the last one
  leaves P7, which is earlier than the design allows.

2.3 Properties
--------------

The properties of the pipeline model are listed below.

=============================================== ========= =================================================
Property                                        Kind      Meaning
=============================================== ========= =================================================
one macro request per edge                      assertion Read at M4 and writes at W8 and W9 of one block
                                                          never meet on one edge
one ALU write per edge                          assertion A W8 and a W9 write never fall on one edge
read word equals beat order                     assertion The whole 128-bit word that every slot uses at P7
                                                          equals the sequential memory in beat order
macro equals beat order where no write is       invariant A word without a write in P7 or P8 holds its
pending                                                   sequential value
executed slots two beats apart                  invariant No two ALU slots in adjacent stages
operation dropped behind a register access      assertion No operation is dropped because of an access
register access inserted at the first gap       assertion A pending access is inserted at the edge after
                                                          three beats without an operation have entered P1
register access finishes                        liveness  From every state a state without a pending or
                                                          in-flight access can be reached
=============================================== ========= =================================================

Four cover properties show that a deferred write, a spacing drop, a bypass
from the older history entry, and an operation two beats after a register
lane write on the same word are all reached.

2.4 Rules for the RTL
---------------------

The following rules were needed to make the model pass. The RTL of
``mau_ingress`` and ``mau_salu`` must follow them.

S1. The insertion that loads P3 with beat *r* looks at three beats: *r* - 1
    in the P3 register, *r* in the P2 register and *r* + 1 in the P1
    register. The ALU profile match of beat *r* + 1 is computed from the P1
    register in the same cycle. A stateful access of ALU *n* rides beat *r*
    only if none of the three beats carries an operation of ALU *n*. A beat
    carries an operation when its profile matches with the enable set,
    whether the operation executes or is dropped.

S2. An operation is dropped when the ALU slot in the P3 register (the beat
    ahead) was executed. A register access is an executed slot for this
    test, although rule S1 keeps an operation from ever following one.

S3. Every ALU slot is a read-modify-write: an executed operation, a
    register read and a register lane write each read at M4, take the
    bypass at P6, form the 128-bit write word at P7, enter the history and
    write the word at W8 or W9. A register read writes its word back
    unchanged. A register lane write replaces one lane of the P6 word.

S4. The history holds two entries of bank, row and write word, loaded when
    a slot's write word is registered at P7. At P6 the newest entry whose
    bank and row equal the slot's is taken, else the read register. The
    compare covers all of ``w_sidx[15:2]``. Entries stay valid until a core
    reset, because the newest matching entry always equals the word after
    its pending writes.

S5. A register read returns the addressed lane of the P6 word, after the
    bypass, not of the read register.

S6. The write of a slot goes at W8 unless the block's request register
    holds a read for the same edge. Then it goes from the P8 registers at
    W9. The write of one ALU never needs two buses, so one write bus per ALU
    is enough.

S7. A pending stateful access is inserted no later than the edge after the
    third consecutive beat without an operation of its ALU has entered P1.

Three alternatives were also checked and hold. Rule S1 may ignore a
dropped operation in the beat ahead, so that only an executed one blocks.
Rule S6 may defer whenever the ALU reads at W8, whatever the block. A
register read may skip both its write and its history entry, but not only
one of them. The RTL takes rule S1 as stated, because the interface
specification (section 6.1) counts dropped operations, takes the
alternative of rule S6 (an ALU defers its write whenever it has a slot at
P3, whatever the block), and writes a register read back as rule S3
states. The other alternatives were only checked. They give the same
results at the ports, so the testbench cases of section 5 apply to each.

3. Register-port handshake
==========================

3.1 Contents
------------

The model holds the requester on the ``cfg_`` pins, the ``clk_cfg`` side
of the port (``mau_cfg_port``), the core side (``mau_regs``) and three
two-flop synchronizers: the request level into ``clk_core``, done and busy
into ``clk_cfg``. Each clock edge is one atomic step of its domain, and the
edges of the two domains interleave in any order, so no ratio of the
clocks is assumed. A first synchronizer stage that samples a changing
level may resolve to the old value, which makes that synchronizer one
cycle late, but never twice in a row. Either reset may be asserted at any
time and is released after its domain has been clocked in reset.

An access is represented by a tag from 1 to 4. The requester gives each
new access the next tag, the ``clk_cfg`` side captures it into its field
register, the core copies it, and the read data that the core returns is
the tag it served, or 0 for a dropped access. Each synchronizer stage
carries, as ghosts, the access that its level stands for and, for done,
the core's read data when it was sampled. A ghost flag per tag is set
when a core reset comes while the access is forwarded, that is while its
request level is high, is in the core's synchronizer or is held by the
core, and when the access is forwarded during a core reset.

The states of the two sides are listed below.

================= ============================ ===========================================
Side              State                        Leaves on
================= ============================ ===========================================
``clk_cfg``       wait for busy low (reset)    synchronized busy low
``clk_cfg``       idle                         synchronized busy high (core reset): wait
                                               for busy low
``clk_cfg``       idle                         ``cfg_req`` high and synchronized busy low:
                                               capture fields, raise the request level
``clk_cfg``       wait for done                synchronized done high: capture read data,
                                               raise ``cfg_ack``, drop the request level
``clk_cfg``       wait for request low         ``cfg_req`` low: drop ``cfg_ack``
``clk_core``      idle                         synchronized request high, outside the
                                               window and not stale: copy fields
``clk_core``      idle                         synchronized request high, in the window or
                                               stale: drop the request, done high
``clk_core``      serve                        the beat that serves the access: done high,
                                               read data loaded
``clk_core``      done                         synchronized request low: done low
================= ============================ ===========================================

A requester normally holds ``cfg_req`` until ``cfg_ack``. During a
``clk_cfg`` reset it may also abandon its access and later raise a new one.

Every ``clk_core`` edge in reset returns the core to idle with done low
and opens the window. It marks the request stale if the core sees it, and
served if the core also had done high for it or had already marked it
served. The window lasts for at least ``WINDOW_MIN`` (4) running core
edges after the reset and may close at any later edge, so that the
properties hold for every window length from 4 edges up. The stale mark
clears at the first running edge without the request, and so does the
served mark. An access in its last stage at the first reset edge may
still load the read data, without raising done.

3.2 Left out
------------

The handshake model leaves out the register map, the beat that serves an
access (serving takes any number of core edges), reads against writes,
``cfg_rdata`` after a write, the sticky status bits, and the cancellation
of an access that finds no free beat.

3.3 Properties
--------------

The properties of the handshake model are listed below. The ``clk_cfg``
side knows of the latest core reset once it has seen synchronized busy
high from a level that the core raised in that reset and held without a
break, or once the core holds no request off and no such level is left in
the synchronizer. Ghosts on busy and its two synchronizer stages mark those
levels. Two more record whether the reset was known when the access in the
field register was forwarded, and whether that access has been
acknowledged.

=============================================== ========= =================================================
Property                                        Kind      Meaning
=============================================== ========= =================================================
acknowledge answers the requested access        assertion At ``cfg_ack`` the forwarded access is the one
                                                          that the requester holds
read data of the requested access               assertion At ``cfg_ack`` the read data is the tag that the
                                                          requester holds, or 0 only if a core reset or
                                                          its window overlapped the access
done answers the forwarded access               assertion The done that the ``clk_cfg`` side acts on was
                                                          raised for the access it forwarded
acknowledge without a waiting request           assertion ``cfg_ack`` rises only for a requester that waits
                                                          for it. With the two properties above, no access
                                                          is acknowledged twice
fields stable while sampled                     assertion When the core copies the fields, they equal the
                                                          fields that the synchronized request qualifies
read data stable while sampled                  assertion When the ``clk_cfg`` side captures the read data,
                                                          it equals the data that done qualifies
done while no access is forwarded               assertion The idle ``clk_cfg`` side never sees done
busy while no access is forwarded               assertion The idle ``clk_cfg`` side sees busy only from a
                                                          core reset that it does not know of yet
access served after a core reset during it      assertion The core never serves an access whose ghost flag
                                                          is set
access forwarded once the core reset is known   assertion At ``cfg_ack`` of an access that was forwarded
is served                                                 while the latest core reset was known, and that
                                                          no later core reset hit, the read data is the
                                                          access's own tag. A dropped access returns 0, so
                                                          the access was served
access served after its acknowledge             assertion The core never serves the access in the field
                                                          register after the ``clk_cfg`` side has
                                                          acknowledged it. With the property above, an
                                                          access forwarded while the reset is known is
                                                          served exactly once
every access is acknowledged after the last     liveness  Once resets stop, a waiting requester can always
reset                                                     reach ``cfg_ack``
=============================================== ========= =================================================

3.4 Rules for the RTL
---------------------

The following rules were needed to make the model pass. The RTL of
``mau_cfg_port`` and ``mau_regs`` must follow them.

H1. The core's request synchronizer has no reset. It keeps following the
    request level through a core reset, so that a request that is still
    high, or is being withdrawn, is not hidden from the core after the
    reset.

H2. The core's busy level is registered in ``clk_core`` and is high while
    an access is accepted and not finished, while done is high, and while
    the synchronized request is high. It is therefore high during a core
    reset whenever the request is still seen.

H3. The busy synchronizer in ``clk_cfg`` resets to 1 and the done
    synchronizer to 0. After its reset and after every access, the
    ``clk_cfg`` side leaves its wait state only on synchronized busy low. It
    captures the fields and raises the request level only from idle. The
    field register has no reset.

H4. The core's read-data register has no reset. It is loaded only at the
    edge that raises done, except that rule H8 leaves it unchanged for some
    dropped requests, and that an access in its last stage may load it at
    the first edge of a core reset.

H5. The ``clk_cfg`` side drops the request level at the edge that raises
    ``cfg_ack``, and drops ``cfg_ack`` at the first ``clk_cfg`` edge that
    sees ``cfg_req`` low.

H6. The core finishes an accepted access even if the request level falls,
    and drops done and returns to idle only when the synchronized request is
    low.

H7. A ``clk_cfg`` reset lasts much longer than the request synchronizer, so
    that a request level in flight reaches the core before the reset ends.
    Four ``clk_cfg`` cycles (20 ns) against three ``clk_core`` cycles
    (2.7 ns) meet this with a wide margin, but only while ``clk_core`` runs.
    ``clk_core`` must therefore run during a ``clk_cfg`` reset.

H8. The core holds busy high in reset and for as long as it drops
    requests after it, that is in the window and while a request is marked
    stale. It drops every request that it sees in reset or in the window.
    A dropped request raises done once without being served, and the core
    returns to idle when the request falls, as after a service. The read
    data is loaded with 0, unless the core had done high for the request at
    a reset edge. Then the read data of that service is kept, because the
    ``clk_cfg`` side may be capturing it on the done that it saw before the
    reset. Only a request that the ``clk_cfg`` side forwarded before it saw
    busy high from the reset can be dropped. Once it has seen busy high, the ``clk_cfg`` side forwards
    nothing until busy falls after the window, so a request raised during
    the reset waits and is then served once, with its own data. The window
    must last at least four running core edges. A request level raised
    before the reset ends is seen by the fourth edge at the latest, because
    the first stage may sample it one edge late and each stage adds one.
    The window of five edges in the design meets this.

The model was also checked with the ``clk_cfg`` side waiting for both busy
and done low. That holds as well but adds nothing, because busy covers done
(rule H2). Rules H1, H2 and H7 add to the handshake and reset text of the
interface specification (sections 2.1 and 3): busy is also high while the
core sees the request, the request synchronizer is the one flip-flop pair of
the core without a reset, and ``clk_core`` runs during a ``clk_cfg`` reset.

4. Results
==========

The runs of ``make model`` on the development machine gave the results
below. The times span two or three complete runs of each, which differed
by up to a quarter. A run that finds an error prints its trace into the
run's log under ``build/model/``.

=============================== ============ ============ ==================================
Run                             States       Time         Result
=============================== ============ ============ ==================================
Stateful pipeline               5,988,734    195 to 209 s No error found
Stateful pipeline, starving     3,581,474    158 to 211 s ``register access finishes``
stream                                                    violated, as expected
Register-port handshake         43,767,804   258 to 266 s No error found
Handshake, read data loaded at  24,630 to    under 1 s    ``read data stable while sampled``
every drop                      27,181                    fails, as expected
Handshake, no drop after a core 2,365 to     under 1 s    ``access served after a core reset during it``
reset                           4,170                     fails, as expected
Handshake, busy following the   20,419 to    1 s          ``access forwarded once the core reset is known is served``
request in reset                257,779                   fails, as expected
=============================== ============ ============ ==================================

Most of the time of the two pipeline runs is spent proving the liveness
property after the state space is explored, which takes about 60 s and
30 s. The starving stream sets the constant ``STARVE_STREAM``, under which
the west pins give an operation of the ALU at least every third beat once
operations have begun. No beat then has both neighbours free, so a
stateful access stays pending for ever. The RTL bounds that wait: an
access that finds no free beat in 1,024 cycles is cancelled (interface
specification, section 6.1). The model leaves the cancellation out, so the
run fails on the liveness property and on nothing else, and ``make model``
treats that as a pass.

The handshake run spends about 115 s exploring and 145 s proving
liveness. The model had 165,952 states before the drop of rule H8, the
window and the ghosts of sections 3.1 and 3.3 were added, and 18,247,452
before busy was held high through the reset and the window. With busy
held high but without the ghosts of the two new properties, it has
25,922,864 states, so those ghosts account for the rest. The three broken
variants are the model with one substitution each, and each must fail on
its own property. The states that a failing run explores before it stops
vary from run to run with the threads. CI runs the model and the three
variants (``make handshake-model``) with 2 threads, which took 6 min 12 s,
of which the model took 360 s.

Two further runs were made outside ``make model``. With ``WINDOW_MIN`` at
0 and the assertion ``access served after a core reset during it``
removed, 28,320,188 states were explored in 164 s without error, so every
other property holds for a window of any length, including none. With the
stale mark left out of the hold, 43,015,228 states were explored in 241 s
without error. The mark decides no drop that the properties can see,
because once the window lasts at least one edge, a request that the core
still sees after the reset is dropped at the first running edge and keeps
done high until it falls.

5. Counterexamples
==================

Every counterexample found while the models were written is listed below
with the testbench case that must cover it. Beats are numbered from the
first beat of the case. "Dropped" means an operation one beat after an
executed one, which the spacing rule removes.

5.1 Stateful pipeline
---------------------

The pipeline counterexamples came from variants of the model that break
one of the rules of section 2.4.

==== =========================== ==================================================== ==============================
ID   Variant                     Trace                                                Testbench case
==== =========================== ==================================================== ==============================
P1   No bypass                   Adds on bank 0, lane 0 at beats 0 and 2 (beat 1      ``salu_bypass_two_apart``
                                 dropped). Beat 2 reads at edge 6, before beat 0
                                 writes at edge 8, and misses the first add.
P2   History of one entry        Adds at beat 0 (bank 0), 2 (bank 1) and 4 (bank 0,   ``salu_bypass_older_entry``
                                 same row). Beat 4 reads at edge 8, where beat 0's
                                 write is deferred to W9, and the only entry holds
                                 bank 1.
P3   Oldest entry first          Adds on one word at beats 0, 2 and 4. Beat 4 takes   ``salu_bypass_newest``
                                 beat 0's word and loses beat 2's add.
P4   Bypass compares the row     Add on bank 0 at beat 0, add on bank 1, same row, at ``salu_bypass_bank``
     only                        beat 3. Beat 3 takes bank 0's word and writes it
                                 into bank 1.
P5   No deferred write           Adds on one block at beats 0 and 4. The write of     ``salu_write_deferred``
                                 beat 0 and the read of beat 4 meet at edge 8.
P6   Insertion ignores the beat  A stateful access pending, an idle beat, then an     ``salu_access_before_op``
     behind                      operation. The access rides the idle beat and the
                                 operation is dropped.
P7   Insertion ignores the beat  An executed add at beat 2, idle beats 3 and 4, a     ``salu_access_after_op``
     ahead                       stateful read pending. The read rides beat 3, one
                                 beat after the add, so two slots of one ALU are
                                 adjacent. With an earlier slot on the same block, a
                                 W9 write then meets the read of beat 3.
P8   History holds operations    A register lane write to bank 0, lane 1 rides beat 2 ``salu_lane_write_then_op``
     only                        after an add on lane 1 at beat 0. An add on lane 0
                                 of the same word at beat 4 writes back the old lane
                                 1.
P9   Starving stream (expected)  Operations of one ALU at least every third beat. A   ``salu_access_starved``
                                 stateful access accepted among them is never
                                 inserted.
==== =========================== ==================================================== ==============================

The testbench cases check ``e_stateful`` of every operation, the read data
of every register access, the ``mau_sram`` assertion and the
``SALUn_SPACING`` bits against the reference model. Case
``salu_access_before_op`` is the idle, idle, operation pattern of beats
19 to 21 with a stateful write pending, and the operation on beat 21 must
execute. Case ``salu_access_starved`` runs operations every three beats
with an access pending, checks that it is not acknowledged, then leaves a
gap of three beats and checks that it completes. While the models were
being written, one trace came from an error in the model itself (P5 loaded
from the new P4 within one edge), which was fixed in the model and needs no
case.

5.2 Register-port handshake
---------------------------

The handshake counterexamples came from the first versions of the model
and from variants that break one rule of section 3.4.

==== =========================== ==================================================== ==============================
ID   Variant                     Trace                                                Testbench case
==== =========================== ==================================================== ==============================
H1   Short ``clk_cfg`` reset     The request level of access A is in the core's first ``cfg_reset_after_req``
                                 synchronizer stage when ``rst_cfg_n`` falls. The
                                 reset ends before it reaches the core. The
                                 ``clk_cfg`` side sees busy low, accepts access B and
                                 changes the fields while the core accepts on A's
                                 level.
H2   Busy without the request    Access A completes, then a core reset. The           ``core_reset_after_done``
     term                        ``clk_cfg`` side acknowledges A from the done
                                 already in its synchronizer and sees busy low from
                                 the reset. The core, out of reset, still sees A's
                                 request and accepts A again while B's fields are
                                 written.
H3   Request synchronizer reset  As H2, with the synchronizer cleared by the core     ``core_reset_after_done``
     by the core reset           reset and refilled with A's level after it.
H4   Busy synchronizer resets to A ``clk_cfg`` reset while the core serves A. After   ``cfg_reset_during_access``
     0                           the reset the ``clk_cfg`` side forwards B at once,
                                 and A's done answers B with A's data.
H5   No wait after ``clk_cfg``   As H4, with the wait for busy removed.               ``cfg_reset_during_access``
     reset
H6   Read data reset by the core Done of A is in the ``clk_cfg`` synchronizer when a  ``core_reset_after_read``
     reset                       core reset clears the read data. The ``clk_cfg``
                                 side acknowledges A with the cleared data.
H7   Read data loaded at every   Done of A is in the ``clk_cfg`` synchronizer when a  ``core_reset_after_read``
     drop                        core reset comes. The core still sees A's request,
                                 drops it at the first edge after the reset and
                                 loads 0, which the ``clk_cfg`` side captures for A.
H8   No drop after a core reset  A is forwarded while the core is in reset, and its   ``core_reset_request_edges``
                                 level reaches the core's synchronizer during the
                                 reset. The core accepts A at the first edge after
                                 the reset and serves it.
H9   Window of three edges       A is forwarded after the last core edge in reset.    ``core_reset_request_edges``
                                 The first stage samples it one edge late, and the
                                 core sees it at the fourth edge after the reset,
                                 once the window has closed, and serves it.
H10  Busy follows the request in A's request level is in the core's synchronizer      ``core_reset_wait``
     reset, without the window   when ``rst_core_n`` falls, after a ``clk_cfg``
     term                        reset has dropped the level. Busy is high at the
                                 first reset edge, while the core still sees A, and
                                 low at the next. The ``clk_cfg`` side sees busy
                                 rise and fall during the reset and forwards the
                                 waiting request again. The core sees it in the
                                 window and drops it, and ``cfg_ack`` rises with
                                 read data 0.
==== =========================== ==================================================== ==============================

Each handshake case runs with lookups on the west pins and checks that
every ``cfg_ack`` answers its own request with its own data, that no
``cfg_ack`` comes without a request, and that a request raised in the
first ``clk_cfg`` cycle after the reset completes. Case
``cfg_reset_after_req`` pulses ``rst_cfg_n`` for the minimum of four
``clk_cfg`` cycles in the cycle after ``cfg_req`` rises. Case
``cfg_reset_during_access`` holds a stateful access waiting under
operations every three beats while ``rst_cfg_n`` pulses.

Case ``core_reset_after_done`` places the core reset 4 to 61 ``clk_core``
cycles after a lane-3 commit is requested. It checks that the word is
either the staged word or the old one, and the staged word whenever the
reset fell after ``cfg_ack``, that ``STATUS.CORE_RESET`` is set, and that
the two writes that follow are each served and acknowledged once. Case
``core_reset_after_read`` checks that a read in flight returns 0 or the
value read before the reset, and exactly the value when its ``cfg_ack``
rises too early to come from a drop. Case ``core_reset_at_ack`` checks
that the access after the reset returns its own data, or 0 only where the
rule allows a drop. Case ``core_reset_lane_write`` writes each lane of a
stateful word with both ALUs off and the west bus idle, and lets
``rst_core_n`` fall for 5 cycles at every ``clk_core`` cycle from 0.5 ns
after ``cfg_req`` to past ``cfg_ack``, at both ``clk_cfg`` phases. It
checks that ``cfg_ack`` rises once, that the other three lanes and all four
staging registers are unchanged, and that the addressed lane holds the old
or the new value (the new one if the reset fell after ``cfg_ack``). Case
``core_reset_request_edges`` raises a write of ``SALU0_COMPARE`` before the
pin falls, during the reset and after it, with resets of 4 to 12 cycles.
It checks the reset value where the request is dropped, the written value
where it is served, and either one in between.

6. Reference model
==================

The reference model in Python (``model/mau_ref.py``) follows the
interface specification beat by beat and has no notion of cycles inside
the block. The testbench cannot call it, because the bench runs without
DPI or file access, so it carries its own model in SystemVerilog, written
from the same specification. ``MauRef.beat()`` takes the next west beat and, if
one rides it, a register access, and returns the east outputs of that beat
and the read data of the access. An idle beat is ``MauRef.beat()`` without
a beat. ``MauRef.reset_core()`` applies a core reset.

The effects of a register access riding beat *X* are placed in beat order
as listed below.

================================================= ==========================================
Access                                            Seen by
================================================= ==========================================
Configuration write (global or block)             Readback and the role check at once,
                                                  lookups and operations from beat *X* + 2
Table write of lane 3 (way, action or off block)  Lookups from beat *X* + 1
Table write of lanes 0 to 2, staging write        At once (no macro access)
Stateful read or lane write                       In beat order with the operations of its
                                                  ALU: after beat *X* - 1, before *X* + 1
Read of ``STATUS``                                Spacing drops of beats before *X*
Write of 1 to ``STATUS``                          Clears the spacing drops of beats before
                                                  *X*. A drop on *X* stays set.
================================================= ==========================================

The model raises an error when an access rides a beat that does not leave
its target free, so a testbench that places accesses wrongly fails at
once. ``MauRef.leaves_free()`` applies the rule of the interface
specification (section 6.1) to a beat and its two neighbours, which lets
a user of the model bound the beat that an accepted access can ride.
The staging registers
have no reset and start at 0 in the model, so no test reads them before
writing them.

The model's own tests run with ``python3 -m unittest model/test_mau_ref.py``
from the repository root and need only the Python standard library. The CRC
tests anchor both polynomials on standard check values of the string
``123456789`` (0x0376E6E7 for CRC-32/MPEG-2, and 0xCBF43926 and 0xE3069283
for the reflected CRC-32 and CRC-32C through the bit-reversal identity),
compare the bitwise CRC with a table-driven one, and compare CRC-A with the
library CRC-32 on random keys.
