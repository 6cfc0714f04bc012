.. ======================================================================
.. R08-reservation-in-ingress.rst
.. Reservation bits in the ingress and lane registers at their pins
.. ======================================================================

====================================================
R08 Reservation bits in the ingress, lane registers
====================================================

1 Cause
=======

In R07 the partition's worst path read the publisher's 256-bit reservation
vector, at the east end, with an index from the ingress at the west end
(-113.1 ps). The injector's DAT output registers lay away from the east pins
(-52 ps against 249.66 ps inside the output budget), the injector's
lowest-free-slot search had been built as one chain of about 13 cells
(-45.8 ps), and two publisher paths (the 16-bit ring-full subtraction and
the UNOPENED event) came close in trial placements.

2 Fix
=====

The reservation bits live in the ingress. A bit is set from the registered
job-table write and cleared from the publisher's pick, which the ingress
registers first, so a freed entry is seen two cycles after the pick and a
held open waits one cycle more, never less. A reservation still in its
register is compared against the oldest open too. The ring-full test is a
bit-by-bit sum check, compared with the subtraction on 200,000 random
values. The injector copies the free bitmap's quarter into a register one
cycle ahead and searches it by octets side by side, and UNOPENED gets a
register in front. Before global placement, regions hold the lane output
registers in a 25 um strip at the east pins and the valid registers at the
west pins, and are released after it. The feedthrough plan now accepts a
clock inverter, which timing-driven placement had once put on a bit and
which had stopped that placement.

3 Results
=========

The figures below are from the placement reports of commit 971c52a, placed
from a clean clone with 4 threads, beside R07. The pictures in doc/images
are of this run.

==========================  ===========  ===========
figure                      R07          R08
==========================  ===========  ===========
WNS (ps)                    -113.1       -53.6
TNS (ns)                    -1.64        -1.58
reservation path            -113.1       +3.8
DAT output registers        -52.1        +21.2
slot search                 -45.8        +48.5
placed cells                151,190      148,453
buffers                     40,571       47,589
SLVT share                  12.5%        13.4%
utilization                 76.2%        76.5%
overflow                    0            0
==========================  ===========  ===========

The worst path is now ``eng_tvalid`` into the ingress's queue count
(-53.6 ps), where the valid passes a buffer tree of fanout 7 and five gates
inside the 154.66 ps left by the input budget. Next are the injector's
ready-queue read (-40.4 ps), the injector's pending-read address into the
staging bank's write-queue check in the middle of the partition (-37.9 ps)
and the assembly's write of bank 1 (-31.7 ps). Trial placements of the same
RTL with other output-region widths ended at -79.8 ps (68 um) and -118.0 ps
(10 um, which drew the injector east), and the assembly alone moved by
60 ps between them, so about 30 ps of any one result is placement noise.
The partition bench and its mutants check pass on this RTL. Hold, clock
trees and routing were not run.

4 The top with these views
==========================

The top placed from the same clone with the new partition views went from
-66.8 ps (R07) to -114.4 ps, TNS -2.87 ns, with no overflow, 140,684 placed
cells and 19.0% SLVT. Its worst paths are now configuration write data from
the row registers into ``u_chan7`` and ``u_chan3`` (-114.4 and -110.1 ps),
where the register's output reaches the partition pin 708 ps after the
clock, so the register was placed far from the partition's south-edge pins.
These paths had 48 ps to spare in R07. Next come the DAT lane's credit
counters (-91.7 ps), the engine tag inputs (-90.8 ps) and a scan lockup
latch (-90.3 ps). The top's RTL and flow did not change between R07 and
R08, so the top's placement of its row registers is the next thing to hold
in place, as the partition's lane registers now are.
