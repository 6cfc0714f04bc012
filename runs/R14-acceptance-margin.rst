.. ======================================================================
.. R14-acceptance-margin.rst
.. Partition queue holds and burst acceptance over seeds
.. ======================================================================

==========================================
R14 Partition queue holds and acceptance
==========================================

1 Cause
=======

At commit 58151c2 the partition's bench measured 993 beats per 1,000 cycles
at its committed seed, but 13 of seeds 1 to 40 gave 965 to 988 and 16 of
seeds 200 to 240 gave 962 to 989. Three queues held ``eng_tready`` in the
interleaved bursts of short jobs:

- the CRC queue, straight from its count, at 4 of 8 entries,
- the injector's queue of complete lines and record markers at 3 of 8,
- the record queue at 6 of 16.

With the first hold removed and the line queue deepened to 16 entries with
its hold at 11, every seed from 1 to 40 gave 997 or more, but seed 201 still
gave 982. A trace of that seed in a scratch copy of the RTL, printed in each
cycle from the record queue's count (``info_count``), its records with a CRC
(``info_ready``), the hold, the record slot (``rsr``), the bank-0 write
(``w0``) and the release read (``rb``), shows the queue at 5 and 6 entries.
The publisher takes a record only in a cycle without a bank-0 line write or a
release read, and the two-job interleave writes bank 0 in about every other
cycle:

::

   DBG 512 asm info_count 5 info_ready 1 hold 0 rv 1 rsr 1 w0 1 rb 1 crc_count 3
   DBG 513 asm info_count 6 info_ready 1 hold 0 rv 1 rsr 1 w0 1 rb 1 crc_count 3
   DBG 514 asm info_count 6 info_ready 1 hold 1 rv 1 rsr 1 w0 0 rb 0 crc_count 2
   DBG 515 asm info_count 5 info_ready 1 hold 1 rv 1 rsr 0 w0 0 rb 0 crc_count 2
   DBG 521 asm info_count 6 info_ready 3 hold 1 rv 1 rsr 1 w0 0 rb 0 crc_count 2

The hold at 6 stopped the engine for six cycles in the two-job burst (340
beats in 346 cycles).

2 Fix
=====

The CRC queue no longer holds ``eng_tready``. A job writes one entry for
each half that its data fills and one for the remainder at its end, so it
writes no more entries than it has beats, and only its last beat can write
two. In a busy run that starts with the queue empty, only the jobs already in
progress, one for each stream context, can write one entry more than their
beats, and a limit token takes the cycle of its job's first beat. The queue
passes one entry on in every cycle, so at most ``STREAM_CONTEXTS`` + 1 of its
eight entries are in use. An immediate assertion at the queue's counters
checks the bound in every simulation.

The record queue holds at 8 of its 16 entries. It takes at most one record
per cycle. After its count reaches the threshold, the hold register and
``eng_tready``'s register let beats in for two more cycles, so at most eight
slots still arrive: four in the beat registers of cycles 2 to 5 and four
through the two-entry ingress queue. Eight plus eight fills the queue
exactly. An assertion checks that its count never passes 16.

The line queue keeps the candidate's depth of 16 and hold at 11, which
leaves the five entries of room that the 8-entry queue left at 3. An
assertion checks that it never overflows. The room is not derived.

3 Checks of the bounds
======================

The CRC queue's assertion was seen to fail in a scratch copy with the bound
one lower (``crc_count <= STREAM_CONTEXTS``). Its burst run failed at 22 of
the 81 seeds swept, the first at seed 9:

::

   [826000] %Error: rsr_assembly.v:708: Assertion failed in rsr_channel_tb.dut.u_assembly: 'assert' failed.

A second scratch copy printed each queue's deepest count over the seven
runs of the bench at the 81 seeds (567 runs for each sizing). Every run
passed, and no assertion failed.

=======================  ====================  ====================
queue (entries, hold)    ``STREAM_CONTEXTS``   ``STREAM_CONTEXTS``
                         = 3                   = 4
=======================  ====================  ====================
CRC (8, none)            4                     5
record (16, at 8)        15                    15
line (16, at 11)         4                     4
=======================  ====================  ====================

The CRC bound is therefore reached at both sizings and never passed. A copy
with the committed 8-entry line queue and the other two changes left 18 of
the 81 seeds under 990 (worst 975 at seed 9), so the deeper line queue is
needed.

4 Results
=========

The seed sweeps ran the bench's burst run at seeds 1 to 40 and 200 to 240,
built by the simulator from the same files and options as sign-off's bench.
The figure is the worse of the two- and three-job interleaved bursts, in
beats per 1,000 cycles offered.

============================  ==========  ==========  ==========
figure                        58151c2     candidate   R14
============================  ==========  ==========  ==========
committed seed                993         1,000       1,000
seeds 1 to 40, least          965         997         1,000
seeds 1 to 40, mean           989.3       999.9       1,000.0
seeds 1 to 40, under 990      13          0           0
seeds 200 to 240, least       962         982         1,000
seeds 200 to 240, mean        989.6       999.6       1,000.0
seeds 200 to 240, under 990   16          1           0
one-beat jobs (no goal)       446         452         495
============================  ==========  ==========  ==========

The seeds under 990 at 58151c2 were 2 (987), 9 (975), 13 (980), 16 (982),
17 (985), 18 (988), 22 (988), 23 (980), 24 (983), 27 (965), 28 (971),
30 (988), 35 (985), 201 (977), 203 (985), 204 (988), 205 (988), 206 (962),
207 (984), 208 (976), 210 (984), 212 (985), 214 (989), 221 (988),
224 (988), 227 (979), 232 (985), 235 (989) and 240 (988). The candidate
left seed 201 at 982.

The placement figures below are from ``make rsr_channel-place THREADS=4``.
The 58151c2 column is the committed RTL placed again in a scratch copy of
that commit, which gave exactly the figures of R09. The candidate column is
the CRC and line-queue change with the record hold still at 6.

============================  ==========  ==========  ==========
figure                        58151c2     candidate   R14
============================  ==========  ==========  ==========
WNS (ps)                      +3.0        -37.7       -22.7
TNS (ns)                      0           -0.71       -0.35
synthesized cells             85,352      85,814      86,244
placed cells                  154,798     151,036     150,173
flip-flops                    25,108      25,271      25,271
SLVT share                    15.6%       13.3%       14.5%
utilization                   76.7%       76.9%       76.5%
overflow                      0           0           0
============================  ==========  ==========  ==========

None of the worst paths runs through the changed logic. The candidate's
worst path read the record slot into the record queue's head copy
(-37.7 ps), then ``eng_tid`` into the tag registers (-37.4 ps). In R14 the
worst are the job-table read into ``desc_port`` (-22.7 ps, 144 ps of
repeaters behind the macro), ``eng_tid`` to ``head_tid`` (-20.4 ps), the
bank-0 macros into the check syndrome (-19.3 ps) and the injector's read
pointer into its head copy (-17.0 ps). The registers of the changed logic
meet with room on the R14 placement:

==========================================  ==========
endpoint                                    slack (ps)
==========================================  ==========
record queue hold                           +228.9
record queue count                          +37.7
CRC queue count                             +24.1
injector hold                               +64.8
line queue count                            +16.9
ready entries from the line queue head      +40.4
ingress ``tready`` registers                +25.8
==========================================  ==========

Paths that the change does not touch moved by 25 to 40 ps between the
placements (the ``eng_tid`` paths from +3.0 to -20.4 ps), which matches
the placement noise of about 30 ps. The holds are already registered from
their counts, so a restructuring of them would not help. The figure is one
sample.

On the R14 RTL the partition's bench passed its seven runs (figure 1,000),
the top's bench passed its runs (4,000 DAT flits per 1,000 cycles, header
9 cycles), both reset-state checks passed, the partition's mutants caught
28 of 30 and 18 of 20, its coverage reached 100% of lines and 99.6% of
branches, and the placed netlist was proved equal to the RTL.

5 Not checked
=============

The room of the line queue is not derived, and the assertions are checked
in simulation only, with no formal proof. ``STREAM_CONTEXTS`` at 1 and 2 was
not run. Clock trees, routing and sign-off's slack and electrical checks
were not run on R14, and the top was not placed with the new partition
views. Gate-level simulation was not run.
