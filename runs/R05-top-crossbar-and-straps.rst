.. ======================================================================
.. R05-top-crossbar-and-straps.rst
.. Top crossbar, dispatcher and M7 congestion at placement
.. ======================================================================

===============================================
R05 Top crossbar, dispatcher and M7 congestion
===============================================

1 Cause
=======

In R02 the top's worst path ran from a crossbar queue's read select to the
gather register, a select with a fanout of about 300. The credit counters
missed because the shared pop signal ran down to the row-0 queue and back,
and the dispatcher's ready path waited for ``taken`` before it worked out the
occupancy. The 175 overflow on M7 came from the via stacks that joined the
partitions' M6 pin straps to the M8 straps along their whole overlap, which
barred every vertical M7 track over the partitions. The timing repair also
rebuilt crossbar cones between inputs that lie rows apart, and left gates at
the far end of the strip, which doubled their wires.

2 Fix
=====

Each crossbar input queue keeps its head flit in a gated register of its
own, loaded on a pop or while the queue is empty. The dispatcher works out
the occupancy and room for both values of ``taken`` in advance, so that
``taken`` only selects. A second copy of the pop register drives the request
select beside the arbiters. The pin straps reach the M8 straps through
vertical M7 straps every 10.8 um. Gates whose loads lie in one row region are
placed in it, the repair keeps the synthesized logic, the scan enable gets
one protected buffer per row inside the crossbar strip, and the scan lockup
latches are fixed beside their partition pins, which the old script had
silently failed to do. Latency and credits are unchanged.

3 Results
=========

The figures below are at placement with the partition views of commit
9c84bef, before and after the top changes of commit c403d90.

==========================  ===========  ===========
figure                      R02          R05
==========================  ===========  ===========
WNS (ps)                    -226.7       -198.1
TNS (ns)                    -280.9       -104.6
failing endpoints           over 3,000   1,893
global-route overflow       175          0
SLVT share                  24.4%        24.6%
synthesized cells           46,931       52,058
placed cells                128,915      137,347
flip-flops                  19,553       22,561
utilization                 78.9%        79.3%
==========================  ===========  ===========

The ten worst paths now all cross the partition views. The worst, from
``eng1_tvalid`` to column B's ``eng_tvalid``, takes 310 ps of input delay,
82 ps of the top's own wire, 255 ps through the column-A feedthrough arc and
222 ps of setup inside column B. The partition's own share must fall to
about 275 ps for this path to pass, and to about 310 ps behind ``eng_tready``.
The worst top-only path is the reset from ``row_reset_q`` to the
dispatcher's pair stage (-122.6 ps, about 430 um of wire).

Of the trial runs, one with the head register and the straps alone went to
-409 ps because the repair rebuilt the gather logic across the rows, and one
that split each row's queues by pin height made the lockup paths worse
(-334 ps) and was dropped. The top bench passes on this RTL. The equivalence
job on the placed netlist found the partitions' scan inputs rewired by the
scan stitching, which the job now ties low on both sides.
