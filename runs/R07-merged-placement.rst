.. ======================================================================
.. R07-merged-placement.rst
.. Both levels placed by CI from a clean checkout
.. ======================================================================

==========================================
R07 Both levels placed from a clean checkout
==========================================

1 What was run
==============

The CI entry point ran from a clean clone of commit 2f78523, with an empty
home folder and 4 threads. This commit is the first to hold together the
partition retiming of R06, the reorder-word check (review finding DR-23),
the top changes of R05 and the benches' new checks. The figures below are
from the placement reports of that run.

2 Results
=========

The table below gives both levels with the runs before.

==========================  ===========  ===========  ===========  ===========
figure                      partition    partition    top R05      top R07
                            R06c         R07
==========================  ===========  ===========  ===========  ===========
die (um)                    --           323.1 x      793.8 x      793.8 x
                                         118.8        529.2        529.2
synthesized cells           84,583       84,916       52,058       52,058
placed cells                146,623      151,190      137,347      138,726
buffers                     45,903       40,571       --           86,606
flip-flops                  24,945       25,027       22,561       22,561
utilization                 76.3%        76.2%        79.3%        79.0%
SLVT share                  15.0%        12.5%        24.6%        22.3%
WNS (ps)                    +10.0        -113.1       -198.1       -66.8
TNS (ns)                    0            -1.64        -104.6       -0.60
global-route overflow       0            0            0            0
transition violations       0            4            2            2
==========================  ===========  ===========  ===========  ===========

3 Paths
=======

In the partition the worst path is new. The open's eligibility in the
ingress reads the publisher's 256-bit reservation vector, which sits at the
east end, with an index from the west end, so the path crosses the
partition and back through about fourteen inverters of wire:

::

    u_ingress.first_reorder[1] -> u_ingress.open_eligible   arrival 743.0   required 629.9   slack -113.1

Next come the injector's DAT output registers to their pins (-52 to -41 ps,
against 249.66 ps inside the budget), the injector's slot pick
(-45.8 ps), the ``eng_tvalid`` input paths (-45.2 ps) and the staging bank
(-40.4 ps). The publisher's new check stage itself is not among the worst.
The reservation path had passed in R06c, so the placement of the merged
RTL moved the publisher's reservation logic away from the ingress.

At the top, with the views of this partition, the worst paths are the DAT
lane's credit counters from the row-6 queue's request registers (-66.8 ps),
a scan lockup latch into ``u_chan2`` (-52.1 ps, a path that only scan
shift uses, timed at the main period because the flow leaves ``scan_en``
free) and the dispatcher's taken-to-ready path
(-39.8 ps). The feedthrough paths that led R05 now pass, because the
partition views carry the new feedthrough and the 515 ps input budget.

4 Outcome
=========

Neither level is within 35 ps of the period at this commit, the partition
by 78 ps and the top by 32 ps. The partition's next fix is a local copy of
the reservation bits in the ingress. Hold, clock trees and routing were not
run.
