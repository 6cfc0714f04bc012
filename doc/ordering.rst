.. ======================================================================
.. ordering.rst
.. Ordering rules of the block and their models
.. ======================================================================

=========================
Otley-RSR ordering rules
=========================

A channel turns each job into stash transactions, one per 64-byte line, and
one completion write. Every transaction is a REQ flit and two DAT flits on
one mesh port. The transactions of eight channels meet in the crossbar, and
the channels share nothing else on the way to the mesh. Five rules at the
mesh ports make up the protocol of the block, and two Murphi models check
them together with the publisher's reorder table.

1 Rules
=======

1.1 The five rules
------------------

The rules and the means by which the block keeps each one are listed below.

+------+--------------------------------------+--------------------------------------------+
| rule | at every mesh port                   | kept by                                    |
+======+======================================+============================================+
| 1    | A transaction's REQ flit leaves no   | The injector sends a line's REQ when the   |
|      | later than its first DAT flit.       | line opens and offers its DAT flits only   |
|      |                                      | after the crossbar has returned the credit |
|      |                                      | for that REQ. The crossbar returns it when |
|      |                                      | the REQ leaves its input queue for the     |
|      |                                      | port.                                      |
+------+--------------------------------------+--------------------------------------------+
| 2    | A transaction identifier is used     | A staging slot goes back to the free list, |
|      | again only after the second DAT flit | and a reorder entry is freed, only when    |
|      | of its previous transaction has      | the credit for the second DAT flit of its  |
|      | left.                                | transaction comes back (decision D-3).     |
+------+--------------------------------------+--------------------------------------------+
| 3    | All transactions of a job use one    | The port is read from the core-to-port map |
|      | port.                                | once, at the job's first beat, and kept    |
|      |                                      | with each of its lines and its record.     |
+------+--------------------------------------+--------------------------------------------+
| 4    | A completion write is sent only      | Lines are read in the order in which they  |
|      | after the second DAT flit of the     | complete. A record is released only when   |
|      | job's last line has left, and the    | the DAT credits of all its lines are back  |
|      | completion writes of one channel     | and its sequence number is the one that    |
|      | queue are sent in sequence order.    | its queue expects.                         |
+------+--------------------------------------+--------------------------------------------+
| 5    | A completion write never overtakes   | The publisher releases no record of a      |
|      | the ring's free space.               | queue whose ring is full, and goes on with |
|      |                                      | the other queues until software moves the  |
|      |                                      | head.                                      |
+------+--------------------------------------+--------------------------------------------+

1.2 Credits and identifiers
---------------------------

Each lane between a channel and the crossbar is a first-in first-out queue,
and its credits come back in the order in which the flits were sent. The
injector therefore keeps the identifiers of the flits that it has sent on each
lane in sent order, and each returning credit belongs to the oldest of them.
This is how the injector learns that a REQ has left (rule 1) and that a
transaction's last DAT flit has left (rules 2 and 4) without any identifier
on the credit wires.

Rule 4 needs no counter per job. A job's last line completes at its ``tlast``
beat, every earlier line of the job completed before it, and lines are read
in completion order through one DAT lane. Once the credit for the second DAT
flit of a job's last line is back, every DAT flit of the job has left. A job
without lines is complete at its ``tlast``.

2 Models
========

The rules were checked with two Murphi models before the injector and the
publisher were written. Both are in ``model/murphi`` and run with rumur
through ``make model`` (``model/model.mk``), which is not part of CI. The
verifiers are compiled with ``-O2 -mcx16`` and run on 4 threads with a limit
of 300 s each. Fields that hold no meaning in a state (an empty slot's job, a
free entry's sequence number) are undefined, so that such states are not
counted twice. In the message model the tags are a scalarset, so states that
differ only by a renaming of tags are counted once.

2.1 Message model
-----------------

``ordering_messages.m`` holds one channel and one mesh port at the level of
messages. Each rule of the model is one event: a job open from the
dispatcher, an engine beat, a line open or completion, a REQ or DAT flit sent
into the crossbar input queue, a flit leaving for the port, a credit coming
back, a mesh credit, a record release, a software read of a ring entry, a
port-map write and ``rst_n``. The engine presents one beat at a time and
cannot withdraw it. A second port stands for the other three and always has a
credit, so that a map change can split a job. Any event that the state of a
unit does not expect fails an assertion.

The sizes of the two runs are given below against the design.

+--------------------------------+--------+---------------+-----------------+
| item                           | design | protocol run  | reset run       |
+================================+========+===============+=================+
| tags in use                    | 256    | 2             | 2               |
+--------------------------------+--------+---------------+-----------------+
| completion queues              | 8      | 2             | 1               |
+--------------------------------+--------+---------------+-----------------+
| reorder entries per queue      | 32     | 2             | 2               |
+--------------------------------+--------+---------------+-----------------+
| sequence numbers kept          | 256    | 2             | 2               |
+--------------------------------+--------+---------------+-----------------+
| staging slots                  | 256    | 2             | 2               |
+--------------------------------+--------+---------------+-----------------+
| lines per job                  | any    | 1             | 1               |
+--------------------------------+--------+---------------+-----------------+
| open queue entries             | 4      | 2             | 2               |
+--------------------------------+--------+---------------+-----------------+
| crossbar queue, REQ and DAT    | 4, 4   | 1, 1          | 1, 1            |
+--------------------------------+--------+---------------+-----------------+
| mesh credits per lane          | 31     | 1             | 1               |
+--------------------------------+--------+---------------+-----------------+
| ring entries per queue         | 4 min. | 1             | 1               |
+--------------------------------+--------+---------------+-----------------+
| stream contexts                | 3      | 2             | 2               |
+--------------------------------+--------+---------------+-----------------+
| port-map writes, ``rst_n``     | any    | none          | one each        |
+--------------------------------+--------+---------------+-----------------+

The checks of the message model are listed below.

+----------------------------------+------------------------------------------------------+
| check                            | fails when                                           |
+==================================+======================================================+
| ownership                        | a slot or a reorder entry is taken while in use, a   |
|                                  | line completes twice, a record parks twice, or a     |
|                                  | credit comes back for a flit that is not out         |
+----------------------------------+------------------------------------------------------+
| data                             | a job's first beat reads an open other than its own  |
|                                  | (its data would go to another frame, core or queue)  |
+----------------------------------+------------------------------------------------------+
| rule 1                           | a DAT flit reaches the port before its REQ           |
+----------------------------------+------------------------------------------------------+
| rule 2                           | a REQ reaches the port while its identifier has a    |
|                                  | DAT flit still to come                               |
+----------------------------------+------------------------------------------------------+
| rule 3                           | two transactions of one job, or a REQ and its DAT    |
|                                  | flits, reach different ports                         |
+----------------------------------+------------------------------------------------------+
| rule 4                           | a completion REQ reaches the port while a line of    |
|                                  | its job has a DAT flit to come, or software reads    |
|                                  | records of a queue out of sequence                   |
+----------------------------------+------------------------------------------------------+
| rule 5                           | a record is written over a ring entry that software  |
|                                  | has not read                                         |
+----------------------------------+------------------------------------------------------+
| deadlock                         | after the dispatcher stops, a state is reached in    |
|                                  | which nothing can fire and an opened job is not      |
|                                  | finished                                             |
+----------------------------------+------------------------------------------------------+

The deadlock check lets the dispatcher stop in any state. From there every
order of events must drain every job that was opened, so the check covers a
single stuck queue as well as a stuck channel. The cases below are reached by
the runs:

- a line that completes, and a job that ends, before the credit of its REQ is
  back,
- lines that complete out of open order, with a slot held by an incomplete
  line,
- an open whose reorder entry is still held, either by a job in progress or
  by a completion write whose credits are not yet back,
- an open for a tag whose job is still in progress, with opens of other tags
  behind it,
- a job of no lines, and a last beat with no kept bytes after a full line,
- a map change between a job's first beat and its later lines,
- ``rst_n`` with flits in the crossbar queues and a transaction half sent
  (reset run).

2.2 Pipeline model
------------------

``publisher_pipeline.m`` steps the publisher one clock cycle per rule. The
reorder table is a single-ported SRAM with one read or one write per cycle
and read data one cycle after the edge that takes the address. In each cycle
the environment may deliver one finished record (its lines all gone), reserve
the entry of the next open of a queue, and move the head of one ring. The
publisher does the following in that cycle:

- compares the read data of the last cycle with the expected sequence number
  of its queue and, if they match and the ring has room, releases the record
  at the end of the cycle,
- uses the table port for the clearing walk after reset, else for a park
  write, else for a scan read of the next queue with ring space,
- holds a queue whose ring is full out of the scan until software moves the
  head.

The table contents at power-up are any values, and ``rst_n`` leaves them as
they are. The model has two queues of two entries, sequence numbers modulo 4,
rings of two entries and a 1-bit record payload. It checks that a released
record was parked, is the record of the expected sequence number with the
data that was parked, that records of a queue are released in sequence, that
no park is lost, that no release overruns the ring, and, as a liveness
property, that every parked record can still be released from every state.

2.3 Runs
--------

The runs of ``make model`` on the adopted design are listed below, on 4
threads of a machine shared with other jobs.

+----------------------+----------+-------------+--------------+----------+-----------+
| model                | run      | states      | rules fired  | time (s) | result    |
+======================+==========+=============+==============+==========+===========+
| ordering_messages    | protocol | 28,187,768  | 141,082,281  | 173      | no error  |
+----------------------+----------+-------------+--------------+----------+-----------+
| ordering_messages    | reset    | 279,788     | 1,234,223    | 1        | no error  |
+----------------------+----------+-------------+--------------+----------+-----------+
| publisher_pipeline   | cycle    | 392,761     | 6,305,494    | 19       | no error  |
+----------------------+----------+-------------+--------------+----------+-----------+

The same command replays each counterexample of section 6 with the rejected
choice put back, and fails if the expected error is not found. The replays
gave the results below.

+------+------------------------------------------+-------------+----------+---------------------------------------+
| id   | replay                                   | states      | time (s) | error found                           |
+======+==========================================+=============+==========+=======================================+
| CE-1 | ``OPEN_BYPASS`` false                    | 20,778,604  | 119      | deadlock                              |
+------+------------------------------------------+-------------+----------+---------------------------------------+
| CE-2 | ``READ_OPEN_ORDER`` true                 | 131,995     | 1        | deadlock                              |
+------+------------------------------------------+-------------+----------+---------------------------------------+
| CE-3 | ``DAT_AFTER_REQ_CREDIT`` false           | 912         | 0        | DAT ahead of its REQ                  |
+------+------------------------------------------+-------------+----------+---------------------------------------+
| CE-4 | ``ENTRY_FREE_AT_RELEASE`` true, no       | 158,370     | 0        | completion ahead of the job's data    |
|      | dispatcher limit                         |             |          |                                       |
+------+------------------------------------------+-------------+----------+---------------------------------------+
| CE-5 | ``DISPATCH_LIMIT`` false, one queue      | 416,339     | 2        | deadlock                              |
+------+------------------------------------------+-------------+----------+---------------------------------------+
| CE-6 | ``CLEAR_AFTER_RESET`` false              | 977         | 0        | record data lost                      |
+------+------------------------------------------+-------------+----------+---------------------------------------+
| CE-7 | ``COMPARE_AT_DATA`` false                | 11,686      | 0        | record released before it was parked  |
+------+------------------------------------------+-------------+----------+---------------------------------------+
| CE-8 | ``PARK_FIRST`` false                     | 585         | 0        | park dropped                          |
+------+------------------------------------------+-------------+----------+---------------------------------------+

Before decision D-12, CE-1 and CE-5 ended in a job reading another job's
open instead of a deadlock. With the dispatcher limit kept, freeing the
reorder entry at release (CE-4) gave no error in 22 million states before the
run was stopped, so D-3 rests on the case where the limit is broken.

3 Decisions
===========

The interface specification and the architecture plan leave the points below
open. The models were written with the choices given here, and the RTL must
follow them.

D-1 Line reads
  Staged lines are read strictly in completion order. A line at the head
  whose REQ credit is not back yet is waited for and is not passed, which is
  safe because the REQ lane never waits for the DAT lane.

D-2 Credit matching
  Credits of a lane are matched to flits in sent order (section 1.2). The
  crossbar must keep each input lane first-in first-out.

D-3 Completion identifiers
  The identifier of a completion write is ``{queue, seq[4:0]}``. Its reorder
  entry stays reserved after the record is released until the credit of the
  completion's second DAT flit is back, exactly as a staging slot does. An
  open for that entry is held until then. The interface specification
  (section 5.2) says "until the job that holds the entry has had its record
  released", which must read "until the completion write of that record has
  left".

D-4 Open queue
  An open that is held (its tag still in use, or its reorder entry
  reserved) does not hold the opens behind it. Any open that nothing holds
  is written, but never ahead of an older open of the same tag. This changes
  the interface specification, section 5.2, which lets a held open stop the
  later opens of the channel (counterexample CE-1).

D-5 First-beat wait
  The 16-cycle wait of a first beat must be longer than any hold that ends
  without outside action. The only such hold is a reorder entry whose
  completion write has left and whose credits are on their way back (about
  4 cycles). A first beat is discarded only when its open waits for an
  engine beat, a mesh credit or software.

D-6 Port of a line
  The injector keeps the port of each open line with its slot (2 bits per
  slot) and the port of each record with the record, so that DAT flits and
  the completion write carry the job's port whatever the map says later.

D-7 Dispatcher limit
  The dispatcher must keep at most 32 jobs outstanding per channel queue,
  counting a job until software has read its record. With that limit a
  reorder entry is free, or within its credit loop, when its next open
  arrives. Without it the entry hold of section 5.2 can stall a queue
  (counterexample CE-5), so the limit is a requirement on the dispatcher and
  not only a safety net.

D-8 Table port priority
  The reorder table port serves, in this order, the clearing walk after
  reset, a park write and a scan read. A park is not delayed for a scan
  read, so the queue of D-13 drains at one record per cycle (CE-8 shows the
  loss when a park has no room to wait). A park and a scan of the same
  entry in neighbouring cycles need no bypass, because a scan that misses a
  record is repeated on the next turn of its queue.

D-9 Compare at read data
  The stored sequence number is compared with the queue's expected sequence
  number as it stands in the cycle of the read data, not as it stood when
  the read was issued (counterexample CE-7).

D-10 Table after reset
  ``rst_n`` does not clear the SRAM, and a stale or power-up word can hold
  the sequence number that a queue expects next. After reset the publisher
  writes every entry ``{q, e}`` with the sequence number ``e + 224`` (one
  round behind), which takes 256 cycles. ``tready`` and ``dsp_ready`` stay
  low until the walk is done, which the interface specification (section 8)
  allows by "once the channels are ready" (counterexample CE-6).

D-11 Scan order
  The release scan reads one queue per cycle in round-robin order and skips
  queues whose ring is full, so a full ring never stops the other queues.

D-12 Discarded first beat
  A first beat that is discarded while its open still waits in the open
  queue takes that open out of the queue. Otherwise the open is written
  later, its tag looks open with no job, and the tag's next job reads it
  and is stashed with the discarded job's frame, core and sequence number.
  The discarded job's queue then stalls at its sequence number until reset,
  as after ``JT_FATAL``. The interface specification (section 3.2) must say
  so.

D-13 Park after the last line
  A finished record is written into the reorder table only once the credit
  for the second DAT flit of its job's last line is back, so the release
  scan needs no line state. Records reach that point in ``tlast`` order
  (section 1.2), so they wait in a short first-in first-out queue in the
  publisher. When that queue is full, a ``tlast`` beat must wait, which is
  a hold that the interface specification (section 3.2) does not list yet.
  The depth is left to the publisher RTL. The message model checks the
  release condition, and the pipeline model starts from the park.

4 What the models leave out
===========================

The models check the protocol and the publisher's table port, not the RTL.
The following are not covered by them:

- more than one channel and crossbar arbitration between channels, which
  only interleave independent transactions at a port,
- the staging banks, their write queues and the reads by halves, the stream
  contexts, CRC and byte counts, and the job table's SEC-DED,
- the interleave limit (``LIMIT``), whose record behaves as a job without
  lines,
- the cycles inside reset: ``rst_n`` is one event that clears the main
  domain at once, and the engine, dispatcher and software start again with
  it,
- jobs of more than one line, crossbar queues deeper than one flit, and
  more than one credit per mesh lane, which the runs leave out for time. A
  protocol run with two lines per job, two-flit DAT queues and sequence
  numbers modulo 4 had explored 160 million states after 15 minutes without
  finishing, and was cut to the sizes of section 2.1,
- aliasing of full sequence numbers in the message model, which keeps them
  modulo 2. The pipeline model checks the compare of the full number,
- a map change and ``rst_n`` together with two queues, since the reset run
  has one queue,
- the time of the 16-cycle wait of a first beat, which the message model
  replaces by the rule of decision D-5,
- fairness: the deadlock check takes every order of events, and throughput
  is measured by the testbench,
- the storage of the record fields in the reorder table (open point P-1),
  the payload being one bit in the pipeline model, and the depth of the
  queue of decision D-13.

5 Open point
============

P-1 Reorder table width
  A completion record is 16 bytes, and the release also needs the job's
  core, level and port. Leaving out the reserved bits, the phase bit and the
  queue (which the entry index gives), a parked record holds 122 bits plus
  10 for the REQ, against the 64 bits of a ``fakeram_256x64`` word. The
  interface specification does not say where the rest is kept. The models
  take the record as parked whole.

6 Counterexamples and bench tests
=================================

Each counterexample found by the models is listed below with the bench test
that covers it. ``make model`` replays each one with the rejected choice put
back, and fails if the counterexample is no longer found.

The table below gives each counterexample as a bench scenario at the pins.
Scenarios name tags A and B and queues 0 and 1 of one channel. Where the model
ran with two reorder entries per queue, the bench uses 32, so "the entry of
sequence s" in the model is reached by sequence s + 32 in the bench.

.. list-table::
   :header-rows: 1
   :widths: 7 14 49 30

   * - id
     - replay
     - scenario
     - expected outcome and bench test
   * - CE-1
     - ``OPEN_BYPASS`` false (section 5.2 as written)
     - Open tag A (queue 0). Send A's first beat, a full beat without
       ``tlast``. Open tag A again (queue 0) and then tag B (queue 1). Send
       B's first beat before A's last beat and hold it for more than 16
       cycles, then finish A and B.
     - B's open is written although A's second open is held, and B's job is
       accepted with no ``UNOPENED``. Every record of both queues is
       written. Without D-4, B's job is discarded and queue 1 stalls at its
       sequence number. Test ``held_open_bypass``.
   * - CE-2
     - ``READ_OPEN_ORDER`` true (DR-17)
     - Open tags A and B. A's first beat opens a line and A then pauses. B
       sends one-beat jobs (or one long job) until more than 256 lines have
       been staged, then A finishes.
     - ``tready`` stays high for B apart from the slot wait of the credit
       loop, every line of B leaves before A's line, and A completes. Test
       ``paused_job``.
   * - CE-3
     - ``DAT_AFTER_REQ_CREDIT`` false
     - On one port, hold ``req_crd`` low for 100 cycles while ``dat_crd``
       keeps granting, with jobs to that port in flight. Then grant REQ
       credits again.
     - No DAT flit leaves on the port before the REQ of its identifier. All
       jobs complete once REQ credits come back. Test
       ``req_credit_withheld``.
   * - CE-4
     - ``ENTRY_FREE_AT_RELEASE`` true
     - On queue 0, finish a job of no bytes (sequence s) while ``dat_crd``
       of its port is held low, so that its completion REQ waits in the
       crossbar and its DAT flits cannot leave. Open sequence s + 32 on the
       same queue (beyond the dispatcher limit) and send its first line.
       Then grant DAT credits.
     - The open of s + 32 is held until the completion write of s has
       left, so no REQ with identifier ``{0, s[4:0]}`` and completion flag
       reaches the port while the earlier one has DAT flits to come. Test
       ``completion_txn_reuse``.
   * - CE-5
     - ``DISPATCH_LIMIT`` false
     - On queue 0, open sequence s (tag A) and s + 1 (tag B). Finish A while
       the mesh holds credits. Open sequence s + 32 with tag A and send its
       first beat at once, holding it for more than 16 cycles.
     - Outside the dispatcher's contract (D-7). A's second job is discarded
       with ``UNOPENED``, its open is dropped with it (D-12), and queue 0
       stalls at sequence s + 32 until reset. No data is written with
       another job's open. Test ``reorder_alias_overrun``.
   * - CE-6
     - ``CLEAR_AFTER_RESET`` false
     - Make ring 0 full (head not moved) and finish sequence 0 of queue 0,
       so that its record is parked but not released. Assert ``rst_n`` for
       10 cycles, release it, set up the rings again and open nothing on
       queue 0 for 1,000 cycles.
     - No completion write appears for queue 0, ``Q_TAIL`` stays 0, and
       the first job opened afterwards gets ring index 0. Test
       ``reset_stale_record``.
   * - CE-7
     - ``COMPARE_AT_DATA`` false
     - Make the ring of every queue but queue 0 full, so that the scan
       reads queue 0 in every cycle. Finish sequences 0 to 7 of queue 0 in
       order as one-beat jobs.
     - Each record is written exactly once, in sequence, at ring indices 0
       to 7. Test ``single_queue_release``.
   * - CE-8
     - ``PARK_FIRST`` false
     - Finish one-beat jobs on every queue in every cycle for 200 cycles
       while all rings have room.
     - Every job gets its record. Test ``park_every_cycle``.
