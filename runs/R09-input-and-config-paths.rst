.. ======================================================================
.. R09-input-and-config-paths.rst
.. Partition input paths and the top's configuration bus
.. ======================================================================

=================================================
R09 Partition input paths, top configuration bus
=================================================

1 Cause
=======

In R08 the partition's worst path ran from ``eng_tvalid`` into the ingress's
queue count (-53.6 ps). Synthesis had built a hold multiplexer whose enable
took the pin through five gates, inside the 154.66 ps that the input budget
leaves. The injector's read of the staging banks chose the slot before the
bank searched it (-37.9 ps), the assembly's last write took
``s5_complete`` through one wide select (-31.7 ps), and the assembly took
records through a round trip to the publisher.

At the top the worst paths were configuration write data into the
partitions (-114.4 ps). Each row register's output carried its functional
loads and a long scan link on one net, and the repair buffered both as one
tree of 17 stages (708 ps to ``u_chan7/cfg_wdata``). Thirty of the 32
lockup latches stood at their partition pins, but one was left 230 um away
behind buffers that the pin search did not follow.

2 Fix
=====

In the partition, the queue count and write pointer are written without a
choice that returns the register, the assembly decides new line and kill
for every context side by side and selects last, the staging bank searches
both candidate slots (line and record) so that the injector's late choice
selects last, ``s5_complete`` has four word copies, and the assembly takes
records from registered inputs. A job-table injection reaches the register
slice one cycle after the write, which the interface specification
(section 7.5) now states. The gates between the valid pins and their
registers join the pin regions during global placement.

At the top, a region under row 3's south edge holds the register unit's
side of the configuration bus halfway along its 380 um run, each flop whose
output feeds a far scan input gets a buffer of its own for the scan link,
lockup latches are fixed at their pins before timed global placement, and
the repair price matches the partition's.

3 Results
=========

The figures below are from the placement reports of commit 3963006, placed
with 4 threads in the main build, beside R08. The top was placed with the
partition views of the same commit.

==========================  ===========  ===========  ===========  ===========
figure                      partition    partition    top          top
                            R08          R09          R08          R09
==========================  ===========  ===========  ===========  ===========
WNS (ps)                    -53.6        +3.0         -114.4       -59.5
TNS (ns)                    -1.58        0            -2.87        -0.57
placed cells                148,453      154,798      140,684      138,503
SLVT share                  13.4%        15.6%        19.0%        23.2%
utilization                 76.5%        76.7%        79.3%        79.0%
overflow                    0            0            0            0
==========================  ===========  ===========  ===========  ===========

Paths that the fixes aimed at, in ps, partition first:

=======================================  ========  ========
path                                     R08       R09
=======================================  ========  ========
``eng_tvalid`` to queue count            -53.6     +11.0
``dat_pending`` to forward entry         -37.9     +84.1
``s5_complete`` to write data            -31.7     +94.1
configuration write data (top)           -114.4    met
lockup latch to partition scan input     -90.3     met
DAT lane credit counters (top)           -91.7     -52.2
=======================================  ========  ========

The partition figure is one placement sample. Two earlier variants of the
same work placed at -112 and -116 ps, on a path that the registered record
intake then removed, and placements move by about 30 ps. The top's worst
paths are now in the crossbar's DAT lane (queue head to gather flit,
-59.5 ps, and queue requests to credit counters, -52.2 ps) and the
dispatcher's ready register (-49.2 ps). Clock trees and hold are not in
these figures.
