.. ======================================================================
.. R10-crossbar-half-gathers.rst
.. Half gathers and lagging credit counts in the crossbar
.. ======================================================================

=====================================================
R10 Half gathers and lagging credit counts at the top
=====================================================

1 Cause
=======

At commit 2cb2ee9 the top placed at -59.5 ps, and every failing path began
in a crossbar queue of row 0 or row 3 or in the dispatcher. The crossbar's
gather registers, arbiters and credit counters stood in the middle of the
strip, so a queue head of row 3 crossed about 230 um before the AND-OR of
the gather. The worst path spent 320 ps in eleven buffers from
``g_queue[6].head_word`` to the middle, and 130 ps more behind the AND-OR
to a gather register at the other end of the 118 um tall middle region:

::

    0.0  ^ u_xbar.u_dat_lane.g_queue[6].u_queue.head_word[242]$_DFF_P_/CLK
  396.6  v rebuffer159026/Y (BUFx6f_ASAP7_75t_SL)
  537.5  v _064812_/Y (OA211x2_ASAP7_75t_SL)
  688.8  ^ u_xbar.u_dat_lane.gather_flit[1133]$_DFF_P_/D
  -59.5    slack (VIOLATED)

The credit counters took the send of a port after the same wire, an OR of
eight requests, and three more gates of the next-count select (-52.2 ps).
In the dispatcher, synthesis had built the open count and its room test as
an adder with the far ``taken`` bit as its carry, which put three full
adders behind a 240 um wire (-49.2 ps). The push of ``u_chan4`` into its REQ
queue (-39.7 ps) ended in a head register that placement had drawn 70 um
toward the middle.

2 Fix
=====

Each half of the crossbar strip now gathers its own four queues in a
register near the boundary between its two rows, and the port register ORs
the two halves, so the flit takes the same cycles as before. The credit
count lags the send by a cycle, taken off from a register of its own, and
only the available bit sees the send, in its last gate. The mesh pulse
selects between prepared counts as before. The dispatcher counts opens in a
thermometer code, so that ``taken`` only selects between two room bits.
Regions hold the half gathers, and a 20 um band of each queue row, facing
the middle, holds the queue's request and occupancy registers. A gate that
the region votes leave to the placer and that a stage register drives now
joins its loads' region. No cycle was added at any port, and the top bench
still measures 9 cycles for the header bound.

Two trial placements led there. The first, with the half gathers and a
credit count that added the pulse before its compare, fixed every target
path but put the pulse behind an adder (-139.7 ps) and split the
configuration unit's read mux between the bus stage and the registers
(-523.9 ps). The second gave every unlabelled gate to its loads' region
and kept the occupancy outside the request band. The configuration paths
passed, but the queue's occupancy loop of row 3 failed (-62.7 ps) and the
dispatcher of row 0 drew about 3,500 repair buffers into the west strip
(-93.2 ps, overflow 11,427). The rule was then narrowed to gates that a
stage register drives, and the occupancy joined the request band.

3 Results
=========

The figures below are from the placement reports of commit b8795b1 (placed
as 2cb2ee9 with the changes above, whose top files are the same), with 4
threads on the partition views of 2cb2ee9. A figure marked met had no failing endpoint.

==========================  ===========  ===========  ===========  ===========
figure                      2cb2ee9      trial 1      trial 2      R10
==========================  ===========  ===========  ===========  ===========
WNS (ps)                    -59.5        -523.9       -93.2        -21.4
TNS (ns)                    -0.57        -17.95       -1.08        -0.04
gather registers            -59.5        met          met          +27.9
port registers              met          met          met          +41.5
credit counters             -52.2        -76.2        met          +0.4
available bits              met          -139.7       met          +12.2
arbiters                    -5.2         -66.7        met          +3.8
dispatcher ready            -49.2        met          met          +27.6
queue head from partition   -39.7        met          -66.2        +1.1
placed cells                138,503      145,899      148,497      146,550
flip-flops                  22,561       24,105       24,105       24,105
SLVT share                  23.2%        24.8%        24.5%        23.1%
utilization                 79.0%        79.2%        79.3%        79.3%
overflow                    0            0            11,427       0
==========================  ===========  ===========  ===========  ===========

The half gathers add 1,496 flip-flops, and the credit and open counts 48.
The worst path is now the DAT valid of ``u_chan0`` into its queue's request
register (-21.4 ps). It reaches the crossbar strip 375 ps after the clock,
through the column-B feedthrough, and passes three gates of the push in the
280 ps that are left. Next come the engine tag inputs into ``u_chan1`` and
``u_chan7`` (-6.6 and -6.2 ps), whose top-level paths did not change. The
top bench, the four-state reset check and the equivalence proof of the
placed netlist pass on this RTL, and the floorplan check passes on both
stages. Trial 1's configuration failure was not traced to its end, and
the dispatcher's in trial 2 is put down to the wider rule because it was
the only change near the west strip. Hold, clock trees and routing were
not run.
