.. ======================================================================
.. interface.rst
.. Ports, formats, registers and behaviour at the pins
.. ======================================================================

=======================================
Otley-RSR interface specification
=======================================

Otley-RSR takes finished results from eight engine clusters and writes them
as cache stashes into the SoC mesh. This document defines everything that is
seen at the block's ports and registers, fully enough to verify the block from
it. Where two requests can meet on one address or resource, the outcome is
given, or the order is stated to be free.

1 Conventions
=============

1.1 Clocks and cycles
---------------------

The main clock ``clk`` runs at 1.45 GHz (689.66 ps). The fabric clock
``fab_clk`` runs at 800 MHz (1,250 ps) and is asynchronous to ``clk``. A
transfer on a valid/ready interface happens in a cycle in which both are high
at the rising edge. Every output of the block is driven from a register.

1.2 Bit order
-------------

All fields are little-endian: bit 0 of a field is its least significant bit,
and byte ``n`` of a 256-bit data word is bits ``[8n+7:8n]``. Byte 0 of a beat
is the first byte of the stream.

2 Top-level ports
=================

The ports of ``otley_rsr`` are listed below. Widths are in bits.

+----------------------+-----+-----+---------+-------------------------------------------+
| port                 | dir | w   | clock   | function                                  |
+======================+=====+=====+=========+===========================================+
| ``clk``              | in  | 1   |         | main clock                                |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``rst_n``            | in  | 1   | async   | main reset, active low                    |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``fab_clk``          | in  | 1   |         | fabric clock                              |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``fab_rst_n``        | in  | 1   | fab_clk | fabric reset, active low, synchronous     |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``engN_tvalid``      | in  | 1   | clk     | engine channel N (0 to 7), AXI4-Stream    |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``engN_tready``      | out | 1   | clk     |                                           |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``engN_tdata``       | in  | 256 | clk     |                                           |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``engN_tkeep``       | in  | 32  | clk     | one bit per byte of ``tdata``             |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``engN_tid``         | in  | 8   | clk     | job tag                                   |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``engN_tlast``       | in  | 1   | clk     | last beat of a job                        |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``dsp_valid``        | in  | 1   | clk     | job open from the dispatcher              |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``dsp_ready``        | out | 1   | clk     |                                           |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``dsp_data``         | in  | 96  | clk     | job open word (section 4.1)               |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``mshP_link_up``     | out | 1   | clk     | mesh port P (0 to 3) is out of reset      |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``mshP_req_valid``   | out | 1   | clk     | REQ flit valid                            |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``mshP_req_flit``    | out | 80  | clk     | REQ flit (section 4.3)                    |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``mshP_req_crd``     | in  | 1   | clk     | one REQ credit per cycle high             |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``mshP_dat_valid``   | out | 1   | clk     | DAT flit valid                            |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``mshP_dat_flit``    | out | 300 | clk     | DAT flit (section 4.4)                    |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``mshP_dat_crd``     | in  | 1   | clk     | one DAT credit per cycle high             |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``ahb_hsel``         | in  | 1   | fab_clk | AHB-Lite subordinate select               |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``ahb_haddr``        | in  | 16  | fab_clk | byte address                              |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``ahb_htrans``       | in  | 2   | fab_clk |                                           |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``ahb_hwrite``       | in  | 1   | fab_clk |                                           |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``ahb_hsize``        | in  | 3   | fab_clk |                                           |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``ahb_hburst``       | in  | 3   | fab_clk | not used, every beat is a single access   |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``ahb_hprot``        | in  | 4   | fab_clk | not used                                  |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``ahb_hwdata``       | in  | 32  | fab_clk |                                           |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``ahb_hready``       | in  | 1   | fab_clk |                                           |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``ahb_hreadyout``    | out | 1   | fab_clk |                                           |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``ahb_hresp``        | out | 1   | fab_clk | 0 OKAY, 1 ERROR                           |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``ahb_hrdata``       | out | 32  | fab_clk |                                           |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``fab_irq``          | out | 1   | fab_clk | level interrupt, active high              |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``test_mode``        | in  | 1   | static  | 1 in scan shift and capture               |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``scan_en``          | in  | 1   | static  | 1 while shifting                          |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``scan_in``          | in  | 33  |         | scan chain inputs                         |
+----------------------+-----+-----+---------+-------------------------------------------+
| ``scan_out``         | out | 33  |         | scan chain outputs                        |
+----------------------+-----+-----+---------+-------------------------------------------+

In functional use ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is
ignored. ``scan_out`` is 0 in the RTL, since the chains are stitched in the
layout.

3 Engine channels
=================

3.1 Normal operation
--------------------

Each engine channel carries the results of jobs as AXI4-Stream beats. A job is
the sequence of beats with one ``tid`` up to and including the beat with
``tlast``. Beats of different jobs may interleave beat by beat. The first beat
of a job is a beat whose ``tid`` is not held by a job in progress on that
channel.

The kept bytes of a job (those whose ``tkeep`` bit is 1), in stream order, are
the job's data. ``tkeep`` may have any pattern, including all zeros, on any
beat. A job of zero kept bytes is legal and produces a completion record only.

The block packs a job's data into 64-byte lines. Line ``k`` of a job holds
data bytes ``64k`` to ``64k+63`` and is written to byte address
``(frame + k) * 64``, where ``frame`` is the buffer frame of the job's open
(section 4.2), modulo 2^32 in the frame. The last line is padded with zero
bytes, whose byte enables are 0.

A channel accepts one beat per cycle (``tready`` high) while its staging
buffer has a free line slot and no hold of section 3.2 applies. While the
engine offers a beat in every cycle, at least 990 beats in 1,000 cycles are
accepted over a burst that fits the staging buffer, in each of the cases
below.

- Mixed jobs, with the channel alone on its port.
- Jobs of one beat, of two beats, and of one or two beats, each with the
  channel alone on its port, and again with its port shared with one other
  busy channel, so that the port takes the channel's DAT and REQ flits in
  every second cycle.

Mixed jobs are a random mix: each job's length is drawn from 1 to 16 beats
with equal chance, and each beat's ``tkeep`` as for mixed keep below, with two
or three jobs interleaved beat by beat. For them the rate applies to the bursts
so drawn. In the other cases it holds for every
burst, with any ``tkeep``. A burst of jobs of one or two beats may hold jobs of
one beat only, so that case is met only where jobs of one beat are.

Where a figure is the least over random draws of bursts, jobs of one or two
beats are drawn one or two beats long with equal chance, and with mixed keep
each beat keeps all 32 bytes with chance 0.6, its first 1 to 32 bytes with
chance 0.2 (each count equally likely), each byte with a chance of one half
with chance 0.15, and none with chance 0.05. Such a figure gives the number of
draws of each burst size. It is the least of those draws, not a bound for
every burst of the case.

A job holds one line slot for each of its lines and one for its record from
its last beat until its completion write has left (section 4.6). A burst
fits the staging buffer when these slots, counted as if no job had left,
come to at most 240 of the 256. A longer burst is accepted at the full rate
for as long as the port and the staging banks drain it (specification,
section 5.2).

Each channel is registered at its pins by a slice that holds up to two beats
ahead of the channel's ingress, and ``tready`` is driven from a register of
that slice. A beat is taken in every cycle in which ``tvalid`` and ``tready``
are both high, and beats taken are passed to the ingress in order, without
loss, and in every cycle in which the ingress can take one. When the ingress
refuses the beat that the slice offers, a beat taken at the pins in that cycle
waits in the slice, and ``tready`` falls in the next cycle. ``tready`` stays
high through a refusal while no second beat waits. It rises in the cycle after
the ingress takes the beat offered. A first beat reaches the ingress one cycle
after it is taken at the pins.

After ``rst_n`` rises, ``tready`` rises one cycle before ``dsp_ready`` and
before the ingress is ready (section 8). The slice then takes a beat, and a
second one if it is offered in the next cycle, and holds ``tready`` low until
the ingress takes them. Beats held in the slice
when ``rst_n`` falls are discarded with the rest of the channel's state.

3.2 Holds and discards
----------------------

The cases below are the only ones in which a channel holds ``tready`` low
while its staging buffer has room, or drops data. Besides them, ``tready`` is
low for one cycle when the partition's four-entry open queue is full and its
oldest open takes the job table.

+------------------------------+----------------------------------------------------+
| case                         | outcome                                            |
+==============================+====================================================+
| first beat, tag not opened   | ``tready`` is low for up to 16 cycles while the    |
|                              | block waits for the open. The 16 cycles count from |
|                              | the cycle in which the beat was taken at the pins, |
|                              | and a beat never takes an open accepted at the     |
|                              | ``dsp_`` pins more than 16 cycles after it. An     |
|                              | open accepted no later than the beat is always     |
|                              | found, unless opens ahead of it on that channel    |
|                              | are held (section 5.2).                            |
|                              | Without an open the job is discarded up to its     |
|                              | ``tlast``, no record is written, and               |
|                              | ``CH_STATUS.UNOPENED`` is set.                     |
|                              | The dispatcher must have each open accepted no     |
|                              | later than its job's first beat.                   |
+------------------------------+----------------------------------------------------+
| first beat while             | the beat is accepted, its job is discarded up to   |
| ``STREAM_CONTEXTS`` jobs are | its ``tlast``, and its record carries status       |
| in progress on the channel   | ``LIMIT`` with byte count and CRC 0. The job-table |
|                              | word is read at the ``tlast`` beat, and the record |
|                              | is written only after that beat is accepted.       |
|                              | ``CH_STATUS.LIMIT`` is set. The channel never      |
|                              | stalls on this case.                               |
+------------------------------+----------------------------------------------------+
| job-table word with one bit  | the bit is corrected and the job proceeds.         |
| in error                     | ``CH_STATUS.JT_CORR`` is set. If the bit is in a   |
|                              | field that the first REQ uses, that REQ leaves one |
|                              | cycle later.                                       |
+------------------------------+----------------------------------------------------+
| job-table word with two bits | the job is discarded up to its ``tlast``, no       |
| in error                     | record is written, and ``CH_STATUS.JT_FATAL`` is   |
|                              | set. Its queue can then stall, and the block must  |
|                              | be reset.                                          |
+------------------------------+----------------------------------------------------+

The interleave limit ``STREAM_CONTEXTS`` is part of the engine interface and is
readable in ``CH_ID``. Only jobs that hold a stream context count against it,
so a job that is being discarded for a missing open or for the limit does not.

Under bursts of many short jobs, ``tready`` can also be low
while the partition's internal queues of line requests, complete lines or
records are nearly full, or while fewer than 16 line slots are free. The
acceptance rate of section 3.1 holds over the mixed burst stated there.

4 Formats
=========

4.1 Job open word (``dsp_data``)
--------------------------------

+-----------+--------+----------------------------------------+
| bits      | field  | meaning                                |
+===========+========+========================================+
| [2:0]     | chan   | engine channel                         |
+-----------+--------+----------------------------------------+
| [10:3]    | tag    | job tag, matched with ``tid``          |
+-----------+--------+----------------------------------------+
| [67:11]   | entry  | job-table entry (section 4.2)          |
+-----------+--------+----------------------------------------+
| [95:68]   |        | reserved, must be 0, ignored           |
+-----------+--------+----------------------------------------+

4.2 Job-table entry
-------------------

+-----------+--------+------------------------------------------------------+
| bits      | field  | meaning                                              |
+===========+========+======================================================+
| [5:0]     | core   | destination core                                     |
+-----------+--------+------------------------------------------------------+
| [7:6]     | level  | stash level                                          |
+-----------+--------+------------------------------------------------------+
| [10:8]    | queue  | completion queue of the channel                      |
+-----------+--------+------------------------------------------------------+
| [18:11]   | seq    | sequence number within the channel queue             |
+-----------+--------+------------------------------------------------------+
| [50:19]   | frame  | buffer frame, the job's first line address / 64      |
+-----------+--------+------------------------------------------------------+
| [56:51]   | flags  | bit 0 requests an interrupt on completion, the rest  |
|           |        | are returned in the record only                      |
+-----------+--------+------------------------------------------------------+

The job table stores the entry with seven SEC-DED check bits (Hsiao code) in
a 64-bit word.

4.3 REQ flit
------------

+-----------+--------+--------------------------------------------------+
| bits      | field  | meaning                                          |
+===========+========+==================================================+
| [47:0]    | addr   | byte address of the line, bits [5:0] zero        |
+-----------+--------+--------------------------------------------------+
| [55:48]   |        | reserved, 0                                      |
+-----------+--------+--------------------------------------------------+
| [57:56]   | level  | stash level of the job                           |
+-----------+--------+--------------------------------------------------+
| [63:58]   | core   | target core of the job                           |
+-----------+--------+--------------------------------------------------+
| [75:64]   | txnid  | transaction identifier (section 4.5)             |
+-----------+--------+--------------------------------------------------+
| [79:76]   | opcode | 1 stash line, 2 completion write                 |
+-----------+--------+--------------------------------------------------+

The address is ``{10'b0, line_frame, 6'b0}`` where ``line_frame`` is 32 bits.

4.4 DAT flit
------------

+-----------+--------+--------------------------------------------------+
| bits      | field  | meaning                                          |
+===========+========+==================================================+
| [255:0]   | data   | 32 bytes                                         |
+-----------+--------+--------------------------------------------------+
| [287:256] | be     | byte enables                                     |
+-----------+--------+--------------------------------------------------+
| [299:288] | txnid  | transaction identifier                           |
+-----------+--------+--------------------------------------------------+

Every transaction is one REQ flit and exactly two DAT flits. The first DAT flit
carries bytes 0 to 31 of the line and the second bytes 32 to 63. Bytes whose
enable is 0 are sent as 0.

4.5 Transaction identifier
--------------------------

+-----------+--------+--------------------------------------------------+
| bits      | field  | meaning                                          |
+===========+========+==================================================+
| [7:0]     | index  | staging slot (line) or reorder entry (completion)|
+-----------+--------+--------------------------------------------------+
| [8]       | cmpl   | 1 for a completion write                         |
+-----------+--------+--------------------------------------------------+
| [11:9]    | chan   | engine channel                                   |
+-----------+--------+--------------------------------------------------+

For a completion write the index is ``{queue, seq[4:0]}``.

4.6 Completion record
---------------------

Each job that is not discarded for a missing open or a job-table fatal error
gets one 16-byte completion record, unless its queue has been stopped by a
reorder-word error (section 7.4). Until its release the record is parked in one
bank of a staging line slot, and the reorder-table word of its entry
(section 4.8) holds the full sequence number, the slot and bank, and the
core, level and port of the job.

+-----------+--------+------------------------------------------------------+
| bits      | field  | meaning                                              |
+===========+========+======================================================+
| [31:0]    | crc    | CRC-32 (IEEE 802.3, as zlib's ``crc32``) of the job's|
|           |        | kept bytes; 0 for no bytes                           |
+-----------+--------+------------------------------------------------------+
| [63:32]   | bytes  | number of kept bytes, modulo 2^32                    |
+-----------+--------+------------------------------------------------------+
| [71:64]   | tag    | job tag                                              |
+-----------+--------+------------------------------------------------------+
| [79:72]   | seq    | sequence number                                      |
+-----------+--------+------------------------------------------------------+
| [82:80]   | queue  | completion queue                                     |
+-----------+--------+------------------------------------------------------+
| [86:83]   | status | 0 ``OK``, 1 ``LIMIT``, 2 ``DATA_ERROR``              |
+-----------+--------+------------------------------------------------------+
| [92:87]   | flags  | flags of the job-table entry                         |
+-----------+--------+------------------------------------------------------+
| [94:93]   |        | reserved, 0                                          |
+-----------+--------+------------------------------------------------------+
| [95]      | phase  | bit ``Q_SIZE`` of the ring index written             |
+-----------+--------+------------------------------------------------------+
| [127:96]  | frame  | buffer frame of the job                              |
+-----------+--------+------------------------------------------------------+

``DATA_ERROR`` means that a staged line of the job had an uncorrectable error.
Such a line is sent with all byte enables 0 and zero data, and the record
carries the job's CRC and byte count as received.

The record of queue ``q`` with ring index ``i`` is written by a completion
write to line address ``(Q_BASE + (i mod 2^Q_SIZE) / 4) * 64``, modulo 2^32 in
the line address, in bytes
``16 * (i mod 4)`` to ``16 * (i mod 4) + 15`` of that line. Only those 16 byte
enables are 1. The REQ of a completion write carries the job's core and level.

4.7 Staging word
----------------

Each staging bank stores 32 bytes of a line in its two 256x128 macros and a
34-bit check word in its 256x34 macro.

+-----------+------------------------------------------------------------------+
| bits      | content                                                          |
+===========+==================================================================+
| [7:0]     | SEC-DED code 0 over data bits [63:0] and the empty flag          |
+-----------+------------------------------------------------------------------+
| [15:8]    | code 1 over data bits [127:64] and the reserved flag             |
+-----------+------------------------------------------------------------------+
| [23:16]   | code 2 over data bits [191:128]                                  |
+-----------+------------------------------------------------------------------+
| [31:24]   | code 3 over data bits [255:192]                                  |
+-----------+------------------------------------------------------------------+
| [32]      | empty flag: in bank 0, the upper half of the line is padding     |
+-----------+------------------------------------------------------------------+
| [33]      | reserved flag, written 0 (the plan's poisoned flag, which has no |
|           | source at the ports)                                             |
+-----------+------------------------------------------------------------------+

A single flipped empty flag (``CH_INJECT`` bit 12) is corrected, the line goes
out unchanged and ``CH_STATUS.ST_CORR`` is set. With bit 10 armed in the same
write on a data bit of [63:0], code 0 sees two errors, the line goes out with
byte enables 0 and the record carries ``DATA_ERROR``. Other status bits of
such a line are free. The bank-0 arming bits
act on line writes only, never on a parked record.

4.8 Reorder word
----------------

The reorder table holds one 64-bit word for each entry ``{queue, seq[4:0]}``.
The word is written once for each record, when the finished job's record is
parked, and read once when the record is released. Its layout is given below.

+-----------+--------+------------------------------------------------------+
| bits      | field  | meaning                                              |
+===========+========+======================================================+
| [1:0]     | port   | mesh port of the job                                 |
+-----------+--------+------------------------------------------------------+
| [3:2]     | level  | stash level of the job                               |
+-----------+--------+------------------------------------------------------+
| [9:4]     | core   | destination core of the job                          |
+-----------+--------+------------------------------------------------------+
| [17:10]   | slot   | staging line slot that holds the parked record       |
+-----------+--------+------------------------------------------------------+
| [25:18]   | seq    | full sequence number                                 |
+-----------+--------+------------------------------------------------------+
| [26]      | bank   | staging bank that holds the parked record            |
+-----------+--------+------------------------------------------------------+
| [56:27]   |        | reserved, written 0                                  |
+-----------+--------+------------------------------------------------------+
| [63:57]   | check  | seven SEC-DED check bits over bits [56:0], the same  |
|           |        | Hsiao code as the job-table word (section 4.2)       |
+-----------+--------+------------------------------------------------------+

Every bit of the word is covered by the code, the reserved bits included.

5 Job opens
===========

5.1 Normal operation
--------------------

The dispatcher opens a job by a transfer on ``dsp_``. The block queues up to
nine opens per channel, five at the top and four in the partition.
``dsp_ready`` is registered: it falls in the cycle after any channel's queue is
left with fewer than two free entries, so one full channel stalls opens for
every channel. An open holds its entry from the cycle after its transfer until
two cycles after the channel takes it. An open makes its tag usable on its
channel for one job. The job's first beat reads the entry, and the tag is free
again once the job's ``tlast`` beat is accepted.

5.2 Holds
---------

+----------------------------------+----------------------------------------------+
| case                             | outcome                                      |
+==================================+==============================================+
| open for a tag whose job is      | the open is held until that job's ``tlast``  |
| still in progress or still open  | beat is accepted; later opens of the channel |
| without a first beat             | wait behind it. A second open of a tag that  |
|                                  | has seen no first beat replaces nothing: it  |
|                                  | waits for the first job to end.              |
+----------------------------------+----------------------------------------------+
| open whose tag is the ``tid`` of | the open is held until that beat has been    |
| a beat of the channel that was   | looked up, and the beat is discarded         |
| taken at the pins 14 or more     | (section 3.2). Later opens of the channel    |
| cycles before the open's         | wait behind it, and once the channel's nine  |
| transfer and that has not been   | queue entries are taken ``dsp_ready`` falls  |
| looked up 3 cycles after that    | for every channel until the beat's lookup.   |
| transfer                         | Opens of other tags are not held.            |
+----------------------------------+----------------------------------------------+
| open whose reorder entry         | the open is held until the job that holds    |
| ``{queue, seq[4:0]}`` is still   | the entry has had its record released.       |
| reserved                         | The dispatcher keeps at most 32 jobs         |
|                                  | outstanding per channel queue, so this is a  |
|                                  | safety net.                                  |
+----------------------------------+----------------------------------------------+

5.3 Outstanding jobs
--------------------

A job is outstanding from its open until its record is written. The dispatcher
keeps at most 32 jobs outstanding per channel queue and at most 192 per
channel, and opens a tag again only once the record of the tag's previous job
has been written. An open held under section 5.2 holds the opens behind it, so
a reopen of a tag whose job is still in progress could make another tag's first
beat wait past its 16 cycles and be discarded. Each finished job parks its
record in a line slot until its turn, so with more outstanding jobs the parked
records can take the slots that the oldest job still needs, and the channel
stops.

6 Mesh ports
============

6.1 Normal operation
--------------------

Each mesh port P has a REQ lane and a DAT lane. A flit is sent on a lane only
while the block holds a credit for it, and each flit uses one. The mesh grants
one credit for each cycle in which ``mshP_req_crd`` or ``mshP_dat_crd`` is high.
The block counts at most 31 credits per lane, and the mesh must not grant more.

A job's port is ``PORT_MAP[core]``, read once when the job's first beat reads
the job table, three cycles after the beat is taken at the pins, or later while
a hold of section 3.2 keeps it waiting. For a job over the interleave limit it
is read at the job's ``tlast`` beat (section 3.2). All lines and the completion
write of the job use that port.

Arbitration between channels on a port is round-robin, separately for REQ and
DAT. Transactions of different channels, and lines of different jobs, may
reach a port in any order. The block keeps these rules:

1. On every port a transaction's REQ flit leaves no later than its first DAT
   flit.
2. A transaction identifier is used again only after the second DAT flit of
   its previous transaction has left.
3. All transactions of a job use one port.
4. A completion write is sent only after the second DAT flit of the job's last
   line has left, and the completion writes of one channel queue leave the
   channel in sequence order. At the pins that order holds among the writes
   that use one port.
5. A completion write never overtakes the ring's free space (section 7.4).

The two DAT flits of a transaction leave in order, first half first, but DAT
flits of other transactions may come between them. Lines of one job may leave
in any order. With two channels sharing each port and credits always returned,
the block sends at least 3,900 DAT flits in 1,000 cycles over its four ports.

From the job's first beat that carries a kept byte, accepted at an ``eng``
pin, to the REQ of its first line at a mesh pin, at most 10 cycles pass
without contention, for a job whose open was accepted at the ``dsp_`` pins at
least 4 cycles before that beat. An open that comes later delays the REQ by
the difference.

6.2 Link state
--------------

``mshP_link_up`` is 0 while the main domain is in reset and rises 4 cycles
after the crossbar leaves reset. Credit counters are 0 while ``link_up`` is 0
at the pins, and credit pulses are ignored then. A pulse in a cycle in which
``link_up`` is 1 at the pins is counted. When ``link_up`` falls the mesh takes
back every credit and drops any transaction that has not sent both DAT flits.

7 Registers
===========

7.1 AHB-Lite access
-------------------

Only 32-bit accesses (``hsize`` = 2) to word-aligned addresses are defined. Any
other size gets an ERROR response and changes nothing. Bursts are taken as
single accesses. A read of an unmapped address returns 0, and a write to it is
ignored, both with OKAY. A read of a channel offset that the register map does
not list returns 0. A write to a read-only register is ignored with OKAY.
Registers of the main domain take several wait states (``hreadyout`` low) for
the crossing to ``clk``.

While the main domain is in reset, every access to a main-domain register ends
with an ERROR response and changes nothing. The outcome of an access in flight
when ``rst_n`` falls is decided once, by the main domain, and the response
gives it. A write that the main domain had sent to its register before the
reset acted ends with OKAY, and the reset clears whatever effect it had. A read
that had taken the register's value before the reset acted ends with OKAY and
returns that value. Every other access in flight ends with ERROR and changes
nothing. Fabric-domain registers answer normally.

The fabric side sees the main domain out of reset within 12 ``clk`` and 4
``fab_clk`` cycles after ``rst_n`` rises, and until then main-domain accesses
still end with ERROR. At power-up both resets must be asserted together for at
least 3 ``fab_clk`` cycles.

7.2 Register map
----------------

Channel ``c`` has its registers at ``0x1000 + c * 0x100``.

+-------------------+----------------+--------+--------+-------------------------------------+
| address           | name           | domain | access | content                             |
+===================+================+========+========+=====================================+
| 0x0000            | ``ID``         | fabric | RO     | [31:16] 0x5253, [15:8] 8 channels   |
+-------------------+----------------+--------+--------+-------------------------------------+
| 0x0004            | ``STATUS``     | fabric | RO     | [0] main domain in reset,           |
|                   |                |        |        | [1] ``fab_irq``                     |
+-------------------+----------------+--------+--------+-------------------------------------+
| 0x0100 to 0x010C  | ``PORT_MAP0``  | main   | RW     | two bits per core: core ``n`` is in |
|                   | to 3           |        |        | ``PORT_MAP[n/16]`` bits             |
|                   |                |        |        | ``[2(n%16)+1:2(n%16)]``; reset 0    |
+-------------------+----------------+--------+--------+-------------------------------------+
| 0x0110            | ``IRQ_SUMMARY``| main   | RO     | [7:0] interrupt pending, by channel |
+-------------------+----------------+--------+--------+-------------------------------------+
| +0x00             | ``CH_STATUS``  | main   | RW1C   | section 7.3                         |
+-------------------+----------------+--------+--------+-------------------------------------+
| +0x04             | ``CH_IRQ_EN``  | main   | RW     | enables, bit for bit with CH_STATUS |
+-------------------+----------------+--------+--------+-------------------------------------+
| +0x08             | ``CH_JOBS``    | main   | RO     | records written, modulo 2^32        |
+-------------------+----------------+--------+--------+-------------------------------------+
| +0x0C             | ``CH_INJECT``  | main   | RW     | error injection (section 7.5)       |
+-------------------+----------------+--------+--------+-------------------------------------+
| +0x10             | ``CH_ID``      | main   | RO     | [31:16] 0x5253, [7:0]               |
|                   |                |        |        | ``STREAM_CONTEXTS``                 |
+-------------------+----------------+--------+--------+-------------------------------------+
| +0x40 + 0x10 q    | ``Q_BASE``     | main   | RW     | ring line address / 64, 32 bits     |
+-------------------+----------------+--------+--------+-------------------------------------+
| +0x44 + 0x10 q    | ``Q_SIZE``     | main   | RW     | [3:0] log2 of the ring entries, 2   |
|                   |                |        |        | to 15; reset 4                      |
+-------------------+----------------+--------+--------+-------------------------------------+
| +0x48 + 0x10 q    | ``Q_HEAD``     | main   | RW     | [15:0] next entry software reads    |
+-------------------+----------------+--------+--------+-------------------------------------+
| +0x4C + 0x10 q    | ``Q_TAIL``     | main   | RO     | [15:0] next entry the block writes  |
+-------------------+----------------+--------+--------+-------------------------------------+

Registers reset to 0 unless stated. ``Q_SIZE`` values below 2 are taken as 2
and read back as written.

7.3 Channel status
------------------

+-------+---------------+-------------------------------------------------------+
| bit   | name          | set when                                              |
+=======+===============+=======================================================+
| [7:0] | ``DONE``      | a record with flags bit 0 is written to queue q       |
+-------+---------------+-------------------------------------------------------+
| 8     | ``UNOPENED``  | a job is discarded for a missing open                 |
+-------+---------------+-------------------------------------------------------+
| 9     | ``LIMIT``     | a job is discarded for the interleave limit           |
+-------+---------------+-------------------------------------------------------+
| 10    | ``JT_CORR``   | a job-table single-bit error is corrected             |
+-------+---------------+-------------------------------------------------------+
| 11    | ``JT_FATAL``  | a job-table double-bit error is detected              |
+-------+---------------+-------------------------------------------------------+
| 12    | ``ST_CORR``   | a staging single-bit error is corrected               |
+-------+---------------+-------------------------------------------------------+
| 13    | ``ST_FATAL``  | a staging double-bit error is detected                |
+-------+---------------+-------------------------------------------------------+
| 14    | ``RO_CORR``   | a reorder-word single-bit error is corrected at a     |
|       |               | release                                               |
+-------+---------------+-------------------------------------------------------+
| 15    | ``RO_FATAL``  | a reorder word fails its check at a release and its   |
|       |               | queue stops (section 7.4)                             |
+-------+---------------+-------------------------------------------------------+

A status bit stays set until software writes 1 to it. A set event in the same
cycle as the clearing write wins. ``fab_irq`` is high while any channel has a
status bit set whose enable is set.

7.4 Completion rings
--------------------

Queue ``q`` of a channel owns a ring of ``2^Q_SIZE`` entries of 16 bytes at
line address ``Q_BASE``. The block writes entry ``Q_TAIL`` and then increments
``Q_TAIL``. Software reads entries from ``Q_HEAD`` and writes ``Q_HEAD`` to free
them. The ring is full when ``(Q_TAIL - Q_HEAD) mod 2^16`` equals
``2^Q_SIZE``. While it is full, the records of that queue stay parked, and
other queues go on. Software must not write ``Q_BASE`` or ``Q_SIZE``
while records of that queue are outstanding, and must move ``Q_HEAD`` only
forward and never past ``Q_TAIL``. Any other write is taken as written, and the
full test then uses the new value.

Records of one channel queue are written in sequence order, starting at
sequence 0 after reset. ``Q_TAIL`` advances a few cycles after the second DAT
flit of the completion write has left. A record is written once every line of
its job has left, so the record of sequence ``s`` waits for every job of a
lower sequence in that queue.

The reorder word of a record (section 4.8) is checked when the record is
released. The check adds no cycle to the release. Its outcomes are listed
below.

+------------------------------+----------------------------------------------------+
| read word                    | outcome                                            |
+==============================+====================================================+
| no error                     | the record is written                              |
+------------------------------+----------------------------------------------------+
| one bit in error, in any of  | the bit is corrected and the record is written     |
| the 64 bits                  | from the corrected word, to the same ring entry    |
|                              | and with the same slot, core, level and port as    |
|                              | without the error. ``CH_STATUS.RO_CORR`` is set.   |
+------------------------------+----------------------------------------------------+
| two bits in error, or a      | the record is not written and its slot is not      |
| sequence number other than   | freed. The queue stops at that sequence number:    |
| the expected one after the   | no later record of the queue is written until      |
| correction                   | ``rst_n``. ``CH_STATUS.RO_FATAL`` is set.          |
+------------------------------+----------------------------------------------------+

A wrong sequence number after the correction needs three or more flipped bits.
While a queue is stopped, ``Q_TAIL`` of that queue and the count in
``CH_JOBS`` do not advance for its records, and no ``DONE`` bit is set for
them. Jobs of the stopped queue still send their lines, their records stay
parked in their line slots, and the jobs stay outstanding (section 5.3). The
other queues of the channel go on.

7.5 Error injection
-------------------

``CH_INJECT`` arms one error for the next write of the job table, of staging
bank 0 or of the reorder table. Bits 8 and 9 clear one cycle after the next
job-table write, bits 10 to 12 at the next bank-0 line write, and bits 13 and
14 at the next reorder-table write, which is made when the next record is
parked on the channel (section 4.8). A bit stays set until its write is made,
and an armed error is made once. When both bits of a pair are set, the double
error is made.

+--------+-------------------------------------------------------------+
| bits   | meaning                                                     |
+========+=============================================================+
| [7:0]  | bit index: bits [5:0] select a bit of the 64-bit job-table  |
|        | word (entry bits 0 to 56, check bits 57 to 63) or of the    |
|        | 64-bit reorder word (section 4.8), bits [7:0] a data bit of |
|        | the 256-bit bank-0 word                                     |
+--------+-------------------------------------------------------------+
| 8      | flip the indexed bit of the next job-table word             |
+--------+-------------------------------------------------------------+
| 9      | flip the indexed bit and the one above it, modulo 64        |
+--------+-------------------------------------------------------------+
| 10     | flip the indexed data bit of the next bank-0 staging write  |
+--------+-------------------------------------------------------------+
| 11     | flip the indexed data bit and the one above it, modulo 256  |
+--------+-------------------------------------------------------------+
| 12     | flip the stored upper-half-empty flag of the next bank-0    |
|        | staging write, after its check code is computed             |
+--------+-------------------------------------------------------------+
| 13     | flip the indexed bit of the next reorder word               |
+--------+-------------------------------------------------------------+
| 14     | flip the indexed bit of the next reorder word and the one   |
|        | above it, modulo 64                                         |
+--------+-------------------------------------------------------------+

8 Resets and test mode
======================

Each reset acts on its own domain only. No port accepts a transfer while the
logic behind it is in reset.

+--------------------+-----------------------------------------------+-----------------------------------------+
| event              | main domain                                   | fabric domain                           |
+====================+===============================================+=========================================+
| ``rst_n`` low      | within 6 cycles: every channel, the crossbar  | main-domain accesses end as section 7.1 |
|                    | and the main-domain registers are cleared;    | gives. ``STATUS[0]`` reads 1.           |
|                    | ``tready``, ``dsp_ready``, mesh valids and    |                                         |
|                    | ``link_up`` are 0; credits are 0              |                                         |
+--------------------+-----------------------------------------------+-----------------------------------------+
| ``rst_n`` rises    | ``rst_n`` is sampled through a synchronizer;  | ``STATUS[0]`` returns to 0              |
|                    | ``tready`` and ``dsp_ready`` rise within 16   |                                         |
|                    | cycles, and ``link_up`` within 10 cycles      |                                         |
+--------------------+-----------------------------------------------+-----------------------------------------+
| ``fab_rst_n`` low  | traffic goes on; status bits stay set; a      | the AHB subordinate and ``fab_irq`` are |
|                    | register access in flight is applied whole    | cleared; ``hreadyout`` is 1             |
|                    | or not at all                                 |                                         |
+--------------------+-----------------------------------------------+-----------------------------------------+
| ``fab_rst_n``      |                                               | an address phase in the first cycle     |
| rises              |                                               | after release is taken                  |
+--------------------+-----------------------------------------------+-----------------------------------------+
| ``test_mode`` high | the synchronized resets are held inactive and | the same                                |
|                    | the clock gates are open                      |                                         |
+--------------------+-----------------------------------------------+-----------------------------------------+

``rst_n`` is asserted and released through the synchronizer, both edges taken
as data, so every main-domain flip-flop sees the reset from the same edge.
The clocks must run while a reset is asserted, and ``rst_n`` must stay low for
at least 4 cycles of ``clk``.

9 Channel partition boundary
============================

Each channel is the hardened partition ``rsr_channel``. Its ports are listed
here for integration and for the partition's own bench.

+------------------------+-----+-----+--------------------------------------------------+
| port                   | dir | w   | function                                         |
+========================+=====+=====+==================================================+
| ``clk``                | in  | 1   | main clock, south edge centre                    |
+------------------------+-----+-----+--------------------------------------------------+
| ``rst_n``              | in  | 1   | synchronous reset from the top, active low       |
+------------------------+-----+-----+--------------------------------------------------+
| ``test_mode``          | in  | 1   |                                                  |
+------------------------+-----+-----+--------------------------------------------------+
| ``scan_en``            | in  | 1   |                                                  |
+------------------------+-----+-----+--------------------------------------------------+
| ``scan_in``            | in  | 4   |                                                  |
+------------------------+-----+-----+--------------------------------------------------+
| ``scan_out``           | out | 4   | 0 in the RTL                                     |
+------------------------+-----+-----+--------------------------------------------------+
| ``eng_tvalid`` etc.    |     |     | engine channel, as the top's ``engN_``           |
+------------------------+-----+-----+--------------------------------------------------+
| ``eng_tuser``          | in  | 14  | side band of the top's engine slice, 0 when an   |
|                        |     |     | engine drives the partition                      |
+------------------------+-----+-----+--------------------------------------------------+
| ``job_valid``          | in  | 1   | open from the dispatcher                         |
+------------------------+-----+-----+--------------------------------------------------+
| ``job_tag``            | in  | 8   |                                                  |
+------------------------+-----+-----+--------------------------------------------------+
| ``job_entry``          | in  | 57  | job-table entry                                  |
+------------------------+-----+-----+--------------------------------------------------+
| ``job_ready``          | out | 1   | registered                                       |
+------------------------+-----+-----+--------------------------------------------------+
| ``out_req_valid``      | out | 1   | REQ to the crossbar                              |
+------------------------+-----+-----+--------------------------------------------------+
| ``out_req_port``       | out | 2   | mesh port of the REQ                             |
+------------------------+-----+-----+--------------------------------------------------+
| ``out_req_flit``       | out | 77  | REQ flit without ``txnid[11:9]``                 |
+------------------------+-----+-----+--------------------------------------------------+
| ``out_req_crd``        | in  | 1   | credit from the crossbar                         |
+------------------------+-----+-----+--------------------------------------------------+
| ``out_dat_valid``      | out | 1   |                                                  |
+------------------------+-----+-----+--------------------------------------------------+
| ``out_dat_port``       | out | 2   |                                                  |
+------------------------+-----+-----+--------------------------------------------------+
| ``out_dat_flit``       | out | 297 | DAT flit without ``txnid[11:9]``                 |
+------------------------+-----+-----+--------------------------------------------------+
| ``out_dat_crd``        | in  | 1   |                                                  |
+------------------------+-----+-----+--------------------------------------------------+
| ``thru_fwd_in``        | in  | 380 | feedthrough, west edge lower half                |
+------------------------+-----+-----+--------------------------------------------------+
| ``thru_fwd_out``       | out | 380 | equal to ``thru_fwd_in``, east edge upper half   |
+------------------------+-----+-----+--------------------------------------------------+
| ``thru_bwd_in``        | in  | 2   | east edge upper half                             |
+------------------------+-----+-----+--------------------------------------------------+
| ``thru_bwd_out``       | out | 2   | equal to ``thru_bwd_in``, west edge lower half   |
+------------------------+-----+-----+--------------------------------------------------+
| ``cfg_valid``          | in  | 1   | one-cycle register request                       |
+------------------------+-----+-----+--------------------------------------------------+
| ``cfg_write``          | in  | 1   |                                                  |
+------------------------+-----+-----+--------------------------------------------------+
| ``cfg_addr``           | in  | 8   | byte address within the channel's registers      |
+------------------------+-----+-----+--------------------------------------------------+
| ``cfg_wdata``          | in  | 32  |                                                  |
+------------------------+-----+-----+--------------------------------------------------+
| ``cfg_ack``            | out | 1   | one-cycle answer, 2 to 8 cycles after the request|
+------------------------+-----+-----+--------------------------------------------------+
| ``cfg_rdata``          | out | 32  | read data, valid with ``cfg_ack``                |
+------------------------+-----+-----+--------------------------------------------------+
| ``cfg_irq``            | out | 1   | any enabled ``CH_STATUS`` bit set                |
+------------------------+-----+-----+--------------------------------------------------+

The partition's ``rst_n`` is synchronous and is registered inside the
partition before use. ``eng_tready`` rises within 12 cycles after ``rst_n``
rises, once the injector holds free line slots. The 77 bits of ``out_req_flit`` are REQ flit bits
[79:76] and [72:0], and the 297 bits of ``out_dat_flit`` are DAT flit bits
[296:0]. ``job_ready`` is registered and is high when the
partition can take an open in the next cycle, so a word is accepted in every
cycle in which ``job_valid`` and ``job_ready`` are both high. The crossbar holds four flits per input lane, so the
partition starts with four credits on each lane after reset. The crossbar
returns a lane credit when a flit leaves its input queue for a port. The
partition's copy of the core-to-port map is written through ``cfg_`` at
addresses 0xF0 to 0xFC, which the top broadcasts to every channel when software
writes ``PORT_MAP0`` to 3. Only one ``cfg_`` request is outstanding at a time. ``cfg_valid`` is ignored
while ``rst_n`` is low and must be low in the first two cycles after it rises,
because the port has no ready.

``eng_tuser`` travels with the offered beat and is driven from registers of
the top's engine slice. A beat's 16 cycles of section 3.2 count from the cycle
in which it was taken at the pins of the level in question, so a beat taken at
the partition's own pins starts its count there when ``eng_tuser`` is 0. At
those pins the hold of section 5.2 applies to a beat taken 15 or more cycles
before the open's transfer at ``job_`` that has not been looked up 1 cycle
after that transfer. The fields of ``eng_tuser`` are listed below.

+-----------+----------------------------------------------------------------+
| bits      | meaning                                                        |
+===========+================================================================+
| [4:0]     | cycles that the offered beat waited in the slice, from the    |
|           | cycle after it was taken at the top's pins, saturated at 16    |
+-----------+----------------------------------------------------------------+
| [5]       | the slice holds a second beat that has waited 15 cycles        |
+-----------+----------------------------------------------------------------+
| [13:6]    | ``tid`` of the slice's second beat, valid with bit 5           |
+-----------+----------------------------------------------------------------+

The feedthrough carries the neighbour's bundles in the bit order below, so that
each feedthrough bit stands at the height of the matching own port.

+---------------+--------------------------------+-------------------------------------+
| bundle bits   | own inputs (column A carries   | own outputs (column B carries       |
|               | column B's)                    | column A's)                         |
+===============+================================+=====================================+
| [0]           | ``eng_tvalid``                 | ``out_req_valid``                   |
+---------------+--------------------------------+-------------------------------------+
| [256:1]       | ``eng_tdata``                  |                                     |
+---------------+--------------------------------+-------------------------------------+
| [2:1]         |                                | ``out_req_port``                    |
+---------------+--------------------------------+-------------------------------------+
| [79:3]        |                                | ``out_req_flit``                    |
+---------------+--------------------------------+-------------------------------------+
| [80]          |                                | ``out_dat_valid``                   |
+---------------+--------------------------------+-------------------------------------+
| [82:81]       |                                | ``out_dat_port``                    |
+---------------+--------------------------------+-------------------------------------+
| [379:83]      |                                | ``out_dat_flit``                    |
+---------------+--------------------------------+-------------------------------------+
| [288:257]     | ``eng_tkeep``                  |                                     |
+---------------+--------------------------------+-------------------------------------+
| [296:289]     | ``eng_tid``                    |                                     |
+---------------+--------------------------------+-------------------------------------+
| [297]         | ``eng_tlast``                  |                                     |
+---------------+--------------------------------+-------------------------------------+
| [298]         | ``job_valid``                  |                                     |
+---------------+--------------------------------+-------------------------------------+
| [306:299]     | ``job_tag``                    |                                     |
+---------------+--------------------------------+-------------------------------------+
| [363:307]     | ``job_entry``                  |                                     |
+---------------+--------------------------------+-------------------------------------+
| [377:364]     | ``eng_tuser``                  |                                     |
+---------------+--------------------------------+-------------------------------------+
| [379:378]     | 0                              |                                     |
+---------------+--------------------------------+-------------------------------------+
| backward [0]  | ``eng_tready``                 | ``out_req_crd``                     |
+---------------+--------------------------------+-------------------------------------+
| backward [1]  | ``job_ready``                  | ``out_dat_crd``                     |
+---------------+--------------------------------+-------------------------------------+

