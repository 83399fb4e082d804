.. ====================================================================
.. channel_regions.rst
.. Trial of read registers held in their channels
.. ====================================================================

===========================================================
Run record: read registers in their channels (``channels``)
===========================================================

1. Run
======

The detailed route of the first full pass stalled at the south mouth of
the middle channel, where the read data of the middle blocks leaves the
channel (first_full_pass.rst, section 5). The trial puts the 256 read
register bits of each macro pair (``read_word`` of both blocks) into an
inclusive placement region over the pair's channel, with
``flow/channel_regions.tcl``. It runs as flow variant ``channels`` with
``CHANNEL_REGIONS=1``, on the frozen RTL and the settings of the first full
pass otherwise, and was judged after global placement.

The first attempt stopped global placement at once with GPL-0304: the
regions' groups were empty, because the scan swap creates new flip-flop
instances after the groups had been filled. The regions are now filled
after the swap, and global placement then placed each region.

2. Result
=========

The table below compares the globally placed databases of both runs. A
read-data net counts as leaving when one of its loads lies below
y = 30 µm, under the south mouth of the channels (their floor is at
39.0 µm).

================================== ================= =================
Figure after global placement      ``base``          ``channels``
================================== ================= =================
Read registers of a block, x range up to 112 µm      up to 17 µm
Read-data nets leaving, all blocks 331               536
Read-data nets leaving, block 7    68                124
================================== ================= =================

The regions held the registers, but the select logic ahead of them
stayed outside. For block 7 the 4:1 select of ``rd_out[5]`` (a NAND2, an
OA211, an inverter and an OA21) lay at (306 to 308, 3 to 4) µm, in the
south-east corner, while its input pin is at (198, 39) µm and its register
at (185, 54) µm. The read data thus now crosses the mouth twice, and the
trial does not cure the crowding. What pulls the select logic to the
south-east (its select nets, or the timing weights of global placement)
was not examined. The run was stopped after global placement, and no
timing was read.

3. Next
=======

The select logic must go into the region with its registers. Its cells
are renamed by flat synthesis, so the script would take the fan-in cone of
each register's D pin up to the macro pins. The select nets of each block
should be looked at first. ``CHANNEL_REGIONS`` stays off in the flow until
then.
