.. ======================================================================
.. R25-partition-spine-and-feedthrough-trials.rst
.. Partition clock spine, feedthrough stretches and scan hold
.. ======================================================================

===================================================================
R25 Partition clock spine, feedthrough stretches and scan hold
===================================================================

1 Cause
=======

Run R22 left the partition with a tree of 287 to 333 ps against the plan's
220 ps (Otley-RSR specification, section 11.2), 1,346 pins over the 60 ps
transition limit at the slow corner and two scan inputs in ``u_staging``
at -1.7 ps of hold at the fast corner. Its sign-off report classes the
transition misses as follows.

::

    657  feedthrough repeater inputs (378 behind the climb, 169 and 110 after)
    341  feedthrough output ports
    189  repair buffers, 64 slew buffers, 91 other cells, 5 hold cells

The hold misses are scan shifts between neighbouring flip-flops whose
clocks come from different clock-gate copies. At the fast corner the
capture clock arrives 47 ps after the launch clock once routed:

::

    0.1604 ^ u_staging.u_bank0.g_entry[0].entry_word[86]$_DFF_P_/CLK
    0.2072 v u_staging.u_bank0.g_entry[1].entry_word[86]$_DFF_P_/SI
    0.2078 ^ u_staging.u_bank0.g_entry[1].entry_word[86]$_DFF_P_/CLK
   -0.0017   slack (VIOLATED)

2 Clock spine trials
====================

Each trial ran the clock tree stage alone on run R22's placement, with 4
threads, and was judged on the flow's register arrivals after the tree
(placement estimates, slow corner, long-life derates). The spine buffers
were BUFx24 placed from the sinks' positions or from the core's outline,
and the tree builder built the trees below them. The table below gives
the register arrivals and the arrival at the spine's taps.

================================================  ======================  ============
trial                                             registers min/mean/max  taps (ps)
================================================  ======================  ============
run R22, tree builder from the pin                296.8 / 308.9 / 328.8   --
8 taps by bisection, builder on the taps          337.7 / 393.0 / 498.6   171 to 177
64 taps (2, 4, 8 ways), gated nets named too      244.9 / 329.7 / 448.7   197 to 210
64 taps (4, 4, 4 ways), gates of 16 registers     286.1 / 324.2 / 383.0   195 to 203
H spine of 111 taps on the outline                252.1 / 328.4 / 386.9   227
whole tree built under a 32-tap H spine           339.4 / 353.3 / 379.6   215
whole tree built under 4 taps                     333.6 / 350.3 / 379.9   193 to 215
no spine, gates of 16 registers                   299.9 / 310.7 / 327.5   --
================================================  ======================  ============

Two causes keep the spine from paying. A spine buffer drives 20 to 55 fF
of M5 and M6 between taps that lie 40 to 150 um apart, and each such stage
took 40 to 78 ps, against about 28 ps for a stage of the tree builder's
own binary tree with short wires. When the builder is given the taps'
nets, it builds and balances each net apart, and the nets behind the
clock gates get no tree unless they are named, so the registers spread
over 130 to 250 ps. When it is given the whole clock, it keeps the spine
and builds a tree of full depth below each tap, so the spine only adds.
In every run the tree builder reaches the clock gates about 130 ps before
the last register and pads the free branches to match (CTS-0927), and
this sets the depth of 10 to 11 stages. No spine was taken into the flow.

3 Feedthrough trials
====================

Run 1 held each feedthrough stretch to 60 um, with the repeater of the
climb at the top of its 59 um of M5, which took 7 repeaters a bit. Global
routing overflowed by 2,694 (M3, 145% of capacity at (120.8, 49.0) um)
in the channel between staging bank 0's first pair, whose pins share it
with a repeater column.

Run 4 held each stretch to 75 um (6 repeaters a bit). The figures below
are the route stage's own, on global-route estimates, against run R22.

================================================  ===============  ===============
figure                                            R22              run 4
================================================  ===============  ===============
registers after the tree, min/max (ps)            296.8 / 328.8    293.1 / 326.5
WNS / TNS after the tree (ps / ns)                -51.4 / -1.15    -56.4 / -3.95
global-route overflow                             0                41
router DRC markers                                0                56
WNS / TNS at route (ps / ns)                      -76.4 / -29.2    -132.7 / -38.6
feedthrough bound slack (ps)                      -33.8            -79.6
transition lines, all / feedthrough               1,271 / 743      694 / 50
hold at route (ps)                                -3.2             +2.0
trunk off M5-M6 away from pins, M2/M3/M4 (um)     0.2 / 2.0 / 6.2  0.1 / 2.0 / 2.8
================================================  ===============  ===============

The shorter stretches removed nearly all of the feedthrough's transition
misses, but each bit crosses two more repeaters and the bound is 46 ps
further off. The new repeater columns in the west strip also crowded the
ingress, and the detailed router did not close. The repeater reach was
therefore left at 120 um (100 um with the climb).

A first version of run 4 also routed the trunk nets first, to keep their
jogs off M2 to M4, and padded every end near the hold margin on the
global routes (2,477 cells). Its detailed route stood at 1,160 markers
after nine iterations and was stopped. Neither change was kept.

4 Fix
=====

- The ends that miss the 6 ps hold margin on the global routes are
  repaired again in both modes (180 cells in run 4), so that the clock
  wires' routes are seen before the last hold repair.
- Each output's port buffer is sized for the load that the constraints
  give the port. At 4 fF nothing changes. With 20 fF on every output in
  a local constraint file, 420 outputs over 60 ps (worst 162 ps) became
  none.

5 What is left
==============

Not run: the finish stage, GDS, and the sign-off checks on run 4, whose
route left 56 markers. The hold repair on global routes has been seen
only on run 4's layout, and the scan inputs' hold in sign-off is not yet
measured with it. The partition's static IR drop was measured on run
R22's layout (``signoff run --only ir``): 0.41% on VDD (2.84 mV at
(256.6, 74.3) um) and 0.55% on VSS (3.82 mV at (133.8, 115.6) um, in the
channel between staging bank 0's first pair), within the partition's
0.6%. The grid was not changed. The tree's latency, the feedthrough's
transition misses and the trunk's wire off its layers remain open, as
listed in signoff/pending.
