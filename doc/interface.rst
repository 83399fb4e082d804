.. ====================================================================
.. interface.rst
.. Ports, registers and ordering of mau_cluster
.. ====================================================================

====================================
mau_cluster: interface specification
====================================

1. Overview
===========

``mau_cluster`` takes one lookup per ``clk_core`` cycle on its west edge
and delivers its result on the east edge exactly 11 cycles later. It never
stalls and has no backpressure. Table writes, readback and configuration
arrive on a four-phase register port on the south edge, clocked by
``clk_cfg``. The block count ``NUM_BLOCKS`` is 12. Every number that
verification needs is given once, in this document or in the plan.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and scan ports are listed below.

=============== ===== ===== ==============================================
Port            Width Dir   Description
=============== ===== ===== ==============================================
``clk_core``    1     in    Core clock, 909 ps (1.1 GHz)
``rst_core_n``  1     in    Core reset, active low, asynchronous at the pin
``clk_cfg``     1     in    Register-port clock, 5.0 ns, asynchronous to ``clk_core``
``rst_cfg_n``   1     in    Register-port reset, active low, asynchronous at the pin
``scan_en``     1     in    Scan shift enable; 0 in functional mode
``scan_in``     24    in    Scan chain inputs
``scan_out``    24    out   Scan chain outputs; 0 in the RTL, stitched after synthesis
=============== ===== ===== ==============================================

A reset must be held low for at least 4 cycles of its own clock, with both
clocks running. Both resets are synchronized inside the block. Counting
the first rising edge of its clock after the pin changes as edge 1, a
reset acts at edge 3 after the pin falls (the east outputs, or ``cfg_ack``
and ``cfg_rdata``, are 0 from then) and ends at edge 3 after the pin rises.
After a core reset, that edge samples the first beat that is looked up.
The core reset reaches the register file, the blocks and the ALUs through
one more register (plan, section 4.3), so their registers act at edge 4
after the pin falls and run from edge 4 after it rises.
``clk_core`` must run during a ``clk_cfg`` reset, because a request level
that is on its way to the core must reach it before the ``clk_cfg`` side
leaves reset. Outside a reset either clock may stop. An access in flight
completes once both clocks run.

2.2 West: lookup input
----------------------

The west bus is sampled on every rising edge of ``clk_core``. It has an
input delay of 590 ps. A beat is a cycle with ``w_valid`` high. A cycle with
``w_valid`` low is an idle beat. The other fields are ignored on an idle
beat.

=============== ===== ==================================================
Port            Width Description
=============== ===== ==================================================
``w_valid``     1     Beat valid
``w_key``       48    Exact-match key
``w_profile``   8     Table profile
``w_sidx``      16    Stateful index: bank ``[15:10]``, row ``[9:2]``, lane ``[1:0]``
``w_operand``   32    Stateful operand
=============== ===== ==================================================

2.3 East: result output
-----------------------

The east bus is driven from registers on ``clk_core`` and has an output
delay of 410 ps. A beat that enters the west pins in cycle *n* appears on
the east pins in cycle *n* + 11. Every east output is 0 in a cycle in which
``e_valid`` is low.

=================== ===== ==============================================
Port                Width Description
=================== ===== ==============================================
``e_valid``         1     Result valid, ``w_valid`` delayed by 11 cycles
``e_hit``           1     The lookup hit a way entry
``e_action_ptr``    12    Action pointer of the hit entry, 0 on a miss
``e_action_data``   256   Action data, eight 32-bit lanes, 0 on a miss
``e_stateful``      32    Stored value before the stateful operation, 0 if none ran
=================== ===== ==============================================

2.4 South: register port
------------------------

The register port is synchronous to ``clk_cfg``, with 2.5 ns input and
output delays.

=============== ===== ===== ==============================================
Port            Width Dir   Description
=============== ===== ===== ==============================================
``cfg_req``     1     in    Request
``cfg_we``      1     in    1 for a write, 0 for a read
``cfg_addr``    16    in    Word address (section 4)
``cfg_wdata``   32    in    Write data
``cfg_ack``     1     out   Acknowledge
``cfg_rdata``   32    out   Read data, valid while ``cfg_ack`` is high after a read
=============== ===== ===== ==============================================

3. Register-port handshake
==========================

The port uses a four-phase handshake. The requester raises ``cfg_req``
with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable. The block raises
``cfg_ack`` when the access is complete, with ``cfg_rdata`` valid on a
read. The requester then drops ``cfg_req``, and the block drops
``cfg_ack`` in the next ``clk_cfg`` cycle. ``cfg_rdata`` is 0 after a write
and holds its value until the next access completes. The fields must stay
stable from the rise of ``cfg_req`` until ``cfg_ack`` rises. A new request
may be raised in any cycle after ``cfg_ack`` has fallen. A request raised
earlier, or while the block is busy, is held off: ``cfg_ack`` does not
rise until the block can serve it.

The ``clk_cfg`` side captures the fields when it accepts the request and
passes the access to the core through a level request and two
synchronizers. The core copies the fields when it accepts the request and
finishes the access even if the request is withdrawn. The core returns two
levels, done and busy, each through a two-flop synchronizer into
``clk_cfg``. Busy is high while an access is accepted and not finished,
while done is high, while the core sees the request level high, and while
the core is in reset and for five cycles after it (section 7.1). The
synchronizer of busy resets to 1 and that of done to 0. The core's
synchronizer of the request level has no reset, so that a request that is
still high after a core reset is seen at once. After its own reset and
after every access, the ``clk_cfg`` side accepts a request only once it
sees busy low. The earliest acceptance after an access is two ``clk_cfg``
cycles after its request level fell, so the busy level that lets it in was
sampled at least one ``clk_cfg`` cycle after that fall. A core that still
sees the old request, because a short core reset ended while its
synchronizer still showed the level high, drops it (section 7.1) and is
busy by then, and the next request waits until the drop is finished.
A request raised while the core is in reset therefore waits and is served
after the reset, except one that the ``clk_cfg`` side accepted before it
saw busy high, which section 7.1 bounds. ``cfg_ack`` rises only for a
request that the ``clk_cfg`` side has forwarded.

A round trip takes 5 to 7 ``clk_cfg`` cycles at the rated clocks, from the
edge that accepts ``cfg_req`` to the edge that raises ``cfg_ack``, plus the
wait for a beat that leaves the target free (section 6). The count depends
on the phase of the two clocks and on the synchronizers, so the testbench
must not depend on it.

4. Register map
===============

4.1 Address decoding
--------------------

Addresses are word addresses. ``cfg_addr[15:14]`` selects the region.

============= ================================= =========================
``[15:14]``   Region                            Decoding
============= ================================= =========================
``00``        Global registers                  ``[13:0]`` register index
``01``        Block configuration               block ``[7:4]``, register ``[3:0]``
``10``        Reserved                          reads 0, writes ignored
``11``        Table memory                      block ``[13:10]``, row ``[9:2]``, lane ``[1:0]``
============= ================================= =========================

In the block configuration region, an address with bits ``[13:8]`` not
zero, or a register other than 0 and 1, is unmapped. A read of an unmapped
address, of a block at or above ``NUM_BLOCKS``, or of a reserved field
returns 0. A write there is ignored. Every access is
acknowledged.

4.2 Global registers
--------------------

The global registers are listed below with their reset values. "Core"
means that a core reset restores the value. The staging registers have no
reset.

========= ================= ====== =========== ===================================
Address   Name              Access Reset       Fields
========= ================= ====== =========== ===================================
0x0000    ``ID``            RO     constant    ``0x4D43_01NN``, NN = ``NUM_BLOCKS``
                                               as a binary byte (0x0C for 12 blocks)
0x0001    ``STATUS``        RW1C   core: 0x1   bit 0 ``CORE_RESET``, bit 1 ``ROLE_ERROR``,
                                               bit 2 ``SALU0_SPACING``, bit 3 ``SALU1_SPACING``,
                                               bit 4 ``ACCESS_TIMEOUT``
0x0004    ``STAGE0``        RW     none        staging word bits ``[31:0]``
0x0005    ``STAGE1``        RW     none        staging word bits ``[63:32]``
0x0006    ``STAGE2``        RW     none        staging word bits ``[95:64]``
0x0007    ``STAGE3``        RW     none        staging word bits ``[127:96]``
0x0008    ``SALU0_CTRL``    RW     core: 0     ``[7:0]`` profile, ``[10:8]`` opcode, ``[16]`` enable
0x0009    ``SALU0_COMPARE`` RW     core: 0     compare value of compare-and-set
0x000A    ``SALU1_CTRL``    RW     core: 0     as ``SALU0_CTRL``
0x000B    ``SALU1_COMPARE`` RW     core: 0     as ``SALU0_COMPARE``
========= ================= ====== =========== ===================================

Unused bits of every register, ``STATUS`` and ``SALUn_CTRL`` included,
read as 0. The staging registers are unknown after power-up until software
writes them. ``STATUS`` bits are sticky. A write of 1 clears a bit, and a
write of 0 leaves it. ``CORE_RESET`` is set by every core reset.
``ROLE_ERROR`` is set by a refused configuration write (section 5.3).
``SALUn_SPACING`` is set when ALU *n* drops an operation that came one beat
after the one it executed. A write of 1 clears the drops of beats before
the beat that carries the write (section 6.1), and a drop on that beat
stays set. ``ACCESS_TIMEOUT`` is set when an access is cancelled because
no beat left its target free (section 6.1).

4.3 Block configuration
-----------------------

Each block has two configuration registers, both reset to 0 by a core
reset, so that every block is off after a core reset.

========= =============== ===========================================================
Register  Name            Fields
========= =============== ===========================================================
0x0       ``BLK_CFG0``    ``[1:0]`` role (0 off, 1 way, 2 action, 3 stateful),
                          ``[4]`` hash select (0 CRC-A, 1 CRC-B),
                          ``[12:8]`` row-slice offset, ``[23:16]`` profile
0x1       ``BLK_CFG1``    ``[7:0]`` version mask (way),
                          ``[9:8]`` entry width (action: 0 32-bit, 1 64-bit, 2 or 3 128-bit),
                          ``[14:12]`` start lane (action), ``[19:16]`` bank (action),
                          ``[20]`` owning ALU (stateful), ``[29:24]`` bank (stateful)
========= =============== ===========================================================

The address of register *r* of block *b* is ``0x4000 + 16 b + r``.

4.4 Table memory
----------------

Region ``11`` reaches the macro word at row ``[9:2]`` of block ``[13:10]``.
What an access does depends on the block's role when the access is
served. An access in flight at a core reset is not served after the reset
(section 7.1), so the reset configuration never decides what it does.

============ ======= =====================================================
Role         Access  Effect
============ ======= =====================================================
off, way,    write   Lane 0 to 2: ``cfg_wdata`` goes to ``STAGEn``, no macro access.
action               Lane 3: ``cfg_wdata`` goes to ``STAGE3``, then the whole
                     staged word ``{STAGE3..STAGE0}`` replaces the macro word.
off, way,    read    Returns lane ``[1:0]`` of the macro word.
action
stateful     write   Replaces lane ``[1:0]`` of the word, through the owning ALU.
                     The other lanes and the staging registers are unchanged.
stateful     read    Returns lane ``[1:0]`` of the word, through the owning ALU,
                     including every earlier operation.
============ ======= =====================================================

A macro write replaces the whole 128-bit word.

5. Function
===========

5.1 Lookup
----------

The hash unit computes two CRCs of the 48-bit key, both without reflection,
with an initial value of 0xFFFFFFFF and no final XOR, taking ``w_key[47]``
first:

.. code-block:: text

   crc = 0xFFFFFFFF
   for i = 47 down to 0:
       feedback = crc[31] xor key[i]
       crc = (crc << 1) mod 2**32
       if feedback: crc = crc xor POLY

CRC-A uses POLY = 0x04C11DB7 and CRC-B uses POLY = 0x1EDC6F41. A block's
row is ``(crc >> offset) & 0xFF`` of the CRC that its hash select names,
with bits above bit 31 read as 0.

A way block serves its profile. On every valid beat of that profile it
reads the word at its row. A word holds entry 0 in bits ``[63:0]`` and
entry 1 in bits ``[127:64]``. The entry fields are listed below.

============ =========================
Entry bits   Field
============ =========================
``[63]``     valid
``[62:60]``  version
``[59:48]``  action pointer
``[47:0]``   key
============ =========================

An entry hits when it is valid, its key equals ``w_key``, and bit *version*
of the block's version mask is 1. The first hit is taken over the way
blocks of the beat's profile, lowest block first and entry 0 before entry
1. ``e_hit`` is 1 and ``e_action_ptr`` is that entry's pointer. With no
hit, ``e_hit``, ``e_action_ptr`` and ``e_action_data`` are 0.

5.2 Action data
---------------

An action block answers a beat when the beat hit, the beat's profile equals
the block's profile, and the upper bits of the pointer equal the low bits
of the block's bank. The split of the pointer depends on the entry width.

======= ============ ================ ============== ============== =====
Width   Bank bits    Compared with    Row            Entry          Lanes
======= ============ ================ ============== ============== =====
32      ``[11:10]``  bank ``[1:0]``   ``ptr[9:2]``   ``ptr[1:0]``   1
64      ``[11:9]``   bank ``[2:0]``   ``ptr[8:1]``   ``ptr[0]``     2
128     ``[11:8]``   bank ``[3:0]``   ``ptr[7:0]``   none           4
======= ============ ================ ============== ============== =====

Entry *k* of width *w* is bits ``[w(k+1)-1 : wk]`` of the macro word. The
result fills lanes *L*, *L*+1, ... modulo 8 from the start lane *L*, with
its low 32 bits in lane *L*. Lane *j* is ``e_action_data[32j+31:32j]``. A
128-bit result at lane 6 fills lanes 6, 7, 0 and 1. The results of all
answering blocks are ORed, and lanes that no block fills are 0.

5.3 Roles and configuration changes
-----------------------------------

A block's role changes only to or from off. A write of ``BLK_CFG0`` that
would change one active role (way, action or stateful) into another active
role is refused as a whole and sets ``STATUS.ROLE_ERROR``. A write of
``BLK_CFG0`` or ``BLK_CFG1`` after which two stateful blocks would have the
same owning ALU and the same stateful bank is refused in the same way,
because an operation keeps one word for each bank and row. A write of
``BLK_CFG1`` that changes the owning ALU or the stateful bank of a stateful
block is refused in the same way. The writes of earlier operations may
still be in flight when the first operation under the new owner or bank
reads, and neither bypass would hold them. Software therefore sets
``BLK_CFG1`` before it makes a block stateful, and moves a block to the
other ALU or to another bank through off. Every other configuration write
is accepted, including changes of other fields while the block is active.

5.4 Stateful operations
-----------------------

A valid beat whose profile equals ``SALUn_CTRL.profile`` while
``SALUn_CTRL.enable`` is 1 is an operation of ALU *n*. Both ALUs may take
one beat. The operation addresses bank ``w_sidx[15:10]``, row
``w_sidx[9:2]`` and lane ``w_sidx[1:0]``. It reads the 32-bit stored value
*old* from the stateful block owned by ALU *n* whose stateful bank equals
the index's bank, computes *new* from *old* and ``w_operand`` by the ALU's
opcode, and writes *new* into that lane of the block. The other lanes are
unchanged.

======= ========================= ===========================================
Opcode  Operation                 *new*
======= ========================= ===========================================
0       add                       (*old* + operand) mod 2\ :sup:`32`
1       subtract                  (*old* - operand) mod 2\ :sup:`32`
2       minimum                   unsigned minimum of *old* and operand
3       maximum                   unsigned maximum of *old* and operand
4       compare-and-set           operand if *old* equals ``SALUn_COMPARE``, else *old*
5 to 7  none                      *old*
======= ========================= ===========================================

``e_stateful`` is the OR over both ALUs of *old* for each ALU that executed
an operation on the beat, and 0 when none did.

An ALU executes an operation unless it executed one on the beat just
before. An operation that comes one beat after an executed one is dropped:
it reads and writes nothing, gives 0, and sets ``STATUS.SALUn_SPACING``. A
dropped operation does not count as executed, so in operations on beats 0,
1 and 2, beat 1 is dropped and beats 0 and 2 execute.

Each operation sees the result of every earlier operation on the same
bank and row, including those not yet written to the macro.

An operation on a bank that no stateful block of its ALU holds reads 0,
writes nothing and gives 0 on ``e_stateful``. A later operation on the
same bank and row does not see it, so every such operation gives 0
whatever its spacing. It still counts as executed for the spacing rule.

6. Ordering and shared resources
================================

6.1 Register operations in the beat stream
------------------------------------------

The core serves an accepted access by inserting it into the first beat that
leaves its target free. The access then travels with that beat, and it is
ordered against lookups by the beat's place in the stream. The ``clk_cfg``
edge that accepts ``cfg_req`` raises the request level, and the earliest
beat that can carry the access is the beat sampled at the fourth
``clk_core`` edge after that edge (the fifth when a synchronizer resolves
one cycle late). A beat leaves a target free as listed below.

=========================================== ===============================================
Target                                      Beats that leave it free
=========================================== ===============================================
Global and block configuration registers,   every beat
staging, table writes to lanes 0 to 2 of
a non-stateful block
Table read, or lane-3 write, of an off      every beat
block
Table read, or lane-3 write, of a way or    a beat that is idle or whose profile differs
action block                                from the block's
Table access of a stateful block            a beat that carries no operation of the owning
                                            ALU, where the beats just before and just after
                                            carry none either, counting dropped operations
=========================================== ===============================================

Because a stateful access needs three consecutive beats without an
operation of the owning ALU, an ALU that receives an operation every two or
three beats holds off register access to its words. Likewise, lookups of a
block's profile on every beat hold off its table reads and lane-3 writes.
An access that has waited 1,024 ``clk_core`` cycles for a free beat is
cancelled. It reads and writes nothing, completes with ``cfg_rdata`` 0,
and sets ``STATUS.ACCESS_TIMEOUT``. The port is then free again, so
software can disable the ALU or the profile that held the access off, and
retry. The wait starts two cycles after the core accepts the access.
Register accesses that always find a free beat (configuration registers,
staging and table writes to lanes 0 to 2 of a non-stateful block) are
never cancelled.

6.2 Outcomes where requests meet
--------------------------------

The cases in which two requests meet on one address or resource are listed
below with their outcome.

============================================= =================================================
Case                                          Outcome
============================================= =================================================
Lookup and table write on one word            A lookup that enters the west pins after
                                              ``cfg_ack`` rises sees the new word. One that
                                              entered before ``cfg_req`` rose sees the old one.
                                              Between the two the order is free, and each
                                              lookup sees either the whole old or the whole new
                                              word.
Lookup and configuration write                As above: each lookup sees the whole old or the
                                              whole new configuration of the cluster.
Stateful operation and register access on     The access is ordered by its beat. A read returns
one word                                      the value after every earlier operation. A write
                                              is seen by every later operation. Operations
                                              before ``cfg_req`` rose are earlier, operations
                                              after ``cfg_ack`` rose are later, and between the
                                              two the order is free.
Two operations of one ALU on one word         Each sees the result of the other in beat order.
Two operations of one ALU one beat apart      The second is dropped and sets its spacing bit.
Both ALUs on one beat                         Both execute, on their own blocks;
                                              ``e_stateful`` is the OR of the two old values.
Both ALUs owning one block                    Not possible: a block has one owner.
Two stateful blocks of one ALU with one bank  Not possible: the configuration write that
                                              would make it is refused and sets
                                              ``STATUS.ROLE_ERROR``.
Action blocks filling one lane                Their results are ORed.
Role change between two active roles          Refused, ``STATUS.ROLE_ERROR`` set.
Owner or bank change of a stateful block      Refused, ``STATUS.ROLE_ERROR`` set.
Register write to one lane of a stateful      Only the addressed lane is replaced, in the
word and operations on its other lanes        beat order above. Updates of the other lanes
                                              before and after the write are kept.
Operation on a bank that no block of its ALU  Reads 0 and writes nothing. Not seen by any
holds                                         later operation.
Register access and a stream that leaves its  The access is cancelled after 1,024 cycles and
target no free beat                           sets ``STATUS.ACCESS_TIMEOUT``.
Role change through off under traffic         Lookups before the first write use the old role,
                                              lookups after the second use the new one.
Core reset just after an access completed     The core drops the request that it still sees
                                              (section 7.1) and serves it no second time. The
                                              next request is accepted after the drop, and is
                                              acknowledged once.
Core reset while an access is in flight       The access is dropped (section 7.1): what it did
                                              before the reset stands, and nothing more.
============================================= =================================================

7. Resets
=========

7.1 Core reset alone
--------------------

A core reset empties the pipeline, so ``e_valid`` is low until 11 cycles
after the first beat that follows the reset. It returns every block to off,
clears both ALU control and compare registers, clears ``STATUS`` except
``CORE_RESET``, which it sets, and clears the core side of the handshake.
It keeps the macro contents and the staging registers. Macro writes that
fall on or before the fourth ``clk_core`` edge after ``rst_core_n`` falls
are made, and later ones are not. The plan, section 3.1, gives the edge of
each write. A register access that a beat carries at the fourth edge still
loads its staging register there, so a lane-3 table write can leave
``STAGE3`` loaded and the macro word unchanged. Beats on the west pins are ignored while the core is in reset.

A register access in flight at a core reset is not served after it,
because the reset configuration would decode it as another access (a
stateful lane write as a write of the staging registers, say). The core
holds busy high from the fourth ``clk_core`` edge after ``rst_core_n``
falls until the ninth edge after it rises, and drops every request that it
sees while it is in reset or at the first five ``clk_core`` edges at which
it runs after the reset (edges 4 to 8 after ``rst_core_n`` rises, section
2.1). It raises done for a dropped request once without serving it, so
``cfg_ack`` rises once, and the request changes no register, staging word
or macro word. ``cfg_rdata`` is then 0, or, if the core had finished the
access before the reset, the read data of that service. What the access
did before the reset stands: a write that the core made before the reset
is kept, and one that it had not made is not made after it.

At the rated clocks, the bounds are these. A request that the ``clk_cfg``
side accepts (section 3) before ``rst_core_n`` falls, or whose ``cfg_req``
rose before it fell while the port was free, is served before the reset
or not at all. A request accepted at or before the third ``clk_cfg`` edge
after ``rst_core_n`` falls can be dropped. From the fourth edge on, the
``clk_cfg`` side sees busy high and accepts no request until the reset
has ended: a request raised then waits, with ``cfg_ack`` low, and is
accepted by the fifth ``clk_cfg`` edge after ``rst_core_n`` rises (the
third after busy falls at the ninth ``clk_core`` edge after the rise).
It is served once, with the configuration as it is then, which is the
reset configuration unless an earlier access has changed it. Software
therefore repeats, once it has configured the block again, every access
that was not acknowledged when ``rst_core_n`` fell and every access whose
``cfg_req`` it raised before the third ``clk_cfg`` edge after that fall.
A table write served after the reset writes the word that software
staged, since the staging registers keep their contents.

7.2 Register-port reset alone
-----------------------------

A ``clk_cfg`` reset drops ``cfg_ack`` and the request to the core. It
clears ``cfg_rdata`` to 0. An
access that the core has accepted is still finished in the core, and its
read data is discarded. After the reset, the ``clk_cfg`` side forwards no
request until it sees busy low. ``cfg_req`` is ignored while the
``clk_cfg`` side is in reset. Lookups are not affected.

7.3 Access after a reset
------------------------

A request raised in the first ``clk_cfg`` cycle after the register-port
reset ends is served once the core is idle, unless a core reset drops it
(section 7.1). If the core still holds an
access after a register-port reset, a core reset ends it and busy falls
at the ninth ``clk_core`` edge after ``rst_core_n`` rises (section 7.1).
A request that waits for it is accepted by the third ``clk_cfg`` edge
after that edge and served. A beat in the first
``clk_core`` cycle after the core reset ends is looked up with the reset
configuration and misses.
