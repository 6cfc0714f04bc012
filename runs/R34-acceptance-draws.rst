.. ======================================================================
.. R34-acceptance-draws.rst
.. Acceptance sweep over many draws of each burst size
.. ======================================================================

================================================
R34 Acceptance sweep over many draws of a size
================================================

1 What was run
==============

The acceptance sweep of run R33 drew the jobs of each burst size once, so
the least figure of a case whose bursts are drawn at random was the least
of one draw at each size, not of the case. The sweep now runs every size
``SWEEP_DRAWS`` times, in simulations of ``SWEEP_CHUNK`` draws side by
side, and CI runs 64 draws a size in simulations of 16. This run swept
every case of both benches in 256 draws a size on the RTL of commit
4016add, the RTL of run R33::

    make rsr_channel-accept-sweep THREADS=14 SWEEP_DRAWS=256
    make otley_rsr-accept-sweep THREADS=14 SWEEP_DRAWS=256

The simulation of draws 1 to 16 of each case starts the bench's generator
where run R33's sweep started it, so its first draw is run R33's sweep:
the first draw of every case gave run R33's figure. The drawn mix is that
of the interface specification, section 3.1.

2 Bench and judge
=================

- Each bench takes ``+draws=N`` and ``+first_draw=K`` in its
  ``accept_sweep`` run and sweeps every size again in each draw, and each
  line names its draw. The simulation of draws ``16c+1`` to ``16c+16``
  runs with ``+seed=c``; the first draws of a given seed are the same for
  any count, so CI's 64 draws are the first 64 of this run.
- Both benches free the ring entries of the records that they have
  checked once a ring holds more than half its entries (8,192 of 16,384
  at the top, whose rings now have 2^14 entries, and 16,384 of 32,768 in
  the partition). No ring reaches that in the first draw, which so runs
  as before; later draws free entries between bursts. With rings of 1,024
  entries and no freeing, the
  top's records stopped in the third draw of the first trial, when the
  rings filled.
- At the top a burst of more than 128 jobs on one channel is drawn again,
  since a channel has two bursts in flight and 256 tags. Only one-beat
  jobs with mixed keep, whose jobs without kept bytes take one slot, drew
  such bursts: two simulations of the first trial of the case two to a
  port failed on a burst of 129 jobs, in draws 33 to 64. Bursts of 128
  jobs or fewer are drawn as before, and that case was run again whole.
- The judge takes the number of draws and any number of logs for a case,
  and fails a case on a size not measured, a draw missing or given twice,
  an unread line or a run that did not pass. Its report gives the least
  over all draws and over the first draw, quarter and half of the draws.
  ``make accept-sweep-case`` plants a slow burst, a size missing in every
  draw, one draw of one size missing, a burst given twice and a failed
  simulation, and the judge fails each with its own line.

3 Figures
=========

The least of each case over every burst size, after 1, 64, 128 and 256
draws a size, in beats per 1,000 cycles offered, with the size of the
least after 256 draws. The partition's cases are alone on a port with the
crossbar model's six-cycle credit loop; the top's are alone behind the
engine slice or two to a port.

============================================  =====  =====  =====  =====  =====
case                                          1      64     128    256    slots
============================================  =====  =====  =====  =====  =====
partition, mixed jobs                         1000   1000   1000   1000   all
partition, one-beat, full keep                597    597    597    597    238
partition, one-beat, mixed keep               601    586    586    586    119
partition, two-beat, full keep                1000   1000   1000   1000   all
partition, two-beat, mixed keep               995    925    925    914    95
partition, one or two beats, full keep        851    730    730    700    38
partition, one or two beats, mixed keep       784    692    692    680    27
top alone, one-beat, full keep                604    604    604    604    214
top alone, one-beat, mixed keep               606    592    592    592    234
top alone, two-beat, full keep                1000   1000   1000   1000   all
top alone, two-beat, mixed keep               974    949    949    914    86
top alone, one or two beats, full keep        875    771    733    733    36
top alone, one or two beats, mixed keep       813    720    720    720    32
two to a port, one-beat, full keep            477    477    477    477    238
two to a port, one-beat, mixed keep           486    481    477    477    237
two to a port, two-beat, full keep            1000   1000   1000   1000   all
two to a port, two-beat, mixed keep           926    878    878    878    57
two to a port, one or two beats, full keep    607    607    607    580    30
two to a port, one or two beats, mixed keep   679    593    593    593    33
============================================  =====  =====  =====  =====  =====

With full keep, one-beat and two-beat jobs gave the same figure at each
size in every draw. In the other cases the least of a single draw over
all sizes spread widely; the lowest five such figures of the 256 draws
were:

============================================  ===============================
case                                          lowest least of one draw
============================================  ===============================
partition, one-beat, mixed keep               586, 588, 589, 590, 590
partition, two-beat, mixed keep               914, 925, 927, 931, 935
partition, one or two beats, full keep        700, 730, 740, 742, 750
partition, one or two beats, mixed keep       680, 687, 692, 721, 727
top alone, one-beat, mixed keep               592, 595, 595, 595, 596
top alone, two-beat, mixed keep               914, 931, 949, 949, 950
top alone, one or two beats, full keep        733, 750, 771, 777, 777
top alone, one or two beats, mixed keep       720, 734, 740, 741, 741
two to a port, one-beat, mixed keep           477, 480, 480, 480, 480
two to a port, two-beat, mixed keep           878, 886, 888, 896, 897
two to a port, one or two beats, full keep    580, 592, 593, 606, 607
two to a port, one or two beats, mixed keep   593, 606, 629, 633, 634
============================================  ===============================

The least fell between 128 and 256 draws in five of the thirteen drawn
cases, by 11 to 35, so these figures are the least of the draws made and
lower bursts may exist. The lowest of jobs of one or two beats came in
short bursts, of 27 to 38 slots. A burst of one-beat jobs alone is also a
burst of jobs of one or two beats, so that case goes as low as the
one-beat figures: 597 and 586 in the partition, 604 and 592 alone behind
the slice, and 477 two to a port. Two-beat jobs with mixed keep, which met
990 in the partition's first draw (995), fall to 914 there and are now
listed (``accept-alone-two-beat-mixed``). Their cause was not traced in
this run. Mixed jobs gave 1,000 at every size in every draw, two and
three interleaved.

4 Time
======

On 14 simulations at a time, the partition's seven cases took 5 minutes 16
seconds (57 minutes of processor time) and the top's twelve 25 minutes 21
seconds (345 minutes). A draw of a top case of mixed keep takes about 11
seconds, and each simulation about 9 seconds of compilation. CI's 64
draws take about a quarter of that processor time on four threads.

The simulation of draws 1 to 16 of one-beat jobs with mixed keep two to
a port, run again after the bench change of section 2, ran about 16 times
slower than the others, after a restart of the simulator that its log
records before the first burst (tools README, section 7). Its first draw
gave run R33's 486, and its figures enter the table above. Of the 304
simulations whose logs were kept, no other restarted.

CI on a clean clone of commit bf8dac7 (4 threads, no other runs on the
machine) passed all 48 steps in about 1 hour 48 minutes. Its sweep of 64
draws a size took 172 s in the partition and 710 s at the top, and its
reports give the same least figures as the first 64 draws of this run.

5 Not run
=========

No layout, sign-off or mutants run belongs to this run; the RTL and the
layouts are those of run R33. Bursts were not built to find the lowest
rate of a case by search; the cases drawn at random were only drawn.
