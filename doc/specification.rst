.. ======================================================================
.. specification.rst
.. Design, floorplan, clocking and budgets of the block
.. ======================================================================

===========================
Otley-RSR specification
===========================

1 Design
========

Otley-RSR is the result stash router of an offload complex. Eight engine
clusters deliver finished results over their own AXI4-Stream channels of 256-bit
beats, and a dispatcher opens each job ahead of its data with a 96-bit word. The
block packs the kept bytes of each job into 64-byte lines and stashes each line
into the cache of the submitting core over one of four credit-based CHI-style
mesh ports. The request flit of a line is sent ahead of its data. Once all lines
of a job have left, the block writes a 16-byte completion record into a ring in
memory, and the records of one channel queue are written in sequence order
however the engines finish. Software sees AHB-Lite registers on the fabric clock
and one interrupt.

The process is ASAP7. The block closes for a ten-year life at the slow corner
(SS, 0.63 V, 100 C) with an aging derate, and the main clock runs at 1.45 GHz.
It is built in two levels. Each engine channel is the hardened partition
``rsr_channel``, placed eight times as ``u_chan0`` to ``u_chan7`` in the top
level ``otley_rsr``. The top holds the dispatcher, a crossbar from the eight
channels to the four mesh ports, and the registers. The crossbar inserts the
channel number into the transaction identifiers, which keeps the eight copies
identical.

The names below are used by all files, constraints and sign-off configurations.

=========================  ======================================================
item                       name
=========================  ======================================================
top level                  ``otley_rsr``
partition                  ``rsr_channel`` (``u_chan0`` to ``u_chan7``)
main clock and reset       ``clk``, ``rst_n``
fabric clock and reset     ``fab_clk``, ``fab_rst_n``
modes                      ``func``, ``shift``
test ports                 ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
sizing parameter           ``STREAM_CONTEXTS``
=========================  ======================================================

Ports, flit and record formats, registers and the behaviour at the pins are
defined in the Otley-RSR interface specification. The ordering rules of the
block, the protocol models that check them and what those models leave out are
given in the Otley-RSR ordering rules. The faults found in the review of the
plan, with their fixes and the tests that cover them, are listed in the
Otley-RSR design review.

2 Partition
===========

2.1 Units
---------

Each ``rsr_channel`` contains the five units below, a register slice on the
configuration bus and the feedthrough of section 7.3. Data flows through them
from west to east.

+------------------------+-------------------+----------------------------------------------------+--------------------------+
| unit                   | module            | function                                           | macros                   |
+========================+===================+====================================================+==========================+
| ingress and tag lookup | ``rsr_ingress``   | registers each beat, matches its tag to an open    | 1 x ``fakeram_256x64``   |
|                        |                   | context, reads the job table on a first beat and   |                          |
|                        |                   | on the last beat of a job over the interleave      |                          |
|                        |                   | limit, writes job opens                            |                          |
+------------------------+-------------------+----------------------------------------------------+--------------------------+
| staging buffer         | ``rsr_staging``   | 256 line slots in two banks, bank 0 holding        | 4 x ``fakeram_256x128``, |
|                        |                   | bytes 0 to 31 of a line and bank 1 bytes 32 to 63  | 2 x ``fakeram7_256x34``  |
+------------------------+-------------------+----------------------------------------------------+--------------------------+
| stream contexts        | ``rsr_context``   | one per ``STREAM_CONTEXTS``, packs kept bytes into | none                     |
|                        |                   | lines, zero-pads the last line, counts bytes,      |                          |
|                        |                   | computes CRC-32                                    |                          |
+------------------------+-------------------+----------------------------------------------------+--------------------------+
| header-first injector  | ``rsr_injector``  | sends the REQ of a line when the line opens, its   | none                     |
|                        |                   | two DAT flits when it is complete, and the         |                          |
|                        |                   | completion writes                                  |                          |
+------------------------+-------------------+----------------------------------------------------+--------------------------+
| publisher              | ``rsr_publisher`` | keeps the entry of each record in the reorder      | 1 x ``fakeram_256x64``   |
|                        |                   | table, parks its body in a staging slot, and       |                          |
|                        |                   | releases the records per queue in sequence order   |                          |
+------------------------+-------------------+----------------------------------------------------+--------------------------+

Each SRAM is instantiated through a wrapper (``rsr_sram_256x64``,
``rsr_sram_256x128``, ``rsr_sram_256x34``). Clock gates use ``rsr_clock_gate``
and synchronizers use ``rsr_sync`` and ``rsr_reset_sync``.

2.2 Memory words
----------------

The job table holds one 64-bit word per tag, made of the 57-bit entry of the
Otley-RSR interface specification, section 4.2, and seven SEC-DED check bits. A
staging bank holds 32 bytes of a line per word in its two 256x128 macros. Its
256x34 macro holds four 8-bit SEC-DED codes, one for each 64-bit word, and two
flags. The first flag marks an empty upper half and is covered by code 0. The
second is the plan's poisoned flag, which has no source at the ports, so it is
written 0 and covered by code 1. The reorder table is addressed by the
completion queue and the low five bits of the sequence number.

A 16-byte completion record does not fit the 64-bit reorder word. The reorder
table therefore holds the entry of each record, and it alone orders the
releases, while the body of the record is parked in a staging line slot. This
is the plan's reading of the requirement that the publisher parks completion
records in the reorder table. The entry holds the full sequence number, the
slot and bank of the body, and the core, level and port of the job, with seven
SEC-DED check bits of the job table's code over the whole word (interface
specification, section 4.8). A body is written with the SEC-DED codes of a
line half and is read and corrected like one. A 256-bit vector of flip-flops
marks the entries that hold a parked record, since the macro's contents are
unknown after power-up.

2.3 Access rules
----------------

All three macro types are single-ported. The rules below keep their users
apart.

Job table
   A per-tag open vector of 256 flip-flops is set when the partition accepts
   an open and cleared at the last beat of the job. Accepted opens wait in a
   four-entry open queue and are written in a cycle without a lookup. A first
   beat whose tag is that of the oldest open does not hold that open back, so
   the open is written in the beat's cycle and the beat reads it in the next.
   When the queue is full the oldest open is written, and ``eng_tready`` is low
   for that cycle. An open of the tag of a beat that was already 16 cycles old
   when the open entered the queue waits until that beat has been looked up
   (section 4).

Reorder table
   An open reserves its entry and stays in the open queue while that entry is
   still reserved by an earlier job.

Staging banks
   Each bank has a write queue of two entries. Reads take the bank first, in
   line order and lower half first, and search the write queues, but only
   while neither queue is full (section 5.3). Writes use the cycles in which
   their bank is not read. A padded upper half is not written, because the
   flag in its lower half marks it. A record body takes a bank that has no
   line write in its cycle.

Line slots
   A slot is taken from the free list when a line opens. It returns when the
   crossbar returns the credit for the second DAT flit of the line. A
   transaction identifier is thus not reused while its data is still queued.

Stream contexts
   At most ``STREAM_CONTEXTS`` jobs are in progress on a channel. The count is
   readable in ``CH_ID``, and a job beyond it is accepted and discarded as the
   Otley-RSR interface specification, section 3.2, states.

3 Top level
===========

3.1 Units
---------

The top holds four units, and the test controls are spread among them.

+------------+------------------+------------------+---------------------------------------------------+
| unit       | module           | place            | function                                          |
+============+==================+==================+===================================================+
| engine     | ``rsr_engine_    | west strip,      | registers each engine channel at its pins, holds  |
| slices     | slice`` (x 8)    | beside the pins  | two beats, drives ``engN_tready`` from a register |
+------------+------------------+------------------+---------------------------------------------------+
| dispatcher | ``rsr_dispatch`` | west strip       | decodes the channel of each open and queues up to |
|            |                  |                  | four opens per channel                            |
+------------+------------------+------------------+---------------------------------------------------+
| crossbar   | ``rsr_xbar``     | crossbar strip   | 8 inputs to 4 ports for the REQ and DAT lanes,    |
|            |                  |                  | round-robin per port, lane credit counters,       |
|            |                  |                  | east-edge output registers                        |
+------------+------------------+------------------+---------------------------------------------------+
| registers  | ``rsr_regs``     | north end of the | AHB-Lite subordinate on ``fab_clk``, handshake to |
|            |                  | crossbar strip   | ``clk``, global registers, configuration bus,     |
|            |                  |                  | interrupt                                         |
+------------+------------------+------------------+---------------------------------------------------+

3.2 Dispatcher
--------------

An open accepted at the ``dsp_`` pins is captured in an input register, passes
the pair register of its two rows in the next cycle, and enters the queue of
its channel in the cycle after. An open that finds its queue empty is loaded
into the queue's output register in that cycle, which drives the partition's
``job_`` pins. ``dsp_ready`` is registered,
so it cannot depend on the channel of the word that it accepts. It falls while
any channel queue has fewer than two free entries, which stalls the link for
all channels. The queue size follows in section 5.5.

3.3 Crossbar
------------

Each partition lane to the crossbar is credit-based. A partition starts with
four credits per lane, and the crossbar returns one when a flit leaves its input
queue for a port. Queue entries are loaded through clock gates rather than hold
multiplexers. The crossbar replaces the 2-bit port number of each flit by the
3-bit channel number in ``txnid[11:9]``. On the mesh side it keeps one credit
counter per lane and port, which counts up to 31 and is zero while ``link_up``
is low.

The arbiters, the grant registers and the credit counters stand in the middle
of the crossbar strip, between rows 1 and 2, and each queue's request
registers face them from the nearest edge of its row. Each queue keeps its
first two flits in registers of its own. While the arbiters decide, each
queue's candidate flit is copied into a register in the middle of the strip,
beside the grants. The candidate is the head, or the second flit when the
queue's grant of the last cycle has not yet reached the queue, so it is
always the flit that the new grant takes. In the next cycle each port
register selects among the eight candidates. A flit therefore crosses at most
a row and a half in each of the two cycles after its queue.

3.4 Registers
-------------

``rsr_regs`` is the only logic on ``fab_clk``. An access to a main-domain
register crosses to ``clk`` through a four-phase request and acknowledge
handshake with ``rsr_sync`` stages. The fabric side holds the address and write
data from its request until the acknowledge has fallen. The main side sets the
error flag and read data no later than the acknowledge and holds all three
until the request falls, through a main reset too, so the fabric side never
takes an answer while it changes.

The main side answers every request, in its reset too, and the fabric side
ends an access that it sent only with that answer. The outcome of an access at
a main reset is therefore decided once, in the main domain. The reset answers
a standing request at once, with OKAY for a write already sent to its register
and with ERROR otherwise. After the reset the crossing stays closed for 6
cycles (``SETTLE_CYCLES``), a request seen while it is closed gets ERROR, and
``running_q``, which drives ``main_running``, rises only when it opens.

A request that the fabric side raised before it saw the reset is decided no
later than the eighth ``clk`` edge after ``running_q`` fell. The bound allows
one ``clk`` period of crossing delay each way and a full cycle in every
synchronizer stage. The fabric side can start a request until 4.62 ``clk``
cycles after the fall (one ``clk`` and two ``fab_clk`` periods), and the
request synchronizer's output rises at most 3 cycles later, at the seventh
edge. With ``rst_n`` low for its minimum of 4 cycles the crossing opens at the
tenth edge, so such a request is always refused, with a cycle of margin at
800 MHz.

The fabric side drops a request without its acknowledge only in its own reset
while it sees the main domain in reset. The answer to such a request rises no
later than ``running_q``, and the crossing's maximum delay of one ``clk``
period brings the two to their synchronizers less than one ``fab_clk`` cycle
apart. The answer has therefore reached the fabric side before a new access
can start. The outcome of an access at a reset is given in the interface
specification, section 7.1.

Channel registers are reached over the configuration bus (``cfg_``), which
carries one request at a time. A write to ``PORT_MAP0`` to 3 is broadcast to
all partitions, and each keeps a copy of the core-to-port map.

3.5 Engine input slices
-----------------------

Each engine channel enters the block through a slice, ``g_slice[N].u_slice``
in the west strip. The slice registers ``tvalid``, ``tdata``, ``tkeep``, ``tid``
and ``tlast`` at the pins and drives ``engN_tready`` from a register. Its output
register drives the partition's ``eng_`` inputs in column A, and the column-A
feedthrough for column B, so every partition input path starts at a register.
The pins' hold delay sits in front of the slice registers, where the 310 ps
budget leaves room for it.

The partition's ``eng_tready`` is registered and tells whether its ingress can
take the beat offered in the same cycle. The engine sees that ready through the
slice's tready register one cycle later. In the cycle in which the partition
stalls the output register, the engine can therefore still send a beat, and that
beat waits in a spare register. The slice holds these two beats and keeps one
beat per cycle through back-pressure, with no bubble when the partition's ready
rises again. A single register would do only if the partition's ready fell one
beat before its ingress was full, which it does not.

The slice counts how long each of its two beats has waited, from the cycle
after the beat was taken at the pins, up to 16. It sends the partition the
offered beat's wait with the beat, and the spare beat's ``tid`` with a flag
once that beat has waited 16 cycles, as the 14-bit side band ``eng_tuser``
(Otley-RSR interface specification, section 9). Column B's side band crosses
column A in spare bits of the feedthrough. The partition starts each beat's age
from that wait, so the top's pins set the 16 cycles of a first beat (section
4), and a partition driven by an engine directly counts from its own pins.

The partition's ready reaches the slice late in the cycle, through the column-A
feedthrough for column B. It is the last select of the four control registers
and the enable of the output register's clock gate, and no data multiplexer
depends on it. The output register loads from the spare register while that
holds a beat and from the pins otherwise. The spare register is loaded through
a second clock gate in every cycle in which ``engN_tready`` is high, so that
``tvalid`` reaches no gate enable.

The slice registers the row's synchronized reset once more, like the
dispatcher and the partitions, and leaves reset at the same edge as its
partition. Beats held in the slice at ``rst_n`` are discarded with the rest of
the channel state. The registers per slice are listed below.

=====================  ====  ==========================================================
register               bits  function
=====================  ====  ==========================================================
``output_beat``        297   beat offered to the partition, through its clock gate
``spare_beat``         297   beat taken while the output register is stalled
``chan_tvalid``        1     ``eng_tvalid`` of the partition
``spare_valid``        1     the spare register holds a beat
``eng_tready``         1     ``engN_tready`` at the pin
``accept_q``           1     the same value, for the slice's own logic
``offered_wait``       5     wait of the beat offered, ``eng_tuser[4:0]``
``spare_wait``         5     wait of the spare beat
``spare_late``         1     the spare beat has waited 15 cycles, ``eng_tuser[5]``
``reset_q``            1     row reset, registered once more
=====================  ====  ==========================================================

The eight slices hold 4,880 flip-flops and 16 clock gates.

4 Pipeline and header bound
===========================

The first beat of a job at a west pin must lead to the REQ flit of its first
line at an east pin within ten cycles when there is no contention. The path is
shown below as built, counting from the cycle in which the beat is valid at
the pin.

=====  ====================================================================
cycle  step
=====  ====================================================================
0      beat captured in the engine slice (section 3.5)
1      beat captured in the ingress register
2      tag match, job-table address into the SRAM
3      SRAM read, core-to-port decode of the uncorrected word, descriptor
       register
4      SEC-DED check and correction, REQ flit build, REQ register
5      partition output register
6      crossbar queue registers beside the partition (column A through the
       column-B feedthrough)
7      port arbitration into the grant registers, candidate flit copied to
       the middle of the crossbar strip
8      candidate selected into the east-edge register
9      REQ flit at the east pin
=====  ====================================================================

The engine slice adds cycle 0, so the beat reaches the partition one cycle
later than at the pins. The partition puts the REQ at its east pin in cycle
6. The plan gave the crossbar two cycles, but its queues, arbiters and port
registers span all four rows, so it takes three. The REQ reaches the east pin
in cycle 9, which leaves one of the ten cycles in reserve, and the top bench
measures 9 cycles on every channel. Cycle 3 holds the job-table read path of
section 9.3. The port is decoded from the uncorrected word in that cycle,
because the SEC-DED syndrome, the correction and the six-level map lookup
together need about 810 ps in RVT. The check runs in cycle 4. When it
corrects a bit that the REQ uses (core, level or frame), the REQ is dropped
and built again one cycle later, and reaches the pin in cycle 10, within the
bound. The top bench measures that case on every channel.

The open takes the path below, counted from the cycle in which it is
accepted at the ``dsp_`` pins.

=====  ====================================================================
cycle  step
=====  ====================================================================
0      open captured in the dispatcher's input register (section 3.2)
1      pair register
2      output register of the channel's open queue, ``job_`` pins of the
       partition
3      partition open queue, tag and reorder entry of the oldest open
4      eligibility register, job-table write
5      first-beat lookup finds the tag in the open vector's update register
=====  ====================================================================

The lookup of a first beat is in cycle 1 of the header path, so an open
accepted 4 cycles or more before the beat is found in the beat's first lookup,
and the REQ reaches the pin in cycle 9, or 10 with a corrected bit. An open
accepted d cycles before the beat, with d below 4, delays the lookup and the
REQ by 4 - d cycles. An open accepted after the beat delays them likewise.

A first beat waits for its open until it is 16 cycles old, counted from the
cycle in which the slice took it at the pins. The partition loads each queue
entry's age from the wait that ``eng_tuser`` gives with the beat (section
3.5), and a head that is 16 cycles old without an open is discarded. The
latest open that a first beat at the head can take was thus accepted 12
cycles after it.

A beat can wait far longer in the slice while the partition holds
``eng_tready``, and it must not find an open of its tag accepted after its
wait was over. When an open enters the partition's open queue, the ingress
therefore counts the lookups ahead of it up to the last beat of its tag that
is already 16 cycles old, whether that beat is in the ingress queue, at the
partition's pins or in the slice's spare register, and holds the open until
these lookups have passed. Such a beat was taken 14 cycles or more before the
open was accepted at the ``dsp_`` pins. A beat that grows old only after the
open entered does not hold it, and a head that is 16 cycles old does not give
up while its own open is the oldest and is eligible, so an open accepted
before its beat is still found after a long hold. Opens of other tags are
written as before, which keeps ``dsp_ready`` going for the other channels.
Only the open of such a beat's tag and the opens behind it wait, and once
they fill the channel's nine queue entries ``dsp_ready`` falls until the old
beat has been looked up and discarded.

5 Throughput and buffer sizes
=============================

5.1 Rates
---------

A channel accepts one beat per cycle, which is 46.4 GB/s at 1.45 GHz. The block
drains one DAT flit per cycle on each of its four ports, 185.6 GB/s in all.
Eight busy channels offer twice what the ports drain, and the staging buffer
absorbs the difference for the length of a burst. The REQ lane of a port carries
one flit per line and one per completion write, about half the load of its DAT
lane. The acceptance and drain figures that verification measures are given in
the Otley-RSR interface specification, sections 3.1 and 6.1.

5.2 Staging buffer
------------------

The staging buffer holds 512 beats, which is 256 lines of 64 bytes, and its
8-bit slot number is the index of the transaction identifier. A channel that
shares its port with another busy channel drains half a DAT flit per cycle. At
one beat per cycle with full keep, its buffer then fills by a quarter line per
cycle. At that rate the 256 slots take a burst of about 1,000 beats (32 KB) at
full rate. Without contention a slot is held about 12 cycles from line open to
the return of its last credit. At half a line per cycle a channel alone on its
port therefore keeps about six slots in use.

Each job also parks its record body in a slot of its own from its last beat
until the second DAT flit of its completion write is credited (section 2.2).
A job of ``L`` lines therefore holds ``L + 1`` slots. The injector holds
``eng_tready`` while fewer than 16 slots are free, which leaves 240 slots to
a burst.

Each bank does one access per cycle. The table below counts the accesses of
a job of ``b`` beats with full keep and ``L`` lines.

==========  ====================  =====================================
access      per job               bank
==========  ====================  =====================================
line write  ``b``                 by half, a padded upper half unwritten
line read   ``2L``                bank 0, then bank 1 a cycle later
body write  1                     either (section 5.3)
body read   1                     the bank that holds the body
==========  ====================  =====================================

At one beat per cycle the writes alone take ``(b + 1) / b`` of the two bank
accesses in a cycle: 1.5 with two-beat jobs and all of them with one-beat
jobs. The reads get the rest, and the port needs ``2L + 2`` DAT flits a job,
so short jobs arrive faster than they drain and the buffer absorbs the
difference. A burst fits the staging buffer when its lines and bodies,
counted as if none had left, take at most 240 slots, for example 120 jobs
of one or two beats. Over such a burst the banks hold the channel only if a
write can, which the rules of section 5.3 prevent. Longer jobs leave the
reads more room: with four-beat jobs the writes take 1.25 of the two
accesses.

Two other queues, not the banks, limit the shortest jobs. A record waits
about eight cycles for its CRC, so at one record per cycle the record queue
of section 5.6 reaches its hold at eight entries. The REQ of each line is
sent at the line's open, and a port shared with another busy channel passes
a REQ of the channel only in every second cycle, so jobs of one beat fill
the injector's REQ queue, which holds ``eng_tready`` at three of its ten
entries. Run R23 gives the figures.

5.3 Staging write queues
------------------------

Two jobs interleaved beat by beat with full keep write banks 0, 0, 1, 1 while
the injector reads 0, 1, 0, 1. Each bank then sees two writes and two reads in
each four cycles, which uses all of its cycles. Reads go first, and since the
writes to a bank come in pairs, the backlog of a bank stays at two or less.
Three interleaved jobs give runs of three writes against reads in alternate
cycles, and the backlog again stays at two. Two entries per bank therefore keep
a channel at one beat per cycle for up to three interleaved jobs.

Four interleaved jobs put four writes on one bank in four cycles, of which the
bank is free for two. Counted cycle by cycle, this pattern gives 0.89 beats
per cycle with two entries and a full beat per cycle with three. With
``STREAM_CONTEXTS`` at 4 the write queues must therefore hold three entries.

With record bodies the writes can take more than half of a bank's cycles,
and writes then win. The injector issues a read, which takes bank 0 in its
cycle and bank 1 in the next, only while each bank's write queue holds at
most one entry. Writes thus win at two entries: a full queue drains in the
next cycle, because no read is issued that could take it. A bank takes at
most one write per cycle, so its queue never holds more than two entries,
and a write never holds the channel.

A body is written in a cycle in which at least one bank has no line write,
and it takes such a bank. The bodies take the banks in turn. The record of a
two-beat job becomes ready in step with the beats, which write bank 0 and
bank 1 in alternate cycles, so a body that always took the free bank would
always meet the same half, and all bodies would fall on one bank. A body
whose turn falls on a bank with a line write therefore waits one cycle for
that bank if the bank had no line write in the cycle before. Otherwise it
takes the other bank, so that one-beat jobs, which write bank 0 in every
cycle, still park a body in bank 1 in every cycle. With two-beat jobs each
bank then takes three writes in four cycles. A body in bank 1 is read in the
cycle after its issue, where a line reads its upper half.

5.4 Crossbar input queues
-------------------------

The credit loop of a lane is counted below from the cycle in which the
partition takes a credit to send a flit.

=====  ====================================================================
cycle  step
=====  ====================================================================
0      credit taken, flit loaded into the partition output register
1      flit captured in the crossbar queue
2      port arbitration, grant and pop registers in the middle of the strip
3      pop applied at the queue, credit registered beside the partition
4      credit registered at the partition edge
5      credit counted
6      credit can be taken again
=====  ====================================================================

The loop is therefore six cycles long. The candidate copy and the port
register come after the pop, outside the loop. A partition starts with four
credits per lane and each input queue holds four flits, so a lane sends at
most four flits in six cycles. Two channels that share a port keep it busy in
every cycle, which is the case that the drain figure of section 5.1 counts. A
channel alone on its port sends two thirds of a flit per cycle, and its
staging buffer absorbs the rest of a burst (section 5.2). To use its port
fully, such a channel would need six credits per lane and six entries in each
queue.

5.5 Open queues
---------------

A word accepted by the dispatcher in cycle t sits in the input register and is
counted from cycle t+1, where the ready registered at the end of cycle t
cannot see it. A queue must therefore keep one entry for that word and one for
the word that the ready still lets in, which is why ``dsp_ready`` falls below
two free entries. Four entries leave two for opens that wait, and the link keeps
one open per cycle while the queues drain.

The open queue in the partition also holds four entries, so that a full
dispatcher queue can be handed over while lookups hold the job table. A lookup
uses the table only on the first beat of a job, and on the last beat of a job
over the interleave limit. With jobs of two or more beats
the table is free in at least every second cycle, which writes opens as fast as
jobs can use them. Only a run of one-beat jobs fills the queue and costs a cycle
of ``eng_tready`` for a forced write.

5.6 Assembly and injector queues
--------------------------------

The assembly's CRC and record queues and the injector's REQ and complete-line
queues take what the beats bring. A queue that can fill holds ``eng_tready``
low from a threshold count. The hold is registered, and ``eng_tready`` is
registered after it, so beats are still taken for two cycles after the count
reaches the threshold. The slots that can then still reach a queue, each a beat
or a limit token, are those in the registers ahead of its input and at most
three through the two-entry ingress queue. The ingress queue never holds two
beats while ``eng_tready`` is high, so it holds and takes at most three beats
from the cycle in which the count reaches the threshold. Assertions in the RTL
check in every simulation that no queue overflows and that the CRC queue keeps
its bound.

The injector's REQ queue takes the REQ of each line that a beat opens, from the
REQ register (cycle 4 of the assembly), and keeps it while the lane has no
credit. A REQ that is dropped for a corrected job-table bit (section 4) is
built again from the register after it (cycle 5), in the same cycle as the REQ
of the next slot. The queue can thus take two REQs in a cycle, but never more
than one for each slot. It holds ``eng_tready`` at 3 of its 10 entries. When
the count first reaches 3 it is at most 4, and six slots can still bring a REQ:
those in the beat register, the cycle-3 register and the REQ register, and
three through the ingress queue. The slot in the register after the REQ
register is a seventh only if its REQ is built again, and it then brought
nothing in the cycle before, so the count is at most 3. All ten entries can
therefore be in use, but never more.

The CRC queue takes the halves of each job's lines, its end token and the limit
tokens, in job order, and passes one entry to the CRC pipeline in every cycle
in which it holds one. A job writes one entry for each half that its data fills
and one for the part left at its end, so it writes no more entries than it has
beats. Only its last beat can write two. In a run of busy cycles that starts
with the queue empty, only the jobs already in progress, at most one for each
stream context, can write one entry more than they have beats in the run. A
limit token takes the place of its job's last beat, which does not enter the
pipeline. At most ``STREAM_CONTEXTS`` + 1 of the eight entries are therefore in
use, and the CRC queue does not hold ``eng_tready``.

The record queue takes at most one record per cycle, at a job's last beat or as
a limit token, and a record leaves once its CRC is done and the publisher has a
slot for it. It holds ``eng_tready`` at 8 of its 16 entries. When the count
first reaches 8, seven slots can still bring a record: the four in the beat
registers (cycles 2 to 5) and three through the ingress queue. At most 15 of
the 16 entries are therefore in use.

The injector's queue of complete lines and record markers can take two lines
and a marker in one cycle and passes up to two on in every cycle, since a
one-beat job brings a line and a marker in the same cycle. The publisher sends
at most one marker in a cycle, so once the queue holds two entries its count
grows by at most one in a cycle, and only when a slot brings two lines. A slot
brings two lines only at the last beat of a job whose open line already holds
at least 33 bytes, which takes at least three beats of that job. The queue
holds ``eng_tready`` at 11 of its 16 entries. When the count first reaches 11,
eight slots can still bring lines: the five in the registers of cycles 2 to 6
and three through the ingress queue. A stream context brings two lines in one
slot at most once for the job that it holds, and once more for each new job,
which takes three of the eight slots. That gives at most five such slots with
four contexts, four with two or three, and three with one, so at most 16
entries are in use.

5.7 Tables
----------

The job table has one entry for each of the 256 values of ``tid``. The reorder
table has 256 entries, 32 for each of the eight queues of a channel, indexed by
the low five bits of the sequence number. A channel queue can therefore have at
most 32 jobs outstanding. The 8-bit sequence number that each entry keeps
tells a current job from one 32 or more sequence numbers away.

The sizes derived above are collected below.

+--------------------------------+-------------------------+------------------------------------+
| store                          | size                    | set by                             |
+================================+=========================+====================================+
| staging buffer                 | 256 lines               | 512 beats, 8-bit slot index        |
+--------------------------------+-------------------------+------------------------------------+
| staging write queue, per bank  | 2 entries, 3 at         | bank conflicts of interleaved jobs |
|                                | ``STREAM_CONTEXTS`` = 4 |                                    |
+--------------------------------+-------------------------+------------------------------------+
| crossbar input queue, per lane | 4 flits                 | credit loop of about 4 cycles      |
+--------------------------------+-------------------------+------------------------------------+
| dispatcher open queue          | 4 per channel           | registered ``dsp_ready``           |
+--------------------------------+-------------------------+------------------------------------+
| partition open queue           | 4                       | one dispatcher queue               |
+--------------------------------+-------------------------+------------------------------------+
| CRC queue                      | 8 entries, no hold      | ``STREAM_CONTEXTS`` + 1 in use     |
+--------------------------------+-------------------------+------------------------------------+
| REQ queue                      | 10 entries, hold at 3   | seven slots in flight              |
+--------------------------------+-------------------------+------------------------------------+
| record queue                   | 16 entries, hold at 8   | seven slots in flight              |
+--------------------------------+-------------------------+------------------------------------+
| complete-line queue            | 16 entries, hold at 11  | eight slots, five with two lines   |
+--------------------------------+-------------------------+------------------------------------+
| job table                      | 256 entries             | 8-bit tag                          |
+--------------------------------+-------------------------+------------------------------------+
| reorder table                  | 8 x 32 entries          | 5 sequence bits per queue          |
+--------------------------------+-------------------------+------------------------------------+
| mesh credit counter            | 0 to 31 per lane        | mesh grants at most 31             |
+--------------------------------+-------------------------+------------------------------------+

6 Size
======

6.1 Sizing parameter
--------------------

``STREAM_CONTEXTS`` sets how many jobs may interleave on one engine channel. It
is planned at 3 and accepted from 1 to 4. The first estimates were 37,000
cells per partition at 3 and 30,000 at the top, about 326,000 cells and 64
SRAMs for the block, with a third off the partition at 1.

6.2 Planned size
----------------

Synthesis gives far more than the first estimates, and the measured sizes
are the planned size. Most of the difference lies in register tables of 256
entries and in the wide queues of the crossbar, which the estimates did not
count. No setting of ``STREAM_CONTEXTS`` comes near the estimate (80,827
partition cells at 1). The outline follows from the measured sizes at 62%
utilization (section 7.5). Recovering area from the tables, for example by
moving them into SRAMs, is later work.

The table below gives the synthesized cells of each level by unit, with
``STREAM_CONTEXTS`` at 3. A logic cell is counted in the units whose
registers, SRAMs or outputs it feeds, shared evenly where it feeds several,
and the SRAMs are counted apart. Output logic and partition inputs are the
cells that feed only output ports or only partition pins.
The figures are generated by ``scripts/unit_sizes.py`` from the synthesized
netlists.

==============  ===================  =========  ==========  ===========  ======
level           unit                 cells      flip-flops  clock gates  SRAMs
==============  ===================  =========  ==========  ===========  ======
partition       ``u_assembly``       31,664     8,412       43           0
partition       ``u_injector``       27,982     11,040      272          0
partition       ``u_staging``        8,633      1,872       4            6
partition       ``u_ingress``        8,421      2,270       2            1
partition       ``u_publisher``      6,780      1,210       0            1
partition       ``u_regs``           2,476      668         0            0
partition       output logic         2,700      1           0            0
partition       total                88,656     25,473      321          8
top             ``u_xbar``           48,742     17,307      64           0
top             engine slices        9,789      4,808       16           0
top             ``u_dispatch``       5,381      2,948       40           0
top             ``u_regs``           1,461      416         0            0
top             partition inputs     3,033      0           0            0
top             other logic          2,318      362         0            0
top             total                70,723     25,841      120          0
block           eight partitions     779,971    229,625     2,688        64
                and the top
==============  ===================  =========  ==========  ===========  ======

The largest register tables are listed below.

=====================================================  ==========
register table                                         flip-flops
=====================================================  ==========
injector ready queues (``g_ready``), per partition     5,120
assembly CRC entries (``g_crc_entry``), per partition  2,136
injector DAT queue, per partition                      1,878
assembly record information, per partition             1,648
crossbar DAT queue back entries, top                   4,784
crossbar DAT queue head and second words, top          4,784
crossbar DAT candidate flits, top                      2,376
engine slice output and spare beats, top               4,752
dispatcher open queues, top                            2,080
=====================================================  ==========

7 Floorplan
===========

7.1 Block
---------

The block is a rectangle 1.5 times as wide as it is tall. The partitions stand
in two columns of four with 10 um channels between them. Column A holds
channels 0, 2, 4 and 6 and faces the west strip, and column B holds channels 1,
3, 5 and 7. The crossbar strip fills the width from column B to the east edge.
Row r holds channels 2r and 2r+1, and mesh port r leaves the east edge at the
height of row r.

The outline is set by the partition. Its width is 8 um of west strip, two
partitions, the 10 um channel and the crossbar strip, and its height is four
partitions, three channels and 5 um at the north and south edges. With the
estimated 245 x 90 um partition the block is 8 + 2 x 245 + 10 + 92 = 600 um wide
and 5 + 4 x 90 + 3 x 10 + 5 = 400 um tall. The partitions are placed as shown
below for that outline.

============  ======  ===  ==================
instance      column  row  lower left (um)
============  ======  ===  ==================
``u_chan0``   A       0    (8, 5)
``u_chan1``   B       0    (263, 5)
``u_chan2``   A       1    (8, 105)
``u_chan3``   B       1    (263, 105)
``u_chan4``   A       2    (8, 205)
``u_chan5``   B       2    (263, 205)
``u_chan6``   A       3    (8, 305)
``u_chan7``   B       3    (263, 305)
============  ======  ===  ==================

The width of the crossbar strip is set by its vertical wiring. Each of the
eight input lanes presents a 380-bit queue head that any of the four ports may
take. Carried the whole height of the strip, these heads put 3,040 wires across
its middle. M3, M5 and M7 give 64 vertical tracks per micrometre, and at half of
them in use the wires need about 95 um. Each half of the strip selects among
its own four heads before the wires cross the middle (section 3.3), which halves
that to about 50 um. The strip is 92 um wide.

The west strip holds the dispatcher, whose eight queues of four 65-bit entries
take about 2,100 flip-flops, and a buffer for each west pin. These fill about
40% of its 3,200 um2. The engine slices of section 3.5 add 4,808 flip-flops,
which take about 1,920 um2 of cells in synthesis. At the same fill the strip then
needs about 8,000 um2, about 20 um of width over the 400 um height above,
so the 8 um of the outline above no longer hold the strip.

7.2 Partition
-------------

Inside a partition the data flows from west to east. The ingress and the job
table sit at the west end, the stream contexts next, and the staging macros in
the middle as facing pairs. Each pair places one macro mirrored (``MY``) and one
as drawn (``R0``), so that their pin edges face a logic channel. The injector,
the publisher and the reorder table sit at the east end. The macros block M1 to
M4 and the 256x128 macros are 84 um tall. The west-to-east buses and the
feedthrough therefore cross the staging group on M6 next to the M5 and M6 clock
trunks. The partition height of 90 um is the macro height with 3 um of rows
above and below.

7.3 Feedthrough
---------------

Each partition passes one bundle straight through from west to east, and no top
bus has to cross a partition. The feedthrough enters the west edge in the lower
half and leaves the east edge in the upper half, and each bit stands at the
height of the matching own port. A column-A partition carries the engine channel
and job opens of its column-B neighbour, and a column-B partition carries the
output lanes of its column-A neighbour to the crossbar. All connections between
the columns are straight wires across the channel. The bit order is given in the
Otley-RSR interface specification, section 9.

The bundle widths below set the feedthrough width.

+--------------------------------------------+----------------+---------------+
| bundle                                     | forward bits   | backward bits |
+============================================+================+===============+
| own inputs (``eng_``, ``job_``)            | 312 + 66 = 378 | 2             |
+--------------------------------------------+----------------+---------------+
| own outputs (``out_req_``, ``out_dat_``)   | 80 + 300 = 380 | 2             |
+--------------------------------------------+----------------+---------------+
| feedthrough (``thru_fwd_``, ``thru_bwd_``) | 380            | 2             |
+--------------------------------------------+----------------+---------------+

Each output lane carries its 2-bit port number beside the flit, which widens
the output bundle and the feedthrough from 376 bits, as first planned, to 380.
When a column-A partition carries inputs, bits 377 to 364 carry the engine
slice's side band ``eng_tuser`` and bits 379 and 378 are tied to zero.

7.4 Pins
--------

The own inputs enter the west edge in the upper half, and the own outputs leave
the east edge in the lower half. The south edge takes ``clk`` at its centre,
``rst_n``, the configuration bus, ``test_mode``, ``scan_en``, ``scan_in[3:0]``
and ``scan_out[3:0]``. The fuller half of an edge holds 382 pins in 45 um. With
pins on every second track of M4 and M6 such a half has about 820 places. Under
half of them are used, which leaves room for the M6 power straps.

7.5 Area
--------

Utilization is the placed standard cells (taps and fill excluded) plus the
macros, over the core area, on the scan-inserted netlist at global placement.
The partition outline is sized for 62% of its core from the synthesized
cells, and the block's outline follows from four rows of partitions at the
aspect ratio of 1.5. The first estimates and the outlines that follow from
the sizes of section 6.2 are listed below.

==========================  =====================================  ============================================
item                        first estimate                         from the synthesized sizes
==========================  =====================================  ============================================
partition standard cells    37,000 cells, about 5,900 um2          88,656 cells, about 16,100 um2 after scan
partition macros            2 x 702 + 4 x 1,405 + 2 x 375 um2      the same, 7,772 um2
partition core at 62%       22,050 um2, 245 x 90 um                about 38,600 um2, about 328 x 119 um
top standard cells          30,000 cells, about 4,800 um2          70,723 cells, about 13,500 um2 after scan
block                       600 x 400 um                           793.8 x 529.2 um
==========================  =====================================  ============================================

The limits hold the partition's outline to at most 39,500 um2 and the
block's to at most 433,000 um2.

7.6 Layers
----------

The routing layers of each level are listed below. M6 and M8 are both
horizontal. The M6 pin straps of the partition therefore lie on the pitch of the
top's M8 straps and are joined to them by via stacks along their whole overlap.
The rows are 100 um apart, and the M8 pitch must divide 100 um for all
partitions to see their straps at the same place.

==========  ===========  ===============================  ============
level       signals      power                            clock trunks
==========  ===========  ===============================  ============
partition   M1 to M6     M6 pin straps, rails below       M5, M6
top         M1 to M7     M8 and M9 mesh                   M6, M7
==========  ===========  ===============================  ============

The partitions stop at M6, which leaves M7 over them to the top.

8 Clocks
========

8.1 Clocks and modes
--------------------

The block has two clocks, which are asynchronous to each other.

=============  ===========  ==========  ===========  =================
clock          ``func``     ``shift``   uncertainty  source
=============  ===========  ==========  ===========  =================
``clk``        689.66 ps    10 ns       20 / 8 ps    south pin, centre
``fab_clk``    1,250 ps     10 ns       20 / 8 ps    north pin
=============  ===========  ==========  ===========  =================

The uncertainty is given for setup and hold. In ``shift`` both clocks run at
100 MHz, ``test_mode`` and ``scan_en`` are 1, the synchronized resets are held
inactive and the clock gates are open.

8.2 Clock trees
---------------

The partition tree starts at its ``clk`` pin with trunks on M5 and M6. The top
tree starts at the south pin with trunks on M6 and M7 and is balanced to the
insertion delay that the partition timing views give. Everything above the
leaf buffers counts as trunk, and at the top the trunk ends at the partitions'
``clk`` pins. Skew is at most 60 ps within a partition and 120 ps across the
block, counted over every register of the block, lockup latches included.

The top's trunk is laid by script from the floorplan. The ``clk`` pin stands
at the foot of the channel between the columns, and a run of inverters climbs
the channel on M7. The run folds into an H, so that the gap under every row
lies the same length of trunk from the foot. Each gap carries a run on M6 to
the west and to the east. The inverter under each partition's ``clk`` pin
drives that pin, and the run goes on into the strip beyond, where it turns up
to the middle of the row and ends in the leaf root of that part of the strip.
The channel's registers lie beside the trunk's early part, so their root in
each gap is fed back from the first inverter of column A's strip run. Trunk
inverters (INVx13) stand at most 80 um apart, and the trunk's wires have three
times the width of M6 and M7 at twice the spacing, which keeps their edges
under the 40 ps clock limit. A run from a branch point, whose inverter drives
two runs, starts with half that distance. The tree builder grows only the leaf
trees below the roots, with the clock gates' own delay in their balance, and
large clock gates are first copied by location, so that every copy drives at
most 16 registers.

Registers on port paths are held within 30 ps of their mean clock arrival at
each level, because the port budgets count from that mean and sign-off holds
those registers to 30 ps of it on ASAP7. A top tree within 120 ps could put the
``dsp_`` registers 94 ps from the mesh registers. The dispatcher input registers,
the registers of the engine slices and the east-edge registers of the top therefore
hang on one balanced branch.
The ``fab_clk`` tree serves ``rsr_regs`` alone.

8.3 Clock gates
---------------

Clock gates cover each stream context, the staging write path, the crossbar
queue entries, the dispatcher queues and the two beat registers of each engine
slice. Their test enable is driven by
``test_mode``, which opens all gates in ``shift``.

9 Timing
========

9.1 Derates and limits
----------------------

Setup is timed at SS and hold at SS and FF. The derates below hold 5% of on-chip
variation and, on late cell delays, a further 6% for end-of-life aging. The
SRAMs have only a typical view. They take a 10% derate in place of the 5%, with
the aging term on top of it.

===========================  ======  ====================
object                       early   late
===========================  ======  ====================
standard cells               0.95    1.05 x 1.06 = 1.113
nets                         0.95    1.05
SRAM macros (typical view)   0.90    1.10 x 1.06 = 1.166
===========================  ======  ====================

Transitions are limited to 60 ps on data nets and 40 ps on clock nets. The
long-life set-up, which holds these derates and limits, is generated at build
time by a script from the installed kit and only tightens what the kit gives.
Figures that rest on the typical-only SRAM views are estimates.

9.2 Logic depth
---------------

The setup uncertainty leaves 669.66 ps of the cycle. An ``SDFHx1`` flip-flop
takes about 100 ps from clock to output at SS with the derate, and its setup
through the scan multiplexer about 40 ps, which leaves about 530 ps. An RVT
NAND2 that drives two or three loads over a short wire takes about 44 ps with
the derate, so a cycle holds about 12 RVT gate levels. The RTL is pipelined to
that depth.

9.3 Job-table read
------------------

The SRAM clock-to-output of 218 ps is derated to 218 x 1.166 = 254 ps. With the
uncertainty and the setup of the descriptor register, 689.66 - 20 - 254 - 40 =
376 ps remain for the wire and the core-to-port decode, which fits the six-level
map lookup of the uncorrected word but not the SEC-DED correction as well.

9.4 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers. Each
budget has a minimum delay of 0 ps, and hold closes without credit from outside.
Inputs are driven by ``BUFx2_ASAP7_75t_R`` and each output drives 4 fF.

==================  ============  =======  ===========  =================
interface           ports         edge     budget       left inside
==================  ============  =======  ===========  =================
engine channels     ``engN_``     west     310 ps       360 ps
dispatcher link     ``dsp_``      west     310 ps       360 ps
mesh ports          ``mshP_``     east     345 ps       325 ps
AHB-Lite            ``ahb_``      north    625 ps       605 ps
interrupt           ``fab_irq``   north    625 ps       605 ps
==================  ============  =======  ===========  =================

Each budget applies to inputs and outputs alike, and the last column is what the
period less the budget and the setup uncertainty leaves to the block.

A port path shares no clock path with the register that its budget counts
from, so the derates of section 9.1 apply to the whole clock latency on both
sides of it. At a latency of about 545 ps at SS, the capturing register then
stands about 140 ps ahead of the reference for setup, and with the setup time
the engine inputs' 360 ps inside come down to about 195 ps. Hold at FF needs
about 55 ps of delay cells on an input that goes straight to its register,
which take about 110 ps at SS, and the input buffer and the slice's
multiplexer take about 90 ps. The west
outputs (``engN_tready``, ``dsp_ready``) get the same 310 ps as the inputs,
which leaves no room for a path from an input to an output. All outputs are
therefore driven from registers.

9.5 Partition boundary
----------------------

Every path into, out of or across a partition runs from a register to a
register within one cycle. The slices in the west strip register the engine
channels, the job opens leave the dispatcher from registers, the partition
drives each output from a register, and the crossbar and the configuration
rows launch and capture at registers in the crossbar strip. The partition is
one design for both columns, so each budget is set by the worse column. That
is column B for the own inputs and the ready outputs, which cross the
column-A feedthrough, and column A for the lanes and credits, which cross the
column-B feedthrough.

Each boundary path is shared out as in the table below, at the slow corner
with the long-life derates. A register at the top takes 100 ps from clock to
output and 40 ps of setup. The clock term is the part of the clock path that
launch and capture do not share, which loses about 15% of the capture tree
to the derates (1 - 0.95/1.113), so 33 ps for a partition tree of 220 ps.
With the 20 ps setup uncertainty every row sums to the period of 689.66 ps.
The budget is the delay that the partition's constraints give the pin,
counted from the mean clock arrival at its registers.

+--------------------------------------+--------+---------------------------------------+--------+-------+--------+
| partition pins                       | budget | outside the partition (ps)            | clock  | unc.  | inside |
|                                      | (ps)   |                                       | term   |       | (ps)   |
+======================================+========+=======================================+========+=======+========+
| ``eng_*``, ``job_*`` in, column B    | 370    | 100 slice or dispatcher register, 20  | 33     | 20    | 266.66 |
|                                      |        | west strip and channel, 250 column-A  |        |       |        |
|                                      |        | feedthrough                           |        |       |        |
+--------------------------------------+--------+---------------------------------------+--------+-------+--------+
| ``eng_tready``, ``job_ready`` out,   | 440    | 250 column-A feedthrough, 20 channel  | 33     | 20    | 196.66 |
| column B                             |        | and west strip, 130 logic ahead of    |        |       |        |
|                                      |        | the slice or dispatcher register, 40  |        |       |        |
|                                      |        | setup                                 |        |       |        |
+--------------------------------------+--------+---------------------------------------+--------+-------+--------+
| ``out_req_*``, ``out_dat_*`` out,    | 450    | 10 channel, 250 column-B feedthrough, | 33     | 20    | 186.66 |
| column A                             |        | 150 crossbar strip wire and queue     |        |       |        |
|                                      |        | select, 40 setup                      |        |       |        |
+--------------------------------------+--------+---------------------------------------+--------+-------+--------+
| ``out_req_crd``, ``out_dat_crd`` in, | 420    | 100 crossbar credit register, 60      | 33     | 20    | 216.66 |
| column A                             |        | crossbar strip wire, 250 column-B     |        |       |        |
|                                      |        | feedthrough, 10 channel               |        |       |        |
+--------------------------------------+--------+---------------------------------------+--------+-------+--------+
| ``cfg_*``, ``rst_n`` in              | 400    | 100 row register, 300 wire along the  | 33     | 20    | 236.66 |
|                                      |        | row channel to the south edge         |        |       |        |
+--------------------------------------+--------+---------------------------------------+--------+-------+--------+
| ``cfg_ack``, ``cfg_rdata``,          | 400    | 300 wire back to the row register, 60 | 33     | 20    | 236.66 |
| ``cfg_irq`` out                      |        | its select, 40 setup                  |        |       |        |
+--------------------------------------+--------+---------------------------------------+--------+-------+--------+
| ``thru_fwd``, ``thru_bwd``           | 250    | pin to pin, both directions, bounded  | --     | --    | --     |
|                                      |        | without a clock                       |        |       |        |
+--------------------------------------+--------+---------------------------------------+--------+-------+--------+

The partition's own timing launches a port path at the late mean arrival
and captures it at an early register arrival, so it charges the clock term
of its own tree by itself. The budgets therefore hold the outside share
alone, and a tree deeper than 220 ps costs every boundary path about 15% of
the extra latency inside the partition. Counted with the term, a column-B engine beat reaches the partition
pin 403 ps after the mean clock arrival. An input has the inside figure for
its input buffer, logic and register setup, and an output for its register's
clock-to-output and the driver to the pin. The other column has more room on
every row. A column-A engine beat, for example, reaches its pin 120 ps after
the clock.

The feedthrough is a chain of repeaters at each input pin and then every
120 um or less, on M5 and M6. Its 250 ps are the share that the paths above
leave it. It took 166 to 183 ps in the placements of runs R04 and later, as
its repeaters fall between the macro groups, and 243.8 ps routed, with the
coupled M6 bus, in the partition's sign-off of run R22. The configuration bus
is registered again in the crossbar strip at the row that it serves, in both
directions, because the path from ``rsr_regs`` to the farthest partition is
about 800 um.

Every partition budget has a minimum delay of 0 ps but one: the own inputs
(``eng_*``, ``job_*``) change 50 ps after the mean clock arrival at the
earliest. They come from the slice and dispatcher registers, whose
clock-to-output and wire give most of it, column B's through the column-A
feedthrough, and the top adds hold cells in the west strip where they fall
short. With 0 ps the partition needed 2,748 hold cells at the ingress, which
crowded the channel beside the first staging pair until its global route
failed (run R27). The top's own ports keep the budgets of section 9.4, and
the hold delay of the west inputs sits in the west strip in front of the
slice registers, beside the pins.

Inputs are driven by ``BUFx2_ASAP7_75t_R``. Each output drives the largest
load that the top's routed nets give its pin over the eight instances, which
is the extracted wire and the pins that it drives. A script writes these
loads into the partition's constraints from the top's finished database
(``make rsr_channel-loads``). From the top of run R27, which has the
slices, the 802 output pins see 0.96 to 9.34 fF, and the feedthrough
outputs into column B see the least.

In the routed top of run R22, which has no slices, two top-level shares were
exceeded on their worst paths. A column-B east pin reached a lane register
in 223 ps against 150, and column B's ``job_ready`` took 215 ps from the
column-A west pin to the dispatcher's queue count register against 150.

9.6 Threshold voltages
----------------------

SLVT cells are kept to 25% of the cells at each level.

10 Reset
========

``rst_n`` is asynchronous to ``clk`` and enters ``rsr_reset_sync`` at the top,
which takes both of its edges as data through two stages. The partitions and the
top units receive the synchronized reset and register it once more before use.
All main-domain flip-flops therefore enter and leave reset on the same edge.
``fab_rst_n`` is asserted and released synchronously to ``fab_clk`` and is used
without a synchronizer, which lets the AHB subordinate take an address phase in
the first cycle after release. All flip-flops use their reset synchronously,
because no ASAP7 scan flip-flop has an asynchronous reset. The clocks must run
while a reset is asserted.

Each reset acts on its own domain only. The behaviour of each domain while the
other is in reset, and the cycles to ``link_up``, are given in the Otley-RSR
interface specification, section 8.

11 Power
========

11.1 Estimates
--------------

The SRAMs of a partition take 26 mW, from 2.5 mW per 256x64 or 256x34 macro and
4 mW per 256x128.

=================================  ======================  ==========
item                               count x power           total
=================================  ======================  ==========
job table, reorder table (256x64)  2 x 2.5 mW              5 mW
check bits (256x34)                2 x 2.5 mW              5 mW
staging data (256x128)             4 x 4 mW                16 mW
partition logic (estimate)                                 30 to 40 mW
=================================  ======================  ==========

A partition therefore draws 56 to 66 mW. The top logic, scaled from the
partition by cell count, takes about 25 to 35 mW. The block draws about 0.47 to
0.56 W on 0.24 mm2, which is about 2.0 to 2.3 W/mm2.

11.2 Grid and IR drop
---------------------

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The partition takes 0.6% and the top 2.4%. The partition grid
ends in horizontal M6 pin straps, placed as section 7.6 states. At the block's
power density, one feed point per bump would drop more than 3%. The top
therefore feeds each rail along the M9 strap segments under its bumps, with
the bumps of each rail 40 um apart. This bump plan is an assumption for chip
integration and is stated in the Otley-RSR integration notes.

12 Test
=======

Each partition has four scan chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.
The top has 33. Chain k, for k from 0 to 31, runs through a segment of top
flip-flops and then through chain k mod 4 of partition k div 4, so ``u_chan0``
closes chains 0 to 3. Chain 32 holds the flip-flops on ``fab_clk``. The top
segments are chosen so that the 32 main chains are about equally long.

Scan shifts at 100 MHz. ``SDFHx1`` has only an inverted output, and the data
are inverted at each flip-flop. A chain of n flip-flops returns its input
inverted when n is odd. A lockup latch (``DLLx1``) is placed where each chain
enters a partition, because the skew between the top tree and a partition tree
can reach 120 ps, more than the clock-to-output of a flip-flop. In ``func`` the
test ports are not budgeted, and ``test_mode`` and ``scan_en`` are held at 0.
