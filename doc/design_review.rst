.. ======================================================================
.. design_review.rst
.. Review findings of the plan and their cover
.. ======================================================================

==============================
Otley-RSR design review record
==============================

The plan of Otley-RSR was reviewed before design work, from the requirements
and the plan alone. Each finding below was shown with a concrete failing case,
and the plan was fixed as stated. The changes that the design later made to
the architecture were reviewed in the same way, from the requirements, the
plan and the interface specification, and those findings are entered after
the plan's.

1 Severity and cover
====================

Every finding carries one of the severities below.

+-----------+------------------------------------------------------------------+
| severity  | meaning                                                          |
+===========+==================================================================+
| critical  | data is lost, corrupted or sent to the wrong place, or the block |
|           | deadlocks                                                        |
+-----------+------------------------------------------------------------------+
| major     | a target of the specification (throughput, timing, IR drop,      |
|           | size) is missed, or sign-off cannot pass                         |
+-----------+------------------------------------------------------------------+
| minor     | a field or flag has no function, and nothing is lost             |
+-----------+------------------------------------------------------------------+

The cover column names the test or run that shows the fix at work. Its kind is
one of the following:

- bench: a run of a self-checking testbench, named by its level
  (``otley_rsr`` or ``rsr_channel``) and its ``+test`` value.
- model: a check of the protocol models or a counterexample replay, both
  run by ``make model`` (ordering rules, sections 2 and 6).
- sign-off: a check of the sign-off command at the named level.
- constraints: a budget in the constraints, checked by the timing run.
- run: a flow run whose record in runs/ carries the figure.

The runs named are those of the benches as they stand. Where a row is not yet
covered, the column says so.

2 First review of the plan
==========================

The thirteen findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 8 18

   * - id
     - failing case
     - severity
     - fix
     - kind
     - covered by
   * - DR-01
     - Two jobs interleaved beat by beat with full keep write the staging
       banks in the order 0, 0, 1, 1 while the injector reads 0, 1, 0, 1.
       Every second read meets a write, and a full channel settles at about
       0.57 beats per cycle.
     - major
     - Two-entry write queue per bank. Reads take the bank first and search
       the queues. A padded upper half is not written.
     - bench
     - ``rsr_channel`` ``workload`` (bursts of two and three interleaved
       jobs and of one-beat jobs, at least 990 beats in 1,000 cycles) and
       ``otley_rsr`` ``workload`` (at least 3,900 DAT flits in 1,000 cycles)
   * - DR-02
     - An open accepted in cycle t and its first beat in cycle t+1. The beat
       reads the job table before the open is written and stashes into the
       previous job's frame and core. Back-to-back one-beat jobs never let
       the write in.
     - critical
     - Per-tag open vector, four-entry open queue whose oldest open a first
       beat of its tag lets through to the table,
       a forced write when the queue is full, and a first beat of an
       unopened tag held and then discarded.
     - bench, model
     - ``opens`` at both levels (first beat in the cycle after its open and
       in the same cycle, back-to-back one-beat jobs with their opens in
       between), ``otley_rsr`` ``unopened_hold`` (an unopened beat held
       behind the REQ hold while its tag is opened 17 to 152 cycles later
       with up to five further opens), ``rsr_channel`` ``held_beats`` (an
       open one cycle before a beat held at the pins, and its own beat
       next), and the message model's check that a job reads its own open
   * - DR-03
     - Queue 2 has sequence 40 on channel 0 and 41 on channel 1. Channel 1
       waits for 40 forever or releases 41 first.
     - critical
     - Completion queues belong to a channel, eight per channel, with
       sequence numbers per channel queue.
     - bench
     - ``order`` at both levels, with jobs that finish out of order on two
       queues of one channel
   * - DR-04
     - With 33 jobs open on one channel queue, sequence 32 finishes first and
       takes entry 0. Job 0 then overwrites it or never parks, and the queue
       deadlocks.
     - critical
     - An open reserves its entry and is held while the entry is reserved.
       The dispatcher keeps at most 32 jobs outstanding per channel queue,
       and each entry stores the full sequence number.
     - bench, model
     - ``order`` at both levels (32 jobs on one queue finished in reverse
       order, the 33rd open held until record 0 is written), and the message
       model with the reorder entries cut to two per queue
   * - DR-05
     - Slot 17's last DAT flit waits in a crossbar queue, the slot is
       reopened, and its new REQ leaves first. The mesh holds two REQs with
       identifier 17 before the old data.
     - critical
     - A slot returns to the free list only when the crossbar returns the
       credit for its last DAT flit.
     - bench, model
     - ordering rule 2 in the message model, and the scoreboard of both
       benches, which fails in every run when an identifier is reused with
       DAT flits outstanding
   * - DR-06
     - With ``rst_n`` low alone, the block zeroes its credits while the mesh
       still counts them as granted, so no port sends after release. Credit
       pulses just before release are lost.
     - critical
     - ``mshP_link_up``, low in reset and raised after release. The mesh
       grants credits only while it is high.
     - bench, model
     - ``otley_rsr`` ``main_reset`` (``rst_n`` in mid-traffic, credit pulses
       from the first ``link_up`` cycle) and ``rsr_channel`` ``reset``, and
       the reset rule of the message model
   * - DR-07
     - A write in the first cycle after ``fab_rst_n`` is released is lost
       while the subordinate is still held by a reset synchronizer, and
       ``hreadyout`` reports OKAY. An access that crossed to ``clk`` just
       before ``rst_n`` fell waits forever.
     - critical
     - ``fab_rst_n`` is released synchronously to ``fab_clk`` and used
       without a synchronizer. An access in flight at a main reset ends as
       the main domain answers it, with OKAY or ERROR.
     - bench
     - ``otley_rsr`` ``fabric_reset`` (an address phase in the first cycle
       after each release) and ``main_reset`` (a read in flight as ``rst_n``
       falls, accesses during the reset, an access in the first cycle after
       release)
   * - DR-08
     - With three jobs open, the engine presents a fourth job's first beat.
       ``tready`` stays low, the engine cannot withdraw the beat, and the
       beats that would free a context queue behind it.
     - critical
     - The interleave limit is part of the engine interface and readable in
       ``CH_ID``. A job over the limit is accepted, discarded up to its
       ``tlast`` and completed with status ``LIMIT``.
     - bench
     - ``interleave`` at both levels, with ``STREAM_CONTEXTS`` and
       ``STREAM_CONTEXTS`` + 1 jobs interleaved
   * - DR-09
     - The job-table read path (254 ps derated clock-to-output, syndrome,
       correction and port map) takes about 810 ps in RVT against about
       360 ps left in the cycle.
     - major
     - The port is decoded from the uncorrected word in cycle 2, SEC-DED
       runs in cycle 3, and a correction in a field that the REQ uses costs
       one cycle.
     - sign-off, bench
     - slack of ``rsr_channel`` at the slow corner (not met in run R13, see
       the run records), and ``ecc`` at both levels (``CH_INJECT`` on the core field,
       ``JT_CORR`` set and the REQ one cycle later)
   * - DR-10
     - At 2 to 2.5 W/mm2 one feed point per bump drops 3.3 to 5%, and the
       top's M8 straps met the partitions' M6 pins only by chance.
     - major
     - Feeds along the strap segments under each bump, bumps 40 um apart per
       rail, partition M6 pin straps on the top's M8 pitch, and a split of
       0.6% to the partition and 2.4% to the top.
     - sign-off
     - ir at both levels, passed in the partition on run R11's layout and
       not run at the top, and the bump assumption in the integration notes
   * - DR-11
     - A ``dsp_ready`` that depends on the incoming word's channel needs a
       path from input to output, and 310 ps in plus 310 ps out leave under
       50 ps.
     - major
     - ``dsp_ready`` is registered and falls while any channel's queue has
       fewer than two free entries, with four entries per channel.
     - constraints, bench
     - port budgets of ``dsp_`` in the top's constraints, and ``otley_rsr``
       ``opens``, in which one channel's open queues fill and ``dsp_ready``
       falls for every channel
   * - DR-12
     - Crossbar queues deep enough for the credit loop and loaded through
       hold multiplexers bring the top to 44,000 to 53,000 cells against an
       estimate of 30,000.
     - major
     - At least three flits per lane, entries loaded through clock gates.
     - run
     - first synthesis of ``otley_rsr``, cell count against the estimate
       (run R01)
   * - DR-13
     - A top tree within its 120 ps skew can put the ``dsp_`` registers
       94 ps off the mean of the mesh registers, beyond the sign-off window
       of 30 ps.
     - major
     - Port registers at each level within 30 ps of their mean, on one
       balanced branch at the top.
     - sign-off
     - clocks at both levels, not run yet; the clock reports of runs R12
       and R13 put no port register more than 30 ps from its level's mean

3 Changes to the architecture
=============================

The two changes below were made after the first review.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 8 18

   * - id
     - failing case
     - severity
     - fix
     - kind
     - covered by
   * - DR-14
     - The partition bundles gave the crossbar no port number for a DAT
       flit, and a DAT flit's port cannot be found from its 297 bits, so the
       crossbar cannot route it.
     - critical
     - Each lane carries a 2-bit port (``out_req_port``, ``out_dat_port``),
       and the bundles and the feedthrough are 380 bits wide.
     - bench, model
     - ``order`` at both levels (map changes at every offset around a job's
       first beat), the scoreboard's check in every run that each DAT flit
       leaves on the port of its REQ, and ordering rule 3 in the message
       model
   * - DR-15
     - The staging flag "poisoned" has no source, because the interface has
       no poison input.
     - minor
     - The bit is kept as a reserved flag written 0 and covered by a check
       code.
     - bench
     - ``ecc`` at both levels, with a flipped flag through ``CH_INJECT``
       bit 12 (DR-18)

4 Second review of the plan
===========================

A second review worked further cases through the plan. Its findings and their
outcome are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 8 18

   * - id
     - failing case
     - severity
     - fix
     - kind
     - covered by
   * - DR-16
     - A full 32-byte beat followed by an empty last beat (``tkeep`` = 0,
       ``tlast`` = 1). The lower half was written with its flag saying that
       the upper half holds data, so the second DAT flit carries 32 stale
       bytes from bank 1.
     - critical
     - The last beat writes zeros to the upper half, or rewrites the flag,
       so that the stored flag is right when the line is read.
     - bench
     - ``interleave`` at both levels (empty last beats after full beats,
       with every slot's upper half first filled by earlier jobs)
   * - DR-17
     - Staged lines read in line-open order. A paused job's open line blocks
       255 complete lines of another job, every slot is taken, and the other
       job cannot go on.
     - critical
     - Lines are read in the order in which they complete.
     - model, bench
     - replay of the message model with reads in open order (deadlock), and
       ``interleave`` at both levels, in which one job holds an open line
       while another fills the staging buffer
   * - DR-18
     - The staging flags had no error protection, so one upset replaces data
       with zeros or with stale bytes without any report.
     - critical
     - The flags are covered by check codes 0 and 1.
     - bench
     - ``ecc`` at both levels, which flips the upper-half-empty flag through
       ``CH_INJECT`` bit 12 on an empty and on a full upper half and expects
       ``ST_CORR`` and intact data
   * - DR-19
     - ``rst_n`` asserted asynchronously reaches synchronous-reset
       flip-flops in mid-cycle. Some see it one cycle later, so a crossbar
       select can clear while valid and ``link_up`` are still high.
     - critical
     - ``rst_n`` passes through the reset synchronizer as data on both
       edges, so every main-domain flip-flop sees it from the same edge.
     - sign-off, bench
     - the crossing check, passed in the partition on run R11's layout and
       not run at the top, and
       ``otley_rsr`` ``main_reset``, which checks that ``link_up``, the mesh
       valids, ``tready`` and ``dsp_ready`` are low within 6 cycles of
       ``rst_n`` falling
   * - DR-20
     - The synchronous release of ``fab_rst_n`` had no timing budget, so
       its paths were untimed.
     - major
     - The constraints and the top's limits give ``fab_rst_n`` 0 to
       625 ps against ``fab_clk`` and no false path.
     - constraints
     - timing of the fabric domain at the top, and sign-off's port budget
       check on ``fab_rst_n``

5 Review of the architecture changes
====================================

The changes reviewed were the 380-bit bundles, records parked in staging
slots with the dispatcher's new limits, the per-row pipelining of the top
with its extra header cycle and five-entry open queues, the reset tree, and
the staging flags. The findings and their present state are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 8 18

   * - id
     - failing case
     - severity
     - fix
     - kind
     - covered by
   * - DR-21
     - An open accepted in the same cycle as its job's first beat reaches the
       partition two or more cycles later, after the added dispatcher stage,
       so the REQ reaches the east pin after more than 10 cycles.
     - major
     - The header bound is stated for an open that leads its first beat by
       at least 4 cycles; a later open delays the REQ by the difference.
     - bench
     - ``+test=header`` measures the bound on every channel with the open
       0 to 8 cycles ahead of the first beat and 1 to 8 cycles after it,
       with and without a corrected job-table bit, against 10 cycles plus
       the cycles by which the open falls short of 4
   * - DR-22
     - Two channels on one port, each with 250 four-beat jobs of one line.
       Each waiting job holds two slots (its line and its parked record), the
       16-slot reserve is reached near cycle 960, and acceptance falls to
       about 980 beats in 1,000 cycles.
     - major
     - Open. Keeping records out of the line slots (the requirements park
       them in the reorder table) removes it. Listed as a weakness.
     - bench
     - not yet covered
   * - DR-23
     - The reorder word holds a slot pointer with no check code. One flipped
       slot bit sends another job's line or record to this queue's ring and
       frees a slot that is still queued.
     - critical after an upset
     - Seven SEC-DED check bits over the whole reorder word, checked at the
       release with no added cycle. A single-bit error is corrected and sets
       ``RO_CORR``. A double-bit error or a sequence mismatch writes no
       record, frees no slot, stops the queue until ``rst_n`` and sets
       ``RO_FATAL``. ``CH_INJECT`` bits 13 and 14 arm the errors.
     - bench
     - ``ecc`` at both levels (single-bit errors in the port, core, slot,
       sequence, reserved and check bits; a double-bit error across bits 63
       and 0 that stops one queue while others complete; ``RO_CORR``,
       ``RO_FATAL`` and their interrupts)
   * - DR-24
     - A bank-0 error armed by ``CH_INJECT`` can hit a parked record, whose
       outcome was not defined.
     - major
     - The arming bits act on line writes only.
     - bench
     - ``+test=ecc``
   * - DR-25
     - The staging word and its flags were not described, so the outcome of
       a flipped flag could not be predicted.
     - minor
     - The interface specification, section 4.7, gives the word and the
       outcomes.
     - bench
     - ``+test=ecc`` with ``CH_INJECT`` bit 12
   * - DR-26
     - A configuration request in flight when ``rst_n`` falls keeps
       ``cfg_valid`` high for up to two cycles while the partition is in
       reset, against the partition's rule.
     - minor
     - ``cfg_valid`` is ignored in reset and must be low in the two cycles
       after release.
     - bench
     - partition ``+test=reset``
   * - DR-27
     - An AHB write that reaches the main side as ``rst_n`` falls is applied
       and ends OKAY before the reset acts, against a rule that allowed no
       window.
     - minor
     - The main domain decides the outcome of every access in flight at
       its reset, once for both sides. A write that ends with OKAY has its
       effect cleared by the reset, and one that ends with ERROR changes
       nothing.
     - bench
     - ``+test=main_reset``, and ``+test=reset_read`` with ``rst_n`` low
       for 4 or 5 cycles against a ``PORT_MAP0`` write or read sampled 5.0
       to 6.8 cycles after it falls
   * - DR-28
     - The requirements park completion records in the 256x64 reorder table,
       but a 16-byte record does not fit its word and the design parks it in
       a staging slot.
     - major
     - Closed as the plan's reading of the requirement. The reorder table
       holds each record's entry (the full sequence number, the job's port,
       core and level, the slot of the body, and the check bits) and alone
       orders the releases. The body is parked in a staging slot. The
       specification, section 2.1, states it.
     - bench
     - ``order`` and ``ecc`` in the partition bench, which check the
       records' release order and the reorder entries' check bits

6 Review of the revision after the first full pass
==================================================

The first whole sign-off of both levels missed setup on every path that
enters a partition from a pin. The revision added a register slice on each
engine channel, took one cycle out of the crossbar, and changed the staging
banks' arbitration. Its review gave the findings below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 8 18

   * - id
     - failing case
     - severity
     - fix
     - kind
     - covered by
   * - DR-29
     - The first budgets of the column-B crossing gave the feedthrough about
       300 ps and the partition about 300 ps. With the slice register
       (100 ps), 20 ps of strip and channel, 20 ps of uncertainty and 33 ps
       for the capture tree's uncommon part they come to 773 ps against
       689.66 ps.
     - major
     - The budgets of the partition boundary are derived together within
       one cycle with the clock term (specification, section 9.5).
     - sign-off, run
     - the slack check of both levels and flat timing after the change
   * - DR-30
     - With slices on column B alone, column A's inputs still came from the
       pins with up to 160 ps of hold delay in the west strip, reached the
       partition at about 490 ps and left 180 ps inside, against about
       195 ps needed.
     - major
     - Slices on all eight channels, with the pins' hold delay in front of
       the slice registers.
     - sign-off, run
     - the top's slack check on the engine inputs, and flat timing on
       channels 0, 2, 4 and 6
   * - DR-31
     - With a slice, column B's REQ reaches the east pin in cycle 10, and a
       corrected job-table bit in the core field delays it to cycle 11,
       which is not contention.
     - major
     - The crossbar takes three cycles from the partition pin to the east
       pin, so the bound is 9 cycles without contention and 10 with a
       corrected bit.
     - bench
     - ``otley_rsr`` ``+test=header``, whose header figure is the largest
       over all eight channels with and without a corrected bit at a lead of
       4 cycles or more, held at 10 or less by the top's goal on
       ``bench_header_cycles``
   * - DR-32
     - A channel alone on its port with two-beat jobs needs two line writes,
       two data reads, a body write and a body read for each job, six bank
       accesses where two banks give four in the job's two cycles. With
       reads first the channel accepts about 0.67 beats per cycle.
     - major
     - The bank budget counts the body accesses, writes win while a write
       queue is nearly full, and bodies are spread over both banks
       (specification, section 5.3).
     - bench
     - the acceptance runs of both levels with jobs of one and of two
       beats, a channel alone on its port and two channels on one port,
       each at least 990 beats in 1,000 cycles

7 Summary of cover
==================

The rows are covered as shown below. The rows that rest on sign-off's slack
check stay open until it passes at both levels.

+---------------------------+----------------------------------------------+
| cover                     | rows                                         |
+===========================+==============================================+
| bench                     | DR-01 to DR-09, DR-11, DR-14 to DR-19,       |
|                           | DR-21, DR-23 to DR-28, DR-31, DR-32          |
+---------------------------+----------------------------------------------+
| model                     | DR-02, DR-04 to DR-06, DR-14, DR-17          |
+---------------------------+----------------------------------------------+
| sign-off                  | DR-09, DR-10, DR-13, DR-19, DR-29, DR-30     |
+---------------------------+----------------------------------------------+
| constraints               | DR-11, DR-20                                 |
+---------------------------+----------------------------------------------+
| run                       | DR-12                                        |
+---------------------------+----------------------------------------------+
| open                      | DR-22                                        |
+---------------------------+----------------------------------------------+
