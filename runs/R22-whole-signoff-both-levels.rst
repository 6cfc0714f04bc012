.. ======================================================================
.. R22-whole-signoff-both-levels.rst
.. Whole sign-off of both levels on layouts rebuilt from the committed files
.. ======================================================================

=====================================================
R22 Whole sign-off of both levels, the top's DRC
=====================================================

1 Cause
=======

The top's sign-off had never run whole. Run R16's was stopped in DRC at
39 GB beside CI, and run R21's ran without DRC in two parts, of which
the second had not reported clocks, sdc, constrained, exceptions, power,
IR, LVS, grid, routing, macros and levels. The partition's whole run of
run R20 ended FAIL only on a pending row that had nothing left to excuse.

2 Runs
======

The machine had been replaced, so every result was rebuilt from the
files of commit 8fc574c with 8 threads: synthesis to GDS of the
partition, its views one corner a session, then the top on them, 28
minutes in all. Every figure of the flow's reports equals run R20's
(partition) and run R21's (top): WNS -61.3 ps and TNS -15.6 ns in the
partition, -227.0 ps and -337.4 ns at the top, 161,700 and 170,589
cells, the same transition misses. The RTL, constraints and flow are
those of runs R20 and R21; only documents and pending rows changed
since.

Sign-off then ran whole with ``--record`` and ``-j 8``, one level at a
time and nothing else on the machine: the partition first (52 minutes),
then the top.

3 Partition
===========

::

    SIGNOFF OPEN rsr_channel (not signed off): 26 passed; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

DRC (3 of 3), LVS (7 of 7), clocks (10 of 10), gatesim (14 of 14),
mutants, coverage, equivalence, IR and power (93.1 mW) pass. Slack and
electrical read as in run R20: the feedthrough bound -58.8 ps, setup
-54.5 ps at the inputs, hold -1.7 ps on 2 scan inputs, 1,346 pins over
the transition limit. The clocks check, which failed in run R20 only on
a stale pending row, passes.

4 Top
=====

The run took 3 hours 17 minutes, DRC about 1 hour 40 of it. The sign-off
command held about 22 GB while DRC ran its windows and 41.3 GB at its
peak, as DRC gathered their markers, when the machine had 7.4 GB left
(one sample a minute). The top's sign-off cannot run beside CI.

::

    SIGNOFF FAIL otley_rsr (not signed off): 24 passed; failed: ir, drc;
    open: slack, electrical, levels; not applicable: frozen, antenna,
    rebuilt, faults, record

    FAIL drc   rule/M6.W.2: 3898 of 'Max. vertical width of M6 : 640nm' at
               (755.76, 139.05) in otley_rsr, (761.16, 139.05) ... ;
               the deck ran on 848 of the die's 4240 windows
    FAIL ir    drop/VDD: 2.9874 % (at most 2.4), 20.9 mV at u_chan0
               (173.016, 71.55); static, with ideal supplies on the 73 M9
               pin shapes of each rail
    OPEN slack setup/func/SS -234.5 ps, eng6_tvalid to u_chan6/eng_tvalid,
               5,344 endpoints; TT -69.9 ps, FF -4.2 ps; output_setup
               -45.3 ps (scan_out, 6); min_period -45.1 ps at the 8
               partition clock pins; hold +5.2 ps at the fast corner
    OPEN electrical  3,417 pins over 60 ps at the slow corner, worst
               _076104_/A 360 ps
    OPEN levels      the partition's whole run says OPEN

Passed: lock, size, structure (7 of 7), design, equivalence (6 of 6),
bench (11 of 11), coverage, placement, gatesim (14 of 14), rtl (6 of 6),
mutants, crossings (9 of 9), parasitics, corners, grid, power (4 of 4,
817.6 mW of which 745.2 mW in the partitions), exceptions, clocks (16 of
16; clock latency 567.6 ps, port skew 16.7 ps, clock slew 20.6 ps), constrained,
sdc, LVS (7 of 7), macros and routing.

The M6.W.2 markers stand at the core grid's via stacks from the M5
straps to the M8 straps. Each stack's M6 landing is as tall as the
M8 strap it meets: a 0.054 um fill shape 1.574 um tall next to a
0.12 x 1.6 um via array, where the deck allows M6 640 nm across. The
partition's grid has no such stack. A trial floorplan in a separate
folder, with at most 7 cut rows in those stacks, drew the landing
0.534 um tall; it was not routed, and neither DRC nor IR was run on it,
so the flow is unchanged.

The drop is inside partition 0, whose supply comes from the M9 and M8
straps through the vertical M7 straps of the partition grid onto its M6
pin straps. The partition alone, fed on those pins, passes.

5 Skew across the block
=======================

Three figures had been given for the top's skew: 89.1 ps in the flow,
243.1 ps in the design report and none from sign-off. Sessions on the
final databases with the flow's parasitics gave:

::

    derated, flow's parasitics    top flip-flops 585.9-643.1 ps, lockup latches
                                  from 552.3 ps, partition pins 343.9-387.8 ps
    partition alone, derated      registers 287.4-333.0 ps after the pin
    the partition's slow view     clock-tree path 233.2 ps early, 287.2 ps late
    design report's extraction    top sinks 324.5-459.1 ps, partition pin 219.0 ps
                                  (u_chan7), where the flow's parasitics give 353.3
                                  ps without derates

The view's late path equals the earliest register's late arrival, so the
flow's figure, which adds it to each partition pin and leaves the
latches out, reads the partitions' registers up to 45.6 ps early. Counted
over every register, the block spreads by about 135 ps over flip-flops
and 168 ps with the lockup latches, against 120 ps. The design report
takes the timer's latest late arrival less its earliest early one, with
the view's early path and wires that it extracts itself, which give
about a third less clock delay than the flow's parasitics. Sign-off's
clocks check judges the port registers (16.7 ps) and passes.

6 Flat timing and the project's checks
======================================

On the outputs of the two runs above (``make flat-timing``), every
figure equals run R21's:

::

    FAIL flat-slow-func-setup  wns -267.0 ps tns -744160.5 ps
    FAIL flat-slow-func-hold   wns -5.6 ps tns -13.4 ps
    PASS flat-slow-shift-setup wns -0.0 ps tns 0.0 ps
    FAIL flat-slow-shift-hold  wns -5.6 ps tns -13.4 ps
    FAIL flat-fast-func-setup  wns -29.1 ps tns -1416.0 ps
    FAIL flat-fast-func-hold   wns -17.2 ps tns -1312.9 ps
    PASS flat-fast-shift-setup wns -0.0 ps tns 0.0 ps
    FAIL flat-fast-shift-hold  wns -17.2 ps tns -1312.9 ps

The case, one shift-mode path slowed by 20 ns, failed as it must (wns
-20811.4 ps). The scan shift passed through the 4 and 33 chains of the
final netlists, both routed netlists were proved equal to the placed
ones, and the design report on the final layouts gave the figures of
run R21. CI on a clean clone of commit 8fc574c passed 42 of 42 steps in
34 minutes 20 seconds with 4 threads.

7 What is left
==============

- The top's DRC: the M5-to-M8 via stacks of the core grid (M6.W.2).
- The top's IR drop inside the partitions (2.99% against 2.4%).
- Setup, transition and skew at the top, and setup, the feedthrough
  bound and transition in the partition, as in runs R20 and R21.
