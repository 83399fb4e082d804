.. ====================================================================
.. plan.rst
.. Implementation plan and specification of mau_cluster
.. ====================================================================

================================
mau_cluster: implementation plan
================================

1. Design
=========

``mau_cluster`` is one of the four exact-match and action memory clusters
of a match-action stage. Each core cycle it takes one lookup from the
stage's match crossbar on the west edge, hashes the 48-bit key with two
CRCs, reads up to ``NUM_BLOCKS`` cuckoo ways, compares both entries of
every way, reads the action data that the hit's pointer addresses, runs the
stateful operation of the beat, and delivers the result on the east edge
11 cycles after the key. It never stalls. Table writes, readback and
configuration arrive on a register port on the south edge, clocked by
``clk_cfg``, and ride beats that leave their target free.

The block is implemented flat on ASAP7 with a seven-layer stack (M1 to
M7), at 1.1 GHz (909 ps). The memory is ``NUM_BLOCKS`` = 12 macros
``fakeram_256x128`` (256 words of 128 bits), each behind the wrapper
``mau_sram``. The ports, the register map and the ordering rules are given
in the interface specification. This document gives the pipeline, the
memory schedule, clocking, resets, scan, the floorplan and the power grid.

2. Units
========

Each unit is one module in one file. The units are listed below.

==================== ===== ==========================================================
Module               Count Function
==================== ===== ==========================================================
``mau_cluster``      1     Top level
``mau_ingress``      1     West registers, profile match, spacing check, insertion of
                           register operations at P3
``mau_crc32``        2     CRC-A and CRC-B of the key (one combinational CRC each)
``mau_block``        12    Row address, request registers, macro, read register with
                           sub-word select and rotation, entry compare, write select
``mau_sram``         12    Wrapper of ``fakeram_256x128``, one-request-per-edge assertion
``mau_hit_select``   1     First hit over the member ways and its pointer
``mau_salu``         2     Stateful ALU: read word, bypass, result, write word
``mau_merge``        1     Half select and OR tree into the 256-bit bus
``mau_egress``       1     East registers
``mau_regs``         1     Core side of the register port, configuration, staging, status
``mau_cfg_port``     1     ``clk_cfg`` side of the register port
``mau_sync``         5     Two-flop synchronizer
``mau_reset_sync``   2     Reset synchronizer
``mau_clock_gate``   many  Wrapper of the kit's integrated clock gate
==================== ===== ==========================================================

3. Pipeline
===========

3.1 Stages
----------

A beat on the west pins in cycle 0 is in stage P\ *k* after rising edge
*k* of ``clk_core``. A macro access shown as M\ *k* or W\ *k* is sampled
by the macro at edge *k*, from request registers loaded at edge *k* - 1.
The stages are listed below.

====== ============================================================= ==========================
Stage  Step                                                          Place
====== ============================================================= ==========================
P1     West registers, no logic ahead of them                        West edge, north
P2     CRC-A and CRC-B; profile match per block and per ALU           North strip, west end
P3     Spacing check; insertion of a register operation; row address North strip, above each
       and enables per block, registered beside the macro            channel
M4     Read of way blocks, stateful blocks and off blocks (table)    Macro row
P5     Read register, 128 bits per block                             Channel, beside ``rd_out``
P6     Compare of both entries per way; ALU read word with bypass    Channel; south strip
P7     First hit and pointer; ALU result and 128-bit write word      South strip
P8     Action row, entry and answer per block, registered beside the Channel
       macro
W8     Stateful write, from the ALU's P7 registers                   Macro row
W9     Stateful write deferred by one cycle                          Macro row
M9     Read of action blocks                                         Macro row
P10    Read register, loaded with the selected entry rotated to its  Channel
       lane within 128 bits, and a 4-bit upper-half mask
P11    Half select, OR within each channel, OR tree across the south East registers at the
       strip, east registers                                         south-east
====== ============================================================= ==========================

The key to result latency is 11 cycles, one under the limit of 12. The
spare cycle is kept for a long path found after placement.

The key, profile and operand are carried to each channel in local pipeline
registers, so that no register drives all twelve compare points. The
macro's output has time for a 4:1 multiplexer ahead of the P10 read
register, so the entry select and the rotation within 128 bits are done
there, and P11 keeps only the half select and the OR tree. Lane position
*p* of the P10 register feeds bus lane *p* when its upper bit is 0 and
lane *p* + 4 when it is 1. The tree carries at most two 256-bit buses
across any vertical cut of the south strip.

3.2 Memory port schedule
------------------------

Each macro sees at most one request per edge, and ``mau_sram`` asserts it.
Way blocks are read at M4 and action blocks at M9, so the two reads of one
beat never meet on one macro. ``rd_out`` is valid only in the cycle after a
read, so a read register loads only then, through a clock gate.

A stateful operation of beat *b* reads its blocks at edge *b* + 4 and
writes the whole 128-bit word at edge *b* + 8 (W8), from the ALU's P7
registers. When the block's request register holds a read for edge
*b* + 8, which only an operation or register access of the same ALU on
beat *b* + 4 can cause, the write waits one cycle in the ALU's P8
registers and is made at edge *b* + 9 (W9). Edge *b* + 9 is then free,
because nothing of that ALU can read on beat *b* + 5.

The blocks that an operation writes are the blocks that it read, carried
as a mask from P3, so the write needs no configuration of its own.

3.3 Bypass
----------

An operation of beat *b* reads the macro at edge *b* + 4. The writes of
operations on beats *b* - 2, *b* - 3 and *b* - 4 may not have reached the
macro by then. Operations of one ALU are at least two beats apart, so at
most two of them are pending. Each ALU keeps the bank, row and write word
of its last two slots, which are executed operations and register
accesses alike. At P6 it takes the newest of them
whose bank and row (``w_sidx[15:2]``) equal the operation's, else the OR of
the read registers of the blocks that it read. The result register of
beat *b* - 2 feeds the operand select of beat *b* in the next cycle, and
that path closes in one cycle without an exception. Every slot is a
read-modify-write, and a register read writes its word back unchanged. The
rules that the stateful pipeline model needed are given in the models
specification, section 2.4.

3.4 Register operations
-----------------------

The core holds at most one register operation in the pipeline. It is
inserted at P3, where the insertion logic sees the beat ahead (P4), the
beat entering P3 and the beat behind (P2), and it travels with its beat.
The access is finished two cycles after that beat leaves P11, once its
read data has passed the readback registers (section 3.6). A table read
returns the lane from the P5 read register (way and off blocks), the P10
read register (action blocks, loaded without rotation), or the ALU's P6
word (stateful blocks). A lane-3 table write of a way or off block is
written at M4, of an action block at M9. A stateful access is an operation
of the owning ALU that reads, or replaces one lane, of the addressed block
only.

3.5 Configuration by stage
--------------------------

Each configuration field is held at the stage that uses it, and is written
when the beat that carries the write leaves that stage. The fields used
to load P2 are written at the insertion edge. The canonical copy in
``mau_regs``, which readback and the role check use, is also written at the
insertion edge. With the carrying beat *X*, beats up to *X* + 1 see the old
configuration in every stage and beats from *X* + 2 on see the new one. The
copies are listed below.

======= ===============================================================
Stage   Fields
======= ===============================================================
P2      Block role and profile; ALU profile and enable
P3      Block role, hash select, offset, owning ALU, stateful bank
P6      Version mask
P7      ALU opcode and compare value
P8      Block role, profile, entry width, start lane, action bank
======= ===============================================================

3.6 Register readback
---------------------

The twelve read registers span the whole macro row, so the lane select
in every block and the OR over all blocks cannot reach the core's read
data register (``result`` in ``mau_regs``) in one cycle. The table readback
therefore takes three registered steps, none of which crosses more than
half the row:

- Each block registers its selected lane (``read_lane``) beside its
  channel, one cycle after its read register.
- Each half of the row ORs the lanes of its blocks into one register one
  cycle later (``readback_west`` for blocks 0 to 5, ``readback_east`` for
  blocks 6 to 11, whole channels each).
- ``result`` takes the OR of the two halves in the next cycle.

Only the target block drives a lane that is not 0. A block's lane register
loads while the block is the target and once more after that, which
clears it, and the half registers load while an access is active. The
edge at which each kind of read reaches ``result``, counted from the beat
that carries the access as in section 3.1, is listed below.

=================================== ============== ====== ====== ========
Read                                Source         Lane   Half   Result
=================================== ============== ====== ====== ========
Way or off block                    P5 register    6      7      8
Action block                        P10 register   11     12     13
Stateful block                      ALU P6 word    none   none   7
Global or configuration register    register file  none   none   3
=================================== ============== ====== ====== ========

Read data and done are loaded at edge 14 for every access, two edges after
the beat leaves P11, so that every access takes the same number of cycles
once it is inserted.

4. Clocks, resets and scan
==========================

4.1 Clocks
----------

``clk_core`` (909 ps) has one tree from the middle of the south edge, with
the macros' clock pins on the register tree. ``clk_cfg`` (5.0 ns) has a
small tree in the south-west. The two clocks are asynchronous. The targets
at SS are an insertion delay of at most 350 ps and at most 30 ps of skew
among the port registers.

4.2 Clock crossings
-------------------

The register port crosses once each way. The ``clk_cfg`` side raises a
request level, which the core synchronizes in a two-flop ``mau_sync``. The
captured fields (``we``, ``addr``, ``wdata``) are held stable while the
request is high and are sampled by the core only after the synchronized
request rises, so they cross as qualified data. The core returns done and
busy levels through two ``mau_sync`` instances in ``clk_cfg``, and its read
data is held stable while done is high. Every path between the clocks is
bounded to one core period with ``set_max_delay -ignore_clock_latency``,
and hold between them is not checked.

4.3 Resets
----------

Each reset pin enters a ``mau_reset_sync`` of two flip-flops in its own
domain. Every other flip-flop except the core's request synchronizer
uses the synchronized reset synchronously,
because the kit's scan flip-flops have no asynchronous reset. The
synchronized core reset is registered once more per region to bound its
fanout. The reset behaviour seen at the ports is given in the interface
specification.

4.4 Clock gating
----------------

The clock gates are the kit's ``ICGx*`` cells behind ``mau_clock_gate``,
with the test enable on ``scan_en``. They gate the read registers, the
beat pipeline, the configuration copies, staging, the ALU write words and
the readback registers.
The synchronized reset is ORed into the enable of every gate whose
registers have a reset value, because a synchronous reset behind a closed
gate is never clocked in.

4.5 Scan
--------

Full scan replaces every flip-flop outside the macros with ``SDFH`` and
stitches chains by location after global placement, one clock per chain,
with at most 400 flip-flops a chain. No chain ends on a synchronizer's
first stage, because each first stage is followed in its chain by its own
second stage. The RTL holds 24 chain ports, with ``scan_out`` tied low.
The chains of the frozen RTL (commit f68e675) are listed below. ``SDFHx1`` has only an
inverted output, so the data inverts at every flip-flop, and the chain
file that the stitcher writes gives the parity at each one.

======= ============ ============= =====================================
Chain   Clock        Flip-flops    Ports
======= ============ ============= =====================================
0       ``clk_cfg``  89            ``scan_in[0]``, ``scan_out[0]``
1-23    ``clk_core`` 295 or 296    ``scan_in[i]``, ``scan_out[i]``
======= ============ ============= =====================================

Each ``scan_out`` leaves the last flip-flop of its chain through a buffer
beside its pin, which the ECO stage adds (section 4.6).

4.6 Clock tree and ECO
----------------------

The port budgets count from the mean clock arrival of all registers, and
sign-off holds every register on a port path to 5% of the period (45.5 ps)
from that mean, at every corner. The tree step balances the port
registers among themselves (``flow/cts.tcl``); the ECO stage on the routed
database (``flow/eco.tcl``, ``flow/eco_clock.tcl``) then measures them
against the mean with the extracted parasitics and:

- bypasses delay buffers in front of port registers that arrive more than
  20 ps after the mean, nearest the register first, where no port register
  below falls more than 35 ps before the mean and at most 200 registers
  hang below the buffer;
- gives a late port register with no such buffer left a buffer of its own,
  driven from one or two tree levels higher, never from above its clock
  gate;
- gives clock sinks whose slew exceeds 50 ps at SS (sign-off's limit is
  60 ps at TT; on this tree the slew is set by the wire, and SS and TT
  differ by 3%) a buffer of their own at their centroid;
- adds the scan output buffers, repairs slew, setup (15 ps margin) and hold
  (10 ps margin) with the tree's cells and nets kept, legalizes the new and
  resized cells only, and reroutes the nets whose pins or cells changed.


5. Floorplan
============

5.1 Die and core
----------------

The die is sized from the synthesized area at the starting utilization of
46%, counting cells and macros over the core. The die is exactly twice as
wide as tall, so that the M7 supply straps run the short way, and the core
keeps a margin of 2.16 µm on every side. The core height is rounded up to
whole pairs of 0.27 µm rows. The figures of the frozen RTL (commit
f68e675, flow variant ``base``) are listed below.

================================== =====================
Quantity                           Value
================================== =====================
Cell area at synthesis             6,223.9 µm²
Macro area (12 × 16.72 × 84.0 µm)  16,853.8 µm²
Core target at 46%                 50,169 µm²
Core                               319.68 × 157.68 µm (45.8%)
Die                                324.00 × 162.00 µm, 52,488 µm²
================================== =====================

5.2 Macro row
-------------

The twelve macros stand in one row across the middle of the core, in six
facing pairs. The left macro of each pair is mirrored, so that the pin
edges of both face the channel between them. Pairs stand back to back, and
the row fills the core from edge to edge, so that no sliver of rows is left
without taps at its ends. The floorplan script derives the channel from
``NUM_BLOCKS`` and the core width, starting the back-to-back gaps at their
minimum of 2.0 µm, and stops the flow when the row does not fit. A channel
must hold the two 128-bit read registers and their multiplexers beside the
37 µm of ``rd_out`` pins (about 170 µm² at the placement density of 0.62)
and both macro halos of 1.0 µm, which gives a minimum of about 9.4 µm. The
results for 12 blocks and for 14 are listed below.

=============== =================== =========== ============= ===========
Blocks          Core                Channel     Back-to-back  Fit
=============== =================== =========== ============= ===========
12              319.68 × 157.68 µm  18.14 µm    2.04 µm       fits
14              343.44 × 169.56 µm  13.88 µm    2.04 µm       fits
=============== =================== =========== ============= ===========

At 14 blocks the core grows with the area, so the row still fits, with
channels of 13.9 µm. The back-to-back gaps and their halos are closed to
placement, because their rows are too short for a tap.

The mouths of each channel, a band of 8.0 µm below and above it
(``CHANNEL_MOUTH_KEEPOUT``), are soft placement blockages: the global
placer leaves them free, so that the read-data wires leaving a channel find
no cell pins there, while taps, repair buffers and legalisation may still
use them. Without them, the detailed router of the first full pass stalled
on spacing and shorts at the south mouth of the middle channel, where the
placer had packed the merge logic against the macros (run record "First
full pass").

The row leaves a north strip and a south strip of 36.6 µm each. The north
strip holds the request side (P1 to P3, the CRC pipeline, row addresses,
write data, the register file). The south strip holds the result side
(read registers beside the channel mouths, compare, hit select, the two ALUs
near the middle and the merge tree ending at the south-east).

5.3 Pins
--------

The pins are placed by edge as listed below.

============== ===== ======= ============================================
Group          Pins  Layer   Placement
============== ===== ======= ============================================
``w_*``        105   M4      West edge, from 158.3 µm down at 0.288 µm
``e_*``        302   M4, M6  East edge at 0.512 µm
``cfg_*``      85    M5      South edge from 6.16 µm
``clk_core``   1     M5      Middle of the south edge
``clk_cfg``,   3     M5      South edge, west part
resets
``scan_*``     49    M3      South edge, 24 pairs at 13.27 µm
============== ===== ======= ============================================

6. Power grid
=============

The supplies arrive on M7 at the block boundary. VDD and VSS pins are the
ends of the M7 straps at the north and south die edges, so the grid is fed
only there. M1 and M2 carry the cell rails at 0.54 µm, M5 runs vertically
at 5.4 µm, M6 horizontally at 5.4 µm over the strips and at 4.32 µm over
the macro row, and M7 vertically from edge to edge. M6 is the only
horizontal layer over the macros, and with straps at 2.16 µm global
routing overflowed there. Over the macros, M5
meets their M4 supply stripes.

The grid is first sized for 65 mW at the typical corner, which is 93 mA a
rail at 0.7 V, with 12 × 2.0 mW of macro power in the middle of the row.
With M7 held to 1.5% (10.5 mV) and the rest of the stack to 1.5%, M7 needs
about 82 µm of strap width a net over the core width. Straps of 0.544 µm at
a pitch of 1.984 µm give each net 160 straps and 87 µm. The M6-to-M7 vias
use a cut pitch of 0.078 µm, because the default cut spacing breaks the
deck's V6 rule. Signals are planned on M2 to M6, and the M7 left between
the straps carries few of them. The grid is resized from the measured
power of the workload once the routed design exists.

7. Timing budgets
=================

A west input has 909 - 590 - 27 = 292 ps, less derate, from the pin to
its P1 register, so the west pins sit beside those registers on the upper
part of the west edge. An east output has 909 - 410 - 27 = 472 ps from its
register, which covers the climb from the east registers in the south-east
to the northern east pins. Every budget counts from the mean clock
arrival at the block's registers. With about 340 ps of unshared clock
latency, the 5% derate on the clock costs about 35 ps on each stage that
crosses the die (P2 to P3, P6 to P7, P7 to P8 and P11), and those stages
carry it. The table readback is split into three cycles so that none of
them crosses more than half the row (section 3.6). The register-port
crossings are bounded to one core period.
The closure target after placement is a worst setup slack at SS of -45 ps
or better, with scan flip-flops, clock gates, OCV and uncertainty in.

8. Size
=======

The frozen RTL synthesized at SS with 12 blocks gives 51,029 cells, of
which 6,885 are flip-flops and 114 clock gates, and 52,166 placed
instances without macros, taps, fill and decap. One block costs about
3,700 cells. The count stays at 12 blocks, and the run record of the
block count gives the measurements and the reason.
