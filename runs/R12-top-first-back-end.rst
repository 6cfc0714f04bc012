.. ======================================================================
.. R12-top-first-back-end.rst
.. First pass of the top through clock trees, routing and fill
.. ======================================================================

=====================================
R12 Top clock trees, routing and fill
=====================================

1 Run
=====

The top placed at commit 2cb2ee9 was taken through the stages 3_cts,
4_route and 5_finish of commit d86ea97 with 4 threads. The partition's
views from its placement give the ``clk`` pin as a 5,645 fF load with no
insertion delay, and a first tree on them reached 4,836 ps of slew at the
partition pins and was stopped. The run therefore used views written from
the clock-tree stage of run R11's partition (388.8 ps of insertion,
2.6 fF on ``clk``) by a script outside the project. The GDS merge did not
run, because the partition had no final GDS of the same RTL.

2 Results
=========

Figures come from the stage reports, slow corner with the long-life
derates, hold at the fast corner.

==============================  ==========  ==========  ==========
figure                          clock tree  global      finished
                                            route       (extracted)
==============================  ==========  ==========  ==========
WNS setup (ps)                  -382.5      -382.3      -368.3
TNS setup (ns)                  -431.4      -387.5      -331.4
WNS hold, func (ps)             +6.6        +7.1        -3.0
WNS hold, shift (ps)            --          --          -1.5
transition misses               1,432       --          2,345
==============================  ==========  ==========  ==========

Global route had no overflow (11.6% usage), and the detailed router ended
with no violation, no unrouted net and no wiring fault, in 110 s. The clock
figures at the finished stage, in ps:

=================================  ========  ========  ========
pins                               min       mean      max
=================================  ========  ========  ========
top registers                      610.1     644.0     659.2
partition clock pins               276.1     --        302.8
partition registers (pin + view)   664.9     --        691.6
=================================  ========  ========  ========

The registers and partitions spread over 81.5 ps, within 120 ps, and no
port register lies more than 30 ps from the mean of the port registers.
``fab_clk`` has 113.8 to 117.1 ps of insertion. The trunk has 12,390 um on
M6 and 16,275 um on M7, and 295 um on M2 to M5 in the vias down to the
buffer pins.

Sign-off's slack and electrical checks ran at the slow and fast corners in
both modes (setup -362.7 ps at func/slow on ``dsp_data[1]`` into the
dispatcher, 5,053 transition misses at the slow corner). The typical
corner's session was stopped by the machine running out of memory while a
whole partition sign-off ran beside it, so the run has no verdict.

3 Causes and what is left
=========================

Balancing the top to the partition's 389 ps puts its own latency at 640 to
735 ps. A port budget launches from the mean arrival, which shares no
clock path with the capturing register, so the late and early derates act
on the whole latency, about 115 ps a port path. Hold repair then put 9,591
buffers in, 11 of them (about 400 ps) on ``dsp_data[1]``, which still has
122 ps of hold slack at the fast corner after extraction. One net, driven
from the west strip, crosses both partition columns to 18 gates in the
crossbar strip, where no buffer can stand, and slews 3.85 ns. About 300
tree buffer inputs read 40 to 65 ps against the 40 ps clock limit. A
shorter partition tree, hold repair trimmed to what each corner needs, and
the crossing net are the next steps, with views of the routed partition.
