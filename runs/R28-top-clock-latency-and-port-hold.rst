.. ======================================================================
.. R28-top-clock-latency-and-port-hold.rst
.. Top clock balance, wide trunk and the cost of hold at the ports
.. ======================================================================

=======================================================
R28 Top clock balance, wide trunk and port hold
=======================================================

1 Cause
=======

Run R27's top missed setup by 338.4 ps on the engine pin paths into the
slice registers, each of which carried about 490 ps of hold cells at the
slow corner. Two causes were read off the clock tree stage and the paths.

The leaf trees were built without the clock gates' own delay in their
balance. The gated registers came up to 120 ps after the free ones, and
3,567 port registers stood over 30 ps from their mean:

::

    registers                 25727      565.4      631.9      701.0
    port registers             6451      566.2      632.3      672.5
    port registers over 30.0 ps from their mean        3567

A port budget counts from the register nearest the mean clock arrival,
and the timer credits no common clock path between that register and the
capturing one. The long-life derates (0.95 early, 1.113 late) therefore
cost a port path about a sixth of the clock latency on hold at the fast
corner and again on setup at the slow corner. At the fast corner the
reference register stood at 366.1 ps early and a slice register at
484.6 ps late. The hold cells that close that gap take 2.35 times their
fast-corner delay at the slow corner with the derates (RVT), and the
engine inputs' 310 ps budget leaves no room for them.

2 Fixes
=======

Each change was judged on the top's clock tree stage or its extracted
wires, on run R27's netlist and partition views. The first build placed
the design again, since the changed settings are inputs of every stage.

- The leaf trees count the clock gates' delay, with a skew limit of 40 ps.
- The test enable trees are built again after the tree stage's repair and
  on the global routes, as in the partition. The gate copies had joined
  the test enable nets after their trees were built, and R27's sign-off
  found 12,674 pins over the transition limit, nearly all test enables.
- The trunk's nets take three times the width of M6 and M7 at twice the
  spacing. Each run from a branch point starts at half the reach, since
  the first inverters after a branch point slewed 44 to 51 ps against the
  40 ps clock limit (39.2 ps at most after the change, on the estimates).
- The tree stage repairs hold to -40 ps, and the global routes repair the
  misses to the 6 ps margin. On the placement estimates the clock stood
  about 75 ps later at the fast corner than after routing, and hold
  repaired there left the engine inputs 57.6 ps over their margin once
  routed.
- Hold cells are SLVT, which take about 2.0 times their fast-corner delay
  at the slow corner with the derates, against 2.35 for RVT.
- Row 0's three chains that held no top flop ran from their scan input
  port through the lockup latch into the partition, and missed by 277 ps
  in function mode, because the port's half-cycle budget left the latch
  no time before it opened. Each takes one of the channel's flops ahead
  of its latch.

3 Results
=========

The table gives the flow's figures at the slow corner with the long-life
derates, hold at the fast corner, each build adding its change to those
above it. The extracted figures are those of the ECO stage's first
extraction, before its repair.

====================================  ==========  ==========  ==========  ==========  ==========
figure                                R27         gates       wide trunk  hold split  row 0
                                                  counted                 and SLVT    chains
====================================  ==========  ==========  ==========  ==========  ==========
top registers after the tree (ps)     565 to 701  599 to 646  490 to 532  --          --
port registers outside 30 ps          3,567       0           0           --          --
setup WNS after the tree (ps)         -623.6      -540.6      -278.8      -233.7      -174.5
setup TNS after the tree (ns)         -1,558      -1,300      -565        -182        -49
setup WNS, extracted (ps)             -602.9      -517.0      -277.4      -236.4      -158.4
setup TNS, extracted (ns)             -1,418      -1,157      -634        -308        -351
hold, extracted (ps)                  +0.1        -10.2       -14.2       -11.8       -12.2
setup WNS after the ECO stage (ps)    -338.4      -517.0      -277.4      -276.2      -165.8
setup TNS after the ECO stage (ns)    -1,378      -1,157      -634        -353        -395
pins over the slew limit, ECO stage   --          1,023       725         80          136
====================================  ==========  ==========  ==========  ==========  ==========

The last build placed the design again, since the chains are stitched in
placement, and the figures of its placement and tree stages moved with it.

After routing, the trunk reached the partitions' clock pins at 285.4 to
291.3 ps and the top's registers at 505.9 to 572.1 ps (the wide trunk's
build). Longer stretches (100 and 120 um) took only 9 and 18 ps more off
the registers' mean on the estimates, and slewed 47.5 and 65.1 ps.

4 What did not work
===================

- A reference register for each corner in a session that holds both: the
  port constraints counted the minimum budgets from the register nearest
  the fast corner's mean. That moved the slice inputs' hold by 10 ps and
  the extracted setup by nothing (-277.3 ps), so the constraints keep the
  sign-off's one reference.
- The ECO stage undid its only round on the first two builds, because
  the partitions' ``thru_fwd_out[189]`` outputs went further past the
  60 ps transition limit (74.98 ps before the round). Two rounds kept the
  second and gained nothing. With the SLVT hold cells the round was kept.
  It takes the pins over the limit from 944 to 136 and costs 7.4 ps of
  setup and 45 ns of its total, and its hold repair leaves -12.2 ps, since
  the engine inputs cannot take more delay.

5 What stays open
=================

Every input that goes straight to a register, the engine pins, the
dispatcher link and the scan inputs among them, misses setup for the same
reason, led by ``dsp_data[1]`` (-165.8 ps) and the scan inputs into their
first flops (-158.4 ps). The engine pin paths leave almost no room between
setup and hold at this clock latency. After routing the slice inputs need about
50 ps of hold delay at the fast corner, which takes about 100 ps at the
slow corner in SLVT cells, and the input buffer and multiplexer take about
90 ps, against about 195 ps of room. The repairs took RVT buffers for most
of that delay although the SLVT hold cells were free to them, and put more
than the need on many inputs. In the last build all 2,376 slice registers
of each kind miss setup, and 1,041 miss hold by up to 12.2 ps. Each 100 ps
less clock latency at the slow corner would give these paths about 45 ps,
25 ps of it on setup's clock term and 20 ps in hold delay.

6 What was not run
==================

Sign-off's checks did not run on these builds, and the layouts were not
taken to GDS. Every build used run R27's netlist and partition views.
