.. ======================================================================
.. R23-staging-bank-arbitration.rst
.. Record bodies over both staging banks, short-job acceptance
.. ======================================================================

=================================================
R23 Record bodies over both banks and short jobs
=================================================

1 Cause
=======

A finished job parks its 16-byte record body in a staging slot, which costs
one bank write at the job's end and one read at its release. Before commit
68e40e0 every body went to bank 0, in a cycle without a bank-0 line write.
With two-beat jobs the line halves write bank 0 and bank 1 in alternate
cycles, so the bodies filled the remaining bank-0 cycles and bank 0 was
written in every cycle. A line read needs bank 0, so no line left during the
burst, the slots ran out and the injector held ``eng_tready``. The bursts
below were run in a copy of the partition bench with one added run, which
offers jobs of a given length with full keep and can take the port's DAT
and REQ lanes in every second cycle only. Counts of held cycles by cause
were printed by the same copy. At commit 0504497, 150 two-beat jobs alone
on the port gave:

::

   burst bodies beats 2 share 0: 150 jobs, 150 lines, 300 beats accepted in 426 cycles offered
   MON bodies beats 2 share 0 cycles 428 stall 126 info 0 free 126 offer 12 request 0 arrival 0 readsblocked 265

Short jobs met three more limits, each in the injector: one free-slot
picker gave at most one slot per cycle to lines and bodies together, the
body slot was refilled only in a cycle in which no line took one, and the
queue of complete lines and record markers passed one entry per cycle on,
while a one-beat job brings a line and a marker in the same cycle.

2 Fix
=====

Three commits changed the partition's RTL.

- 68e40e0: a body takes a bank that has no line write in its cycle, the
  bodies take the banks in turn, and a body waits one cycle for its turn
  when that bank was idle in the cycle before. Without the wait the records
  of two-beat jobs came in step with the line halves, and 137 of 144 bodies
  fell on bank 1. The reorder word keeps the bank in bit 26. A bank-1 body
  is read in the cycle of a line's upper half, and the assembly's record
  intake makes the same bank test from its own registers and two closed
  flags registered in the staging buffer.
- e27d3a1: a second picker searches the quarter opposite the line picker's
  and refills the body slot. Each quarter copy masks the other picker's
  candidate, which leaves the bitmap at the same edge.
- 665c550: the ready queue takes two entries per cycle from the arrival
  queue, each entry choosing its word by the parity of the write pointer.

The rule that writes win over reads was kept: a read is issued only while
each write queue holds at most one of its two entries.

3 Results
=========

The figures are beats accepted per 1,000 cycles offered, at seed 1, over
bursts of jobs opened ahead on all eight queues. "Half" takes the port's
DAT and REQ lanes in every second cycle, "half DAT" the DAT lane only.
"Earlier workload" is the workload run of the bench before the acceptance
runs below were merged.

=================================  ==========  ==========
burst                              0504497     665c550
=================================  ==========  ==========
150 two-beat jobs, alone           704         1,000
150 two-beat jobs, half            626         1,000
150 two-beat jobs, half DAT        626         1,000
120 two-beat jobs, alone or half   1,000       1,000
110 jobs of one or two, alone      672         976
110 jobs of one or two, half       666         748
110 jobs of one or two, half DAT   669         987
100 one-beat jobs, alone           471         653
100 one-beat jobs, half            471         490
100 one-beat jobs, half DAT        471         649
earlier workload, one-beat burst   479         631
earlier workload, figure           1,000       1,000
=================================  ==========  ==========

At seeds 2 to 6 the two-beat bursts gave 1,000 in every case, and the jobs
of one or two beats 981 to 994 alone and 964 to 1,000 with half the DAT
lane. Two-beat bursts of 170 and 190 jobs gave 949 and 777 alone, 739 and
612 with half the port, when their lines and bodies no longer fit the 240
slots.

The shortest jobs are now held outside the banks. With one or two beats
alone the remaining held cycles all come from the assembly's record queue,
whose hold at 8 entries is reached because a record waits about eight
cycles for its CRC. In a scratch copy with that hold at 14, the bursts of
110 jobs of one or two beats gave 1,000 at seeds 1 to 6, and the 100
one-beat jobs 757, then held by the injector's REQ queue (hold at three of
eight entries) because each line's REQ leaves at its open. With half the
REQ lane the REQ queue holds every short-job burst.

The partition's bench passed its seven runs at seeds 1 to 9 in the
simulator, and sign-off's lock, design and bench checks passed at both
levels (partition 10 of 10 bench items, figure 1,000, 2,825 cycles; top 11
of 11, 4,000 DAT flits per 1,000 cycles, header 9 cycles, 3,606 cycles).
The four-state reset check of the partition passed.

The testbench's own acceptance cases (commits e90f8a2 and b65dbf5, merged
at bfd18d1) were run in the simulator at seed 1 on both RTL versions. The
partition's workload run offers bursts of 110 jobs alone on the port, and
its figure is the least of them.

=================================  ==========  ==========
workload run, 110 jobs             0504497     665c550
=================================  ==========  ==========
one beat, full keep                454         643
one beat, mixed keep               460         650
two beats, full keep               1,000       1,000
two beats, mixed keep              924         1,000
one or two beats, full keep        569         942
one or two beats, mixed keep       646         876
=================================  ==========  ==========

The top's accept run puts channels 2r and 2r+1 on port r, all eight busy.
The table gives the least and the most of the eight channels.

=================================  ============  ============
accept run, two to a port          0504497       665c550
=================================  ============  ============
one beat, full keep                456 to 458    484
one beat, mixed keep               454 to 468    488 to 526
two beats, full keep               1,000         1,000
two beats, mixed keep              905 to 1,000  1,000
one or two beats, full keep        621 to 712    697 to 773
one or two beats, mixed keep       613 to 685    714 to 783
=================================  ============  ============

Both runs still end in BENCH FAIL on the short jobs. Two scratch copies of
the RTL located what is left. With the injector's REQ queue at 64 entries
and its hold at 52, the top's run gave 643 to 658 for one-beat jobs and
880 to 1,000 for jobs of one or two beats, and the partition's was
unchanged. With the assembly's record-queue hold at 14 as well, both
benches passed with 1,000 in every case. Neither copy is a design: the
hold at 14 leaves the record queue too little room for the beats in flight
(specification, section 5.6), and 64 REQ entries cost about 5,000
flip-flops.

Synthesis of the partition, with the project's script at the slow corner:

================================  ==========  ==========
figure                            0504497     665c550
================================  ==========  ==========
kit cells                         86,236      88,029
flip-flops                        25,271      25,357
buffers                           1,465       1,576
SLVT share                        5.5%        6.4%
estimate, worst path (ps)         -5.1        -5.1
estimate, worst register path     +10.0       +9.4
================================  ==========  ==========

The worst path is ``eng_tready`` to its pin in both, and none of the
estimate's listed paths runs through the changed logic.

At seeds 2 and 3 the workload run gave 643 and 632 to 643 for one-beat
jobs (454 to 466 before), 1,000 for two-beat jobs (969 to 1,000 before),
and 895 to 976 for jobs of one or two beats (646 to 669 before). The other
runs of both benches pass on the new RTL, the top's workload with 4,000 DAT
flits per 1,000 cycles and its opens run with a header figure of 10.

4 Mutants
=========

Sign-off's mutants check cannot run with the merged bench, because its
workload run fails on the unmutated RTL:

::

   ERROR mutants      0 of 1 items passed, 152 s
           error run: with no mutant on, run test=workload of rsr_channel_tb does not pass on the RTL as Yosys reads it: BENCH FAIL burst 1-beat jobs, full keep: 643 beats accepted in 1,000 cycles offered, at least 990 expected

With the bench as it was before the merge (tb/ and designs/ of commit
9f86a47 in the work tree, not committed) on the new RTL, the check drew
another set of mutants than before and failed the full draw by one:

::

   FAIL  mutants      1 of 2 items passed, 492 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The control draw caught 19 of 20. The survivors were:

- ``rsr_staging_bank.v:181``, bank 1's ``forward_entry[0]`` stuck at 1,
- ``rsr_secded_correct.v:70``, the single-error flag of bank 1's code 1
  inverted in the double-error term,
- ``rsr_staging.v:81``, ``~record_bank`` stuck at 1 in ``next_turn``, which
  puts every free-choice body after the first on bank 1,
- ``rsr_channel.v:150``, the assembly's hold stuck at 0,
- ``rsr_injector.v:471``, the second push's enable of ready entry 244
  stuck at 0,
- ``rsr_fifo.v:58`` (control draw), the offer queue's ``not_empty`` stuck
  at 1.

The third changes only where bodies go, which no bench measures: every
acceptance burst fits the staging buffer without any drain. A two-beat
burst longer than that (150 jobs gave 704 before and 1,000 after) would
catch it. The fifth needs a double push onto that entry.

5 Not checked
=============

No placement, routing or equivalence proof was run on the new RTL, so its
timing is judged from the synthesis estimate only. The acceptance runs are
those of a copy of the bench, not of the committed bench. The case of
review finding DR-22 (two busy channels on one port, 250 four-beat jobs)
needs more opens ahead than the partition bench allows (192), and was not
run. One-beat jobs, and jobs of one or two beats with mixed keep or on a
shared port, stay below 990.
