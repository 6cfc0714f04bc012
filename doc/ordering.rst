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
mesh ports make up the protocol of the block. Two Murphi models checked them,
together with the publisher's reorder table, under the choices first taken
for the channel. The channel RTL departs from several of those choices, and
section 3 states for each one what the RTL does and whether a model covers
it.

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
|      |                                      | port. A completion write waits for its own |
|      |                                      | REQ credit in the same way.                |
+------+--------------------------------------+--------------------------------------------+
| 2    | A transaction identifier is used     | A staging slot, of a line or of a parked   |
|      | again only after the second DAT flit | record, goes back to the free list only    |
|      | of its previous transaction has      | when the credit for the second DAT flit of |
|      | left.                                | its transaction comes back. A reorder      |
|      |                                      | entry is freed at the release, and the     |
|      |                                      | order of picks and reads keeps the next    |
|      |                                      | completion with its identifier behind the  |
|      |                                      | earlier one (decision D-3).                |
+------+--------------------------------------+--------------------------------------------+
| 3    | All transactions of a job use one    | The port is read from the core-to-port map |
|      | port.                                | once, at the job's first beat, and kept    |
|      |                                      | with each of its lines and its record.     |
+------+--------------------------------------+--------------------------------------------+
| 4    | A completion write is sent only      | Lines are read in the order in which they  |
|      | after the second DAT flit of the     | complete, and each record follows its      |
|      | job's last line has left, and the    | job's lines in that order. A record is     |
|      | completion writes of one channel     | released only when the credits of every    |
|      | queue are sent in sequence order.    | DAT flit read before it are back and its   |
|      |                                      | sequence number is the one that its queue  |
|      |                                      | expects.                                   |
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
without lines is complete at its ``tlast``. The RTL keeps two running counts
of DAT flits, read and credited. A record's marker takes the read count when
it reaches the head of the read queue, and the record can be released once
the credited count has reached that value (decision D-13).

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
This is the publisher as first decided. The RTL publisher decides releases
from flip-flops and reads the table only for a picked entry (decisions D-8 to
D-11), and the model does not describe it.

2.3 Runs
--------

The runs of ``make model`` on the decisions as first taken are listed below,
on 4 threads of a machine shared with other jobs. The models have not been
run again since the RTL landed, and none of them has been set to the RTL's
choices.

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
run was stopped, so D-3 rests on the case where the limit is broken. The RTL
has taken neither D-3 nor D-4 nor D-12 (section 3), so the replays of CE-1
and CE-4 describe choices that the RTL has made, under a dispatcher other
than the one the interface now requires.

3 Decisions
===========

The interface specification and the architecture plan left the points below
open, and the models were written with the choices D-1 to D-13. The table
below gives the state of each choice in the channel RTL and whether a model
run checks the choice that the RTL has made.

+------+---------------------------+----------------------------------------+------------------+
| id   | subject                   | RTL                                    | RTL's choice     |
|      |                           |                                        | model-checked    |
+======+===========================+========================================+==================+
| D-1  | line reads                | as decided                             | yes              |
+------+---------------------------+----------------------------------------+------------------+
| D-2  | credit matching           | as decided                             | yes              |
+------+---------------------------+----------------------------------------+------------------+
| D-3  | completion identifiers    | entry freed at release                 | no               |
+------+---------------------------+----------------------------------------+------------------+
| D-4  | open queue                | in order, a held open holds the rest   | no               |
+------+---------------------------+----------------------------------------+------------------+
| D-5  | first-beat wait           | 16 cycles, whatever holds the open     | no               |
+------+---------------------------+----------------------------------------+------------------+
| D-6  | port of a line            | as decided, plus one re-read after a   | yes, apart from  |
|      |                           | corrected core                         | the re-read      |
+------+---------------------------+----------------------------------------+------------------+
| D-7  | dispatcher limit          | counted to the record write, plus 192  | no               |
|      |                           | per channel and a reopen rule          |                  |
+------+---------------------------+----------------------------------------+------------------+
| D-8  | table port priority       | release read first, no walk            | no               |
+------+---------------------------+----------------------------------------+------------------+
| D-9  | compare at read data      | release from a flag vector, compare    | no               |
|      |                           | kept as a fault check                  |                  |
+------+---------------------------+----------------------------------------+------------------+
| D-10 | table after reset         | flag vector cleared by ``rst_n``, no   | no               |
|      |                           | walk                                   |                  |
+------+---------------------------+----------------------------------------+------------------+
| D-11 | scan order                | round robin over releasable queues     | no               |
+------+---------------------------+----------------------------------------+------------------+
| D-12 | discarded first beat      | not implemented                        | no               |
+------+---------------------------+----------------------------------------+------------------+
| D-13 | park after the last line  | parked at once, released after the     | release rule     |
|      |                           | drain of its marker                    | only             |
+------+---------------------------+----------------------------------------+------------------+

Where the table says no, the model was not rerun on the RTL's choice, and the
entry below states the risk that this leaves. The testbenches check rules 1
to 5 at the pins in every run (section 6), but their dispatchers always keep
the limits of the interface specification (section 5.3).

D-1 Line reads
  As decided, staged lines are read strictly in completion order. A line at
  the head whose REQ credit is not back yet is waited for and is not passed,
  which is safe because the REQ lane never waits for the DAT lane.

  The RTL keeps this. The read queue of 256 entries is first-in first-out,
  and a line read needs the REQ credit of the head line. Completion reads go
  ahead of line reads and need only their own REQ credit. Both message model
  runs check the choice.

D-2 Credit matching
  As decided, credits of a lane are matched to flits in sent order (section
  1.2), and the crossbar keeps each input lane first-in first-out.

  The RTL keeps this. The injector holds the identifiers of REQ and DAT
  flits in flight in two first-in first-out queues, and the crossbar input
  queue pops in order and returns the credit from the pop. Both message
  model runs check the choice.

D-3 Completion identifiers
  As decided, the identifier of a completion write is ``{queue, seq[4:0]}``,
  and its reorder entry stays reserved after the release until the credit
  for the completion's second DAT flit is back, as a staging slot does.

  The RTL keeps the identifier and the slot rule, but clears the entry's
  reservation at the release, two cycles after the pick (the choice of
  CE-4). The reservations are held in the ingress, which registers the pick
  before it clears the entry. The interface specification (section 5.2)
  describes this. An open for the entry of sequence s + 32 can then be
  written while the completion write of sequence s still waits in the
  injector or the crossbar. That open does not reuse the identifier. Only
  the completion write of s + 32 does, and it cannot reach the port while a
  DAT flit of s is outstanding, for the reasons below.

  - The publisher picks the sequence numbers of a queue strictly in order, so
    31 picks of the same queue come between those of s and s + 32.
  - A pick needs room in the injector's completion queue, which holds 4
    entries and gets room back only when the oldest completion's staging read
    is issued.
  - A read is issued only while at most 4 DAT flits are pending or queued
    ahead of the lane, and the crossbar input queue holds 4 flits. It returns
    a credit only when a flit is granted to a port that has a mesh credit,
    and the flit then reaches the pin 2 cycles later.

  Between a pick and the port there is room for at most 4 picked
  completions and 10 DAT flits, about 9 completions in all. When s + 32 is
  picked, at least 28 completions have therefore been read after s, and
  their 56 DAT flits have pushed the second DAT flit of s through the
  crossbar queue to the port. This holds with or without the dispatcher
  limit. The one exception is a record held back on a reorder-word
  mismatch or double-bit error, which gives back completion room without a
  read, needs a memory fault, and stops its queue.
  The argument rests on the lines listed below.

  +-----------------------+-------------+---------------------------------------------+
  | file                  | lines       | content                                     |
  +=======================+=============+=============================================+
  | ``rsr_publisher.v``   | 174-196     | the pick clears the parked and failed flags |
  |                       |             | and is passed to the ingress as the freed   |
  |                       |             | entry                                       |
  +-----------------------+-------------+---------------------------------------------+
  | ``rsr_publisher.v``   | 164-187,    | expected sequence advances once per pick,   |
  |                       | 240-246     | the picked entry is ``{queue,               |
  |                       |             | expected[4:0]}``, a pick needs completion   |
  |                       |             | room                                        |
  +-----------------------+-------------+---------------------------------------------+
  | ``rsr_publisher.v``   | 212-231,    | completion room of 4, taken by a pick and   |
  |                       | 309-311     | returned by a read or a mismatch, and the   |
  |                       |             | identifier ``{1, queue, seq[4:0]}``         |
  +-----------------------+-------------+---------------------------------------------+
  | ``rsr_injector.v``    | 478-524     | completion queue of 4, REQs and reads in    |
  |                       |             | order                                       |
  +-----------------------+-------------+---------------------------------------------+
  | ``rsr_injector.v``    | 536-548     | read issue with at most 4 flits pending or  |
  |                       |             | queued, ``completion_taken`` at the read    |
  +-----------------------+-------------+---------------------------------------------+
  | ``rsr_injector.v``    | 736-766     | DAT queue of 6, sent on 4 crossbar credits  |
  +-----------------------+-------------+---------------------------------------------+
  | ``rsr_injector.v``    | 777-804     | the second DAT credit frees the record's    |
  |                       |             | slot and counts the record written          |
  +-----------------------+-------------+---------------------------------------------+
  | ``rsr_ingress.v``     | 412-470     | reservation set by the open's table write,  |
  |                       |             | cleared by the registered pick, and read by |
  |                       |             | the open eligibility                        |
  +-----------------------+-------------+---------------------------------------------+
  | ``rsr_xbar_queue.v``  | 70-90       | input queue pops in order, credit           |
  |                       |             | registered from the pop                     |
  +-----------------------+-------------+---------------------------------------------+
  | ``rsr_xbar_lane.v``   | 154         | a queue requests a port only while that     |
  |                       |             | port has a mesh credit                      |
  +-----------------------+-------------+---------------------------------------------+

  No model run checks this choice. The CE-4 replay found an error with the
  entry freed at release and no dispatcher limit, and the run with the limit
  was stopped at 22 million states. The margin between about 9 and 31
  completions depends on the sizes of the completion queue, the DAT queue
  and the crossbar queue, which no model and no assertion holds. A deeper
  queue, or completion room returned before the read, would remove it
  without any check failing. The testbenches check identifier reuse in every
  run, but only within the dispatcher limit.

D-4 Open queue
  As decided, a held open (its tag still in use, or its reorder entry
  reserved) does not hold the opens behind it, and no open is written ahead
  of an older open of the same tag.

  The RTL writes opens strictly in order. Only the oldest of the four queued
  opens is tested, and while it is held every later open of the channel
  waits. The interface specification (sections 5.2 and 5.3) describes this.
  CE-1 is avoided by the dispatcher rule of section 5.3: a tag is opened
  again only once the record of its previous job is written, and at most 32
  jobs per queue are outstanding until their records are written. Under that
  rule neither hold of section 5.2 can arise, so no open is ever held.

  The RTL's choice is the one of the CE-1 replay, in which the model found a
  deadlock with a dispatcher that may reopen a running tag. No run combines
  in-order opens with the dispatcher of section 5.3. A dispatcher that breaks
  that rule makes the first beats of other tags wait behind the held open.
  After 16 cycles they are discarded with ``UNOPENED``, and their queues
  stall until reset.

D-5 First-beat wait
  As decided, the 16-cycle wait of a first beat had to outlast any hold that
  ends without outside action, the only one being a reorder entry in its
  credit loop (about 4 cycles). A first beat was to be discarded only when
  its open waited for an engine beat, a mesh credit or software.

  The RTL discards a first beat once it is 16 cycles old without a written
  open, whatever holds the open, and counts the age from the cycle in which
  the engine slice took the beat at the pins. An open of the tag of a beat
  that was already 16 cycles old when the open entered the partition waits
  until that beat has been looked up. With the entry freed at release (D-3) the
  credit-loop hold is gone, and under the dispatcher rule no open is held
  (D-4), so a beat is discarded only when its open is missing or comes more
  than about 16 cycles after it. An open at the head of the open queue that
  nothing holds is written at once when a beat waits, and the discard does
  not happen in the cycle in which the beat's own open is written.

  The message model replaces the time by the rule of D-5 and was not rerun.
  The bound of the interface specification (section 3.2), that an open
  accepted no later than its beat is always found, rests on the dispatcher
  rule alone.

D-6 Port of a line
  As decided, the injector keeps the port of each open line with its slot
  and the port of each record with the record, so that DAT flits and the
  completion write carry the job's port whatever the map says later.

  The RTL keeps this. The port is read with the job-table word from the
  uncorrected core and kept with the stream context, with each line in the
  read queue and in the record's reorder word. A corrected core bit reads
  the map once more, one cycle later and before any REQ of the job has left,
  and the job's first REQ is replaced by one with the corrected fields. The
  reset run of the message model checks the rule with a map write. The
  re-read after a correction is not modelled.

D-7 Dispatcher limit
  As decided, the dispatcher keeps at most 32 jobs outstanding per channel
  queue, counting a job until software has read its record.

  The interface specification (section 5.3) now counts a job until its
  record is written, adds a limit of 192 jobs per channel, and lets the
  dispatcher reopen a tag only once the record of its previous job is
  written. The RTL has no counter of its own and relies on these limits.
  Beyond them the reservation hold of section 5.2 applies (D-3, D-4). The
  channel limit exists because a parked record takes a staging slot
  (section 5), so 256 parked records would leave no slot for the line that
  the oldest job still needs.

  The model's limit, counted to the software read, is stricter, and the
  model has neither the channel limit nor records that take slots. No run
  checks the limits as the interface states them. The reservation written
  with an open reaches the eligibility test of the next open one cycle late,
  so two opens of one reorder entry next to each other in the open queue
  would both be written. Only a dispatcher that opens the sequence numbers
  of a queue out of order can do that.

D-8 Table port priority
  As decided, the table port serves the clearing walk after reset, then a
  park write, then a scan read, and a park is never delayed.

  The RTL has no walk (D-10) and no scan read. The table is read only for a
  picked release, which goes ahead of a record write. A record write that
  loses the cycle is not dropped, because the intake is a handshake and the
  record waits in the assembly's record queue of 16 entries. ``tready`` is
  held while six or more records wait there (interface specification,
  section 3.2). Picks are limited by completion room, which reads return at
  most every other cycle, so under steady release the intake gets at least
  every other cycle. The loss of CE-8 cannot occur.

  The pipeline model has the decided priority and was not rerun. What is
  left is a loss of rate rather than of records, which the partition
  bench's record-in-every-cycle scenario measures.

D-9 Compare at read data
  As decided, the stored sequence number is compared with the queue's
  expected sequence number as it stands in the cycle of the read data.

  The RTL decides a release from the flag vector ``parked`` and not from the
  table. A queue is a candidate when the flag of ``{queue, expected[4:0]}``
  is set and its ring has room. The table is read only for the picked entry,
  and the stored sequence number is compared with the number registered at
  the read, one cycle after the read data, once the word's check bits have
  corrected it. A mismatch or a double-bit error writes no record, frees no
  slot, stops the queue until ``rst_n`` and sets ``CH_STATUS.RO_FATAL``
  (interface specification, sections 4.8 and 7.4). The hazard of CE-7 moves to the
  candidate and flag registers, which lag a pick by up to two cycles. A
  queue is kept out of the pick for three cycles after its own pick, so
  that a stale candidate is never taken.

  The pipeline model describes the decided scan and was not rerun. The
  three-cycle exclusion is checked by the testbench alone (CE-7 in section
  6).

D-10 Table after reset
  As decided, ``rst_n`` leaves the SRAM as it is, and the publisher writes
  every entry ``{q, e}`` with the sequence number ``e + 224`` after reset,
  holding ``tready`` and ``dsp_ready`` low for the 256 cycles of the walk.

  The RTL has no walk. The flags ``reserved``, ``parked`` and ``failed`` are
  flip-flops cleared by ``rst_n``. The table is read only for an entry whose
  parked flag is set, and that flag is set only after the entry's word has
  been written since the reset (the intake writes the word before the
  record's marker enters the read queue). A stale or power-up word is never
  read for a release. ``tready`` rises within 12 cycles of reset
  (interface specification, section 9).

  The CE-6 replay shows the loss when nothing clears stale words. The flag
  vector that replaces the walk was not modelled. The partition bench covers
  the stale-record scenario.

D-11 Scan order
  As decided, the release scan reads one queue per cycle in round-robin
  order and skips queues whose ring is full.

  The RTL picks in round-robin order from the queue after the last one
  picked, among queues whose expected record is releasable and whose ring
  has room. A full ring never stops the other queues, and no cycle is spent
  on a queue with nothing to release. The liveness check of the pipeline
  model covers the decided scan only and was not rerun on the pick.

D-12 Discarded first beat
  As decided, a first beat that is discarded while its open still waits in
  the open queue takes that open out of the queue.

  The RTL does not. The discard pops the beat only. An open of that tag
  still in the open queue stays there, is not eligible while the discarded
  job runs, and is written once that job has ended. The tag then reads as
  opened with that entry, and the tag's next first beat reads it and is stashed
  with the discarded job's frame, core and sequence number. A reopen of the
  tag is held behind it and stops every later open of the channel. The
  discarded job gets no record, so its queue stalls at its sequence number
  until reset. Under the dispatcher rule no open is held (D-4), so this
  needs an open that arrives more than about 16 cycles after its first beat.
  The dispatcher then never reopens the tag, since no record is written. The
  interface specification (section 3.2) does not say what becomes of such a
  late open.

  The RTL behaves as the models did before D-12, where CE-1 and CE-5 ended
  in a job reading another job's open. No run checks it, and no bench run
  sends a late open.

D-13 Park after the last line
  As decided, a finished record is written into the reorder table only once
  the credit for the second DAT flit of its job's last line is back, and
  waits for that in a short queue in the publisher. A ``tlast`` beat waits
  while that queue is full.

  The RTL writes the record as soon as its CRC is done, before its lines
  have left. Its 16 bytes go into a staging slot of its own and its reorder
  word into the table. A marker then enters the read queue behind the job's
  lines. When the marker reaches the head, it takes the count of DAT flits
  read so far into a four-entry drain queue, and the entry's parked flag is
  set once that many DAT credits have come back. A record is therefore
  released only after every DAT flit read before its marker, of its own job
  or another, has left the crossbar queue. While the drain queue is full, a
  marker at the head stops line reads until a credit returns. The ``tlast``
  hold of D-13 is the assembly's record queue (D-8).

  The message model checks the release condition, which the RTL meets in a
  stronger form. The marker, the drain queue, the record's staging slot and
  the record queue are not modelled, and the pipeline model starts from a
  park that the RTL makes earlier.

4 What the models leave out
===========================

The models check the protocol and the publisher's table port as first
decided, not the RTL. The following are not covered by them:

- the RTL's choices that section 3 marks as not model-checked,
- more than one channel and crossbar arbitration between channels, which
  only interleave independent transactions at a port,
- the staging banks, their write queues and the reads by halves, the stream
  contexts, CRC and byte counts, and the job table's SEC-DED,
- the staging slot that each parked record holds, the channel limit of 192
  jobs, the record queue of the assembly, the marker and its drain queue,
- the completion queue, its room counter and the DAT queue, on whose sizes
  the identifier argument of D-3 rests,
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
- the storage of the record (section 5), the payload being one bit in the
  pipeline model.

5 Reorder word
==============

P-1 Reorder table width
  A completion record is 16 bytes, and the release also needs the job's
  core, level and port, 132 bits against the 64 of a ``fakeram_256x64``
  word. The models take the record as parked whole in its entry. The RTL
  closes this point by parking the record's 16 bytes in a staging line slot
  (bank 0) and keeping the rest in the reorder word, whose fields are listed
  below.

  +-----------+--------+-----------------------------------------------+
  | bits      | field  | meaning                                       |
  +===========+========+===============================================+
  | [1:0]     | port   | mesh port of the job                          |
  +-----------+--------+-----------------------------------------------+
  | [3:2]     | level  | stash level of the job                        |
  +-----------+--------+-----------------------------------------------+
  | [9:4]     | core   | destination core of the job                   |
  +-----------+--------+-----------------------------------------------+
  | [17:10]   | slot   | staging slot that holds the record            |
  +-----------+--------+-----------------------------------------------+
  | [25:18]   | seq    | full sequence number                          |
  +-----------+--------+-----------------------------------------------+
  | [63:26]   |        | 0                                             |
  +-----------+--------+-----------------------------------------------+

  The record's slot comes from the free list of the line slots and is
  freed by the credit for the completion's second DAT flit. Every parked
  record takes one of the 256 slots, which is the reason for the channel
  limit of D-7.

6 Counterexamples and bench tests
=================================

Each counterexample found by the models is listed below with the outcome in
the RTL and the bench run that covers it. ``make model`` replays each one
with the rejected choice put back, and fails if the counterexample is no
longer found. A bench run is named by its testbench, the top level
(``otley_rsr``) or the partition (``rsr_channel``), and its ``+test`` value.
The scoreboard checks rules 1 to 5 at the pins in every run, and the
partition bench also checks identifier reuse at the partition edge. Every
run keeps the dispatcher limits of the interface specification (section 5.3).

The table below gives each counterexample as a bench scenario at the pins.
Scenarios name tags A and B and queues 0 and 1 of one channel. Where the model
ran with two reorder entries per queue, the bench uses 32, so "the entry of
sequence s" in the model is reached by sequence s + 32 in the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 13 27 31 23

   * - id
     - replay
     - scenario
     - outcome in the RTL
     - bench run
   * - CE-1
     - ``OPEN_BYPASS`` false (in-order opens, the RTL's choice)
     - Open tag A (queue 0). Send A's first beat, a full beat without
       ``tlast``. Open tag A again (queue 0) and then tag B (queue 1). Send
       B's first beat before A's last beat and hold it for more than 16
       cycles, then finish A and B.
     - The dispatcher rule holds A's second open until A's record is
       written, so B's open is not held and B's job is accepted. If A's
       second open reaches the block first, B's first beat is discarded
       with ``UNOPENED``, B's open is written later (D-12) and queue 1
       stalls at B's sequence number until reset.
     - ``rsr_channel`` ``opens``, in the form the dispatcher rule allows
       (opens of A and B, then A again once A's record is written). A
       second open of A ahead of B's is not covered.
   * - CE-2
     - ``READ_OPEN_ORDER`` true (DR-17)
     - Open tags A and B. A's first beat opens a line and A then pauses. B
       sends one-beat jobs (or one long job) until more than 256 lines have
       been staged, then A finishes.
     - ``tready`` stays high for B apart from the slot wait of the credit
       loop, every line of B leaves before A's line, and A completes.
     - ``otley_rsr`` ``interleave`` and ``rsr_channel`` ``interleave``
       (paused line, skipped when ``STREAM_CONTEXTS`` is 1).
   * - CE-3
     - ``DAT_AFTER_REQ_CREDIT`` false
     - On one port, hold ``req_crd`` low for 100 cycles while ``dat_crd``
       keeps granting, with jobs to that port in flight. Then grant REQ
       credits again.
     - No DAT flit leaves on the port before the REQ of its identifier. All
       jobs complete once REQ credits come back.
     - ``otley_rsr`` ``interleave`` (port 2, 150 cycles) and ``rsr_channel``
       ``interleave`` (REQ lane, 100 cycles).
   * - CE-4
     - ``ENTRY_FREE_AT_RELEASE`` true (the RTL's choice)
     - On queue 0, finish a job of no bytes (sequence s) while ``dat_crd``
       of its port is held low, so that its completion REQ waits in the
       crossbar and its DAT flits cannot leave. Open sequence s + 32 on the
       same queue (beyond the dispatcher limit) and send its first line.
       Then grant DAT credits.
     - The open of s + 32 is held only until s is released. No REQ with
       identifier ``{0, s[4:0]}`` and completion flag reaches the port while
       the earlier one has DAT flits to come, because the completion of
       s + 32 cannot be picked before those flits have left (D-3).
     - ``rsr_channel`` ``order`` within the limit (sequence 0 without bytes
       behind a stalled DAT lane, the 33rd open held by the dispatcher until
       record 0 is written), ``otley_rsr`` ``order`` the same without the
       stall. Beyond the limit not covered.
   * - CE-5
     - ``DISPATCH_LIMIT`` false
     - On queue 0, open sequence s (tag A) and s + 1 (tag B). Finish A while
       the mesh holds credits. Open sequence s + 32 with tag A and send its
       first beat at once, holding it for more than 16 cycles.
     - Outside the dispatcher's contract (D-7). The open of s + 32 is held
       until s is released, and every later open of the channel waits
       behind it. A's second job is discarded with ``UNOPENED``, its open is
       written afterwards (D-12), and queue 0 stalls at sequence s + 32
       until reset.
     - not covered
   * - CE-6
     - ``CLEAR_AFTER_RESET`` false
     - Make ring 0 full (head not moved) and finish sequence 0 of queue 0,
       so that its record is parked but not released. Assert ``rst_n`` for
       10 cycles, release it, set up the rings again and open nothing on
       queue 0 for 1,000 cycles.
     - No completion write appears for queue 0, ``Q_TAIL`` stays 0, and
       the first job opened afterwards gets ring index 0.
     - ``rsr_channel`` ``reset`` (record parked behind a full ring of 4).
   * - CE-7
     - ``COMPARE_AT_DATA`` false
     - Make the ring of every queue but queue 0 full, so that the scan
       reads queue 0 in every cycle. Finish sequences 0 to 7 of queue 0 in
       order as one-beat jobs.
     - Each record is written exactly once, in sequence, at ring indices 0
       to 7.
     - ``rsr_channel`` ``order`` (single queue release).
   * - CE-8
     - ``PARK_FIRST`` false
     - Finish one-beat jobs on every queue in every cycle for 200 cycles
       while all rings have room.
     - Every job gets its record.
     - ``rsr_channel`` ``opens`` (176 one-beat jobs over eight queues).
