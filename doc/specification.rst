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
|                        |                   | context, reads the job table on a first beat,      |                          |
|                        |                   | writes job opens                                   |                          |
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
| publisher              | ``rsr_publisher`` | parks records in the reorder table and releases    | 1 x ``fakeram_256x64``   |
|                        |                   | them per queue in sequence order                   |                          |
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
completion queue and the low five bits of the sequence number. A 16-byte
record does not fit its 64-bit word, so a finished job parks its record in a
staging line slot, and the reorder word holds the full sequence number, the
slot, and the core, level and port of the job, with seven SEC-DED check bits
of the job table's code over the whole word (interface specification,
section 4.8). A 256-bit vector of flip-flops
marks the entries that hold a parked record, since the macro's contents are
unknown after power-up.

2.3 Access rules
----------------

All three macro types are single-ported. The rules below keep their users
apart.

Job table
   A per-tag open vector of 256 flip-flops is set when the partition accepts
   an open and cleared at the last beat of the job. Accepted opens wait in a
   four-entry open queue, which lookups search, and are written in a cycle
   without a lookup. When the queue is full the oldest open is written, and
   ``eng_tready`` is low for that cycle.

Reorder table
   An open reserves its entry and stays in the open queue while that entry is
   still reserved by an earlier job.

Staging banks
   Each bank has a write queue of two entries. Reads take the bank first, in
   line order and lower half first, and search the write queues. Writes use the
   cycles in which their bank is not read. A padded upper half is not written,
   because the flag in its lower half marks it.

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

The top holds three units, and the test controls are spread among them.

+------------+------------------+------------------+---------------------------------------------------+
| unit       | module           | place            | function                                          |
+============+==================+==================+===================================================+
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

An open accepted at the ``dsp_`` pins is captured in an input register and
enters the queue of its channel in the next cycle. ``dsp_ready`` is registered,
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
registers face them from the nearest edge of its row. The queue heads are
gathered in two halves. The four queues of rows 0 and 1 are gathered near the
boundary between those rows, the four of rows 2 and 3 near the boundary
between rows 2 and 3, and each port register joins the two halves. A head
thus crosses at most about one row before it is registered, in the same cycle
as a single gather in the middle.

3.4 Registers
-------------

``rsr_regs`` is the only logic on ``fab_clk``. An access to a main-domain
register crosses to ``clk`` through a request and acknowledge handshake with
``rsr_sync`` stages, and ends with an ERROR response when the main domain is in
reset. Channel registers are reached over the configuration bus (``cfg_``),
which carries one request at a time. A write to ``PORT_MAP0`` to 3 is broadcast
to all partitions, and each keeps a copy of the core-to-port map.

4 Pipeline and header bound
===========================

The first beat of a job at a west pin must lead to the REQ flit of its first
line at an east pin within ten cycles when there is no contention. The path is
planned as shown below, counting from the cycle in which the beat is valid at
the pin.

=====  ====================================================================
cycle  step
=====  ====================================================================
0      beat captured in the ingress register
1      tag match, job-table address into the SRAM
2      SRAM read, core-to-port decode of the uncorrected word, descriptor
       register
3      SEC-DED check and correction, REQ flit build, REQ register
4      partition output register
5      crossbar input register (column A through the column-B feedthrough)
6      port arbitration into the east-edge register
7      REQ flit at the east pin
=====  ====================================================================

As built, the partition puts the REQ at its east pin in cycle 5, as
planned. The crossbar, pipelined per row because its queues, arbiters and
gather span all four rows, takes four cycles from the partition pin to the
east pin where the plan had two, so the REQ reaches the east pin in cycle 9
and one cycle of the ten is left in reserve. The top bench measures 9 cycles
on every channel. Cycle 2 holds the job-table
read path of section 9.3. The port is decoded from the uncorrected word in that
cycle, because the SEC-DED syndrome, the correction and the six-level map
lookup together need about 810 ps in RVT. The check runs in cycle 3. When it
corrects a bit that the REQ uses (core, level or frame), the REQ is dropped and
built again one cycle later, and the REQ reaches the pin one cycle later.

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

5.4 Crossbar input queues
-------------------------

A lane sends a flit from the partition output register (cycle 0). The flit is
captured in the crossbar queue (cycle 1) and leaves for the port register, which
also registers the returned credit (cycle 2). The partition counts the credit
(cycle 3) and can load the next flit into its output register (cycle 4). The
credit loop is therefore about four cycles, and a lane needs four credits to
send in each cycle. Each input queue holds four flits per lane. Three would give
0.75 flits per cycle, which still keeps a port busy when two channels share it,
but four let one channel alone use its port fully.

5.5 Open queues
---------------

A word accepted by the dispatcher in cycle t sits in the input register and
enters its queue in cycle t+1, where the ready registered at the end of cycle t
cannot see it. A queue must therefore keep one entry for that word and one for
the word that the ready still lets in, which is why ``dsp_ready`` falls below
two free entries. Four entries leave two for opens that wait, and the link keeps
one open per cycle while the queues drain.

The open queue in the partition also holds four entries, so that a full
dispatcher queue can be handed over while lookups hold the job table. A lookup
uses the table only on the first beat of a job. With jobs of two or more beats
the table is free in at least every second cycle, which writes opens as fast as
jobs can use them. Only a run of one-beat jobs fills the queue and costs a cycle
of ``eng_tready`` for a forced write.

5.6 Assembly and injector queues
--------------------------------

Three queues in the partition can take more than one entry in a cycle and
give out one. A queue that can fill holds ``eng_tready`` low from a threshold
count. The hold is registered, and ``eng_tready`` is registered after it, so
beats are still taken for two cycles after the count reaches the threshold.
Up to eight slots, each a beat or a limit token, can then still reach the
queues: the four in the assembly's beat registers (cycles 2 to 5 of its
pipeline) and at most four through the two-entry ingress queue.

The CRC queue takes the halves of each job's lines, its end token and the
limit tokens, in job order, and passes one entry to the CRC pipeline in
every cycle in which it holds one. A job writes one entry for each half
that its data fills and one for the part left at its end, so it writes no
more entries than it has beats. Only its last beat can write two. In a run of
busy cycles that starts with the queue empty, only the jobs already in
progress, at most one for each stream context, can write one entry more than
they have beats in the run. A limit token takes the place of its job's first
beat, which does not enter the pipeline. At most ``STREAM_CONTEXTS`` + 1 of
the eight entries are therefore in use, and the CRC queue does not hold
``eng_tready``. An assertion in the RTL checks this bound in every
simulation.

The record queue takes at most one record per cycle, at a job's last beat or
as a limit token, and a record leaves once its CRC is done and the publisher
has a slot for it. It holds ``eng_tready`` at 8 of its 16 entries, so the
eight slots still arriving can fill it but never overflow it. An assertion in
the RTL checks that it never overflows.

The injector's queue of complete lines and record markers can take two lines
and a marker in one cycle and passes one on in every cycle. It holds
``eng_tready`` at 11 of its 16 entries, which leaves five entries for the
lines and markers still in flight. That room is not derived from the slots in
flight. The bench runs of run R14 used at most four entries, and an assertion
in the RTL checks that the queue never overflows.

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
| record queue                   | 16 entries, hold at 8   | eight slots in flight              |
+--------------------------------+-------------------------+------------------------------------+
| complete-line queue            | 16 entries, hold at 11  | five entries of room, not derived  |
+--------------------------------+-------------------------+------------------------------------+
| job table                      | 256 entries             | 8-bit tag                          |
+--------------------------------+-------------------------+------------------------------------+
| reorder table                  | 8 x 32 entries          | 5 sequence bits per queue          |
+--------------------------------+-------------------------+------------------------------------+
| mesh credit counter            | 0 to 31 per lane        | mesh grants at most 31             |
+--------------------------------+-------------------------+------------------------------------+

6 Sizing parameter
==================

``STREAM_CONTEXTS`` sets how many jobs may interleave on one engine channel. It
is planned at 3 and accepted from 1 to 4 after trial synthesis. The first
estimates are 37,000 cells per partition at 3 and 30,000 at the top, about
326,000 cells and 64 SRAMs for the block. Setting it to 1 takes about a third
off the partition, which puts one context at about 6,000 cells. The estimates
for each value follow from that.

===================  =================  ==================
``STREAM_CONTEXTS``  partition cells    block cells
===================  =================  ==================
1                    about 25,000       about 230,000
2                    about 31,000       about 278,000
3                    about 37,000       about 326,000
4                    about 43,000       about 374,000
===================  =================  ==================

The README gives the counts measured by synthesis.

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
40% of its 3,200 um2.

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
| own inputs (``eng_``, ``job_``)            | 298 + 66 = 364 | 2             |
+--------------------------------------------+----------------+---------------+
| own outputs (``out_req_``, ``out_dat_``)   | 80 + 300 = 380 | 2             |
+--------------------------------------------+----------------+---------------+
| feedthrough (``thru_fwd_``, ``thru_bwd_``) | 380            | 2             |
+--------------------------------------------+----------------+---------------+

Each output lane carries its 2-bit port number beside the flit, which widens
the output bundle and the feedthrough from 376 bits, as first planned, to 380.
When a column-A partition carries inputs, bits 379 to 364 of its feedthrough
are tied to zero.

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
The partition outline is sized for 62% of its core. The areas below are first
estimates, to be replaced by the results of synthesis.

==========================  ===============================================================
item                        estimate
==========================  ===============================================================
partition standard cells    37,000 cells, about 5,900 um2 after scan
partition macros            2 x 702 + 4 x 1,405 + 2 x 375 = 7,772 um2
partition core at 62%       (5,900 + 7,772) / 0.62 = 22,050 um2, 245 x 90 um
top standard cells          30,000 cells, about 4,800 um2
block                       600 x 400 um
==========================  ===============================================================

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
inverters (INVx13) stand at most 80 um apart, which keeps their edges near the
40 ps clock limit. The tree builder grows only the leaf trees below the roots,
and large clock gates are first copied by location, so that every copy drives
at most 16 registers.

Registers on port paths are held within 30 ps of their mean clock arrival at
each level, because the port budgets count from that mean and sign-off holds
those registers to 30 ps of it on ASAP7. A top tree within 120 ps could put the
``dsp_`` registers 94 ps from the mesh registers. The dispatcher input registers
and the east-edge registers of the top therefore hang on one balanced branch.
The ``fab_clk`` tree serves ``rsr_regs`` alone.

8.3 Clock gates
---------------

Clock gates cover each stream context, the staging write path, the crossbar
queue entries and the dispatcher queues. Their test enable is driven by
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
period less the budget and the setup uncertainty leaves to the block. The west
outputs (``engN_tready``, ``dsp_ready``) get the same 310 ps as the inputs,
which leaves no room for a path from an input to an output. All outputs are
therefore driven from registers.

9.5 Partition boundary
----------------------

The partition is one design for both columns, so its budgets cover the worse
column. The split below is the one in the partition's constraints. Times
count from the mean clock arrival at the registers, at the slow corner with
derates, and the period less the 20 ps setup uncertainty leaves 669.66 ps.

+-----------------------------------------+-----------+------------------------------------------+
| partition pins                          | budget    | derivation                               |
+=========================================+===========+==========================================+
| ``eng_*``, ``job_*`` in                 | by 515 ps | 310 at the top pin, 20 across the west   |
|                                         |           | strip and channel, 185 through the       |
|                                         |           | column-A feedthrough (column B)          |
+-----------------------------------------+-----------+------------------------------------------+
| ``eng_tready``, ``job_ready`` out       | 515 ps    | the same path back to the west pins      |
|                                         | outside   |                                          |
+-----------------------------------------+-----------+------------------------------------------+
| ``out_req_*``, ``out_dat_*`` out        | 420 ps    | channel, column-B feedthrough, crossbar  |
|                                         | outside   | strip wire and input register setup      |
+-----------------------------------------+-----------+------------------------------------------+
| ``out_req_crd``, ``out_dat_crd`` in     | by 420 ps | the same path from the crossbar          |
+-----------------------------------------+-----------+------------------------------------------+
| ``thru_fwd``, ``thru_bwd``              | 185 ps    | pin to pin, both directions              |
+-----------------------------------------+-----------+------------------------------------------+
| ``cfg_*``, ``rst_n`` in                 | by 400 ps | row register at the top and the wire to  |
|                                         |           | the south edge                           |
+-----------------------------------------+-----------+------------------------------------------+
| ``cfg_ack``, ``cfg_rdata``, ``cfg_irq`` | 400 ps    | the same path back                       |
|                                         | outside   |                                          |
+-----------------------------------------+-----------+------------------------------------------+

An own input then has 154.66 ps to reach the ingress register, and an own
output 249.66 ps from its register to the pin.

Every partition budget has a minimum delay of 0 ps but one: the own inputs
(``eng_*``, ``job_*``) change 50 ps after the mean clock arrival at the
earliest. With 0 ps, the fast corner needs about 50 ps of hold delay on each
of them, for the derates' spread on a tree of about 185 ps, the hold
uncertainty and the flip-flops' hold time, and that delay takes up to 160 ps
at the slow corner, more than the 154.66 ps above (run R19). The top gives
these 50 ps instead: for column B the column A feedthrough delays the
inputs, and for column A the west strip adds delay on a path that leaves
the feedthrough's 185 ps share unused. The top's own ports keep their
minimum of 0 ps, so the block still closes hold without credit from the
outside. The ingress registers of the
valid, tag and ready bits sit beside their pins to make this. The feedthrough
is a chain of repeaters at each input pin and then every 120 um or less, on
M5 and M6, and took 166 to 183 ps in the placements of runs R04 and later,
as its repeaters fall between the macro groups. The configuration bus is
registered again in the crossbar strip at the row that it serves, in both
directions, because the path from ``rsr_regs`` to the farthest partition is
about 800 um.

9.6 Threshold voltages
----------------------

SLVT cells are kept to 25% of the cells at each level.

10 Reset
========

``rst_n`` is asynchronous to ``clk`` and enters ``rsr_reset_sync`` at the top,
which takes both of its edges as data through two stages. The partitions and the
top units receive the synchronized reset and register it once more before use.
All main-domain flip-flops therefore enter and leave reset on the same edge.
``fab_rst_n`` is released synchronously to ``fab_clk`` and is used without a
synchronizer, which lets the AHB subordinate take an address phase in the first
cycle after release. All flip-flops use their reset synchronously, because no
ASAP7 scan flip-flop has an asynchronous reset. The clocks must run while a
reset is asserted.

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
