.. ======================================================================
.. R01-first-placement.rst
.. First placement of both levels at full size
.. ======================================================================

=====================================
R01 First placement at full size
=====================================

1 What was run
==============

Both levels were synthesized from the first complete RTL, floorplanned and
placed with timing repair at the slow corner, with the long-life derates,
20 ps of setup uncertainty and the scan flip-flops in. The partition RTL was
the working copy just before commit c94b08a, and the top RTL that of commit
a728392. The top used timing views written from the placed partition.
Clock trees, routing and sign-off were not run.

2 Results
=========

The figures below are from the placement reports of this run.

==========================  ===============  ===============
figure                      ``rsr_channel``  ``otley_rsr``
==========================  ===============  ===============
die (um)                    330.0 x 129.6    858.6 x 572.4
cells after repair          180,914          120,862
buffers                     50,811           81,290
flip-flops                  26,359           16,798
utilization                 76.2%            74.0%
SLVT share                  21.3%            25.0%
WNS (ps)                    -2,268.6         -1,977.7
TNS (ns)                    -2,170           -3,276
global-route overflow       0                23,458
==========================  ===============  ===============

3 Diagnosis
===========

In the partition, the worst paths start and end in the CRC pipeline of the
beat assembly (``u_assembly.trim2_crc``, ``fold_first`` and the context CRC
registers), about three cycles of logic in one. The injector's free-slot
search and the publisher's pick missed by about 1.1 ns. Synthesis had already
estimated the clock missed by 2,760 ps, so the netlist, not the layout, set
the result. The feedthrough missed its 200 ps bound by 345 ps: each bit runs
from the lower half of the west edge to the upper half of the east edge, about
400 um in a partition that grew from the planned 245 um to 330 um.

At the top, three single-cycle structures spanned all four rows, about
560 um: the crossbar's request, grant and pop loop
(``u_xbar.u_dat_lane.g_queue[7].u_queue.pop_q`` to ``second_request_q``,
-1,978 ps, about 80 repeaters), the dispatcher's fan-out from the ``dsp_``
register to eight open queues along the west strip, and the synchronized
reset, which reached every unit and partition in one cycle. The overflow sat
on M7 over the crossbar strip.

4 What followed
===============

The CRC and slot-search paths were pipelined in the partition RTL before its
commit (synthesis estimate from -2,760 ps to -158 ps). The crossbar,
dispatcher, reset and configuration bus were pipelined per row in commit
510f728, which costs the header one cycle.
