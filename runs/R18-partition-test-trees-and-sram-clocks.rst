.. ======================================================================
.. R18-partition-test-trees-and-sram-clocks.rst
.. Partition test-control trees, SRAM clocks, spacing and hold order
.. ======================================================================

====================================================
R18 Partition test trees, SRAM clocks and hold order
====================================================

1 Cause
=======

Sign-off's whole run on run R13 left the partition open in slack
(-216.2 ps), clocks (clock slew 65.5 ps on 107 pins at the typical corner)
and electrical (1,630 slew misses at the slow corner), and the router left
4 markers. Four causes were traced.

The setup repair takes the test controls for constants and takes the
buffers out of their trees, which left the copied clock gates' test
enables at 443 ps. All 226 clock pins over 40 ps in the flow sat on the
six leaf nets that also carried an SRAM clock pin, the worst
(``clkbuf_leaf_351``) with two SRAMs at 86 ps. Abutting SRAMs snapped to the
placement grid stood 0.032 um apart, and their M4 obstructions count as
wide metal, which needs 0.072 um. The functional hold repair stopped at
667 ends to keep setup (RSZ-9487), and the shift-mode repair, at its
10 ns period, then mended the same D-pin checks without seeing the
functional setup.

2 Fix
=====

The test-control trees are rebuilt after all repairs and again on the
global routes, with every other net held. Each SRAM clock pin gets a
buffer of its own beside the nearest leaf buffer, driven from that
buffer's input. Abutting SRAMs stand 0.072 um apart. A second functional
hold pass may take setup slack, ahead of the shift mode. The change of the
floorplan redid the placement, which ended at -0.7 ps.

3 Results
=========

The flow's figures are at the slow corner with the long-life derates, hold
at the fast corner. Sign-off's are from its slack, electrical and clocks
checks, run on the finished layout with 4 threads.

===============================================  ===============  ===============
figure                                           R13              R18
===============================================  ===============  ===============
register latency finished, min/mean/max (ps)     295.4 / 311.9 /  295.7 / 315.0 /
                                                 340.7            339.8
register spread finished (ps)                    45.3             44.1
port registers over 30 ps from their mean        0                0
hold buffers                                     2,359 + 488      3,196 + 365
WNS / TNS finished, flow (ps / ns)               -210.7 / -75.3   -118.9 / -66.6
hold finished, flow (ps)                         +4.4             -1.6
global-route overflow                            1                3
router DRC                                       4                0
trunk below M5 away from pins (um)               0.6              0.0
sign-off setup, slow / typical / fast (ps)       -216.2 / -92.1   -121.7 / -30.7
                                                 / -30.6          / +9.6
sign-off feedthrough bound (ps)                  -41.3            -31.7
sign-off hold, fast / slow (ps)                  +4.6 / +29.9     +3.4 / +24.6
sign-off slew misses, slow corner                1,630            850
sign-off clock slew, typical corner (ps)         65.5             27.7
===============================================  ===============  ===============

Of the 850 slew misses, 785 are on the feedthrough, 2 on scan flip-flops'
test enables (67 ps) and 64 on repair buffers (61 to 84 ps). The clocks
check passes all its items; port registers spread 13.7 ps and the clock
38.7 ps.

4 What is left
==============

At the slow corner 690 of the 933 failing ends are input ports
(-60.75 ns of the TNS), the worst ``eng_tkeep[16]`` into
``u_ingress.g_entry[1].keep_q[16]`` with four hold cells of 198 ps. For
``eng_tdata[239]`` the capturing clock arrives late at 221.9 ps against
the reference's early 173.0 ps, of which about 29 ps is derate and 10 ps
the register's place after the mean, so hold needs about 63 ps at the fast
corner, while the slow corner leaves 4 to 65 ps of setup room and each
picosecond of fast hold costs 2.0 to 2.7 ps of slow setup. With an input
minimum of 0 ps and a tree of about 300 ps these cannot both be met by
the flow. Useful skew of -25 ps on the 728 input registers made the whole
tree 70 ps later and left TNS as it was.

The feedthrough's routed stretches are longer in delay than estimated,
because the dense M6 bus couples: an 86 um stretch extracted to 1,509 ohm
and 20.1 fF (13.0 fF of coupling) against about 1.1 kohm and 15 fF, and a
bit's path to 220.8 ps against 163.5 ps. Repeaters from BUFx4f to BUFx24
were all slower than BUFx12f, and a double-spacing rule on the bus
overflowed global routing. The improvement from -41.3 to -31.7 ps came
with the new placement, not from a fix.

Not run on this layout: the partition's views, equivalence, the early
checks and the whole sign-off. It was built on the RTL before run R14.
A first variant of this pass, which repaired every net on the global
routes, lost about 100 ps at global route and doubled 5 feedthrough
stretches, and was dropped.

5 Taken back
============

CI at commit 263255d ran this flow on the frozen RTL (commit 38aa6e7)
from a clean clone. The clock tree stage ended at 80.5% utilization with
23.7% SLVT (78.5% and 13.7% here), global route overflowed by 224 and
detailed routing ended with 820 markers, 160 of them shorts:

::

    Total          4548559       2026430           44.55%    1 /  2 / 224
    [INFO DRT-0199]   Number of violations = 820.
    [ERROR RCX-0577] 272 faults of the layout; no parasitics are kept.

The flow changes of this run and of run R17 were therefore taken back in
commit 1dfba36, and stay in dacecaf and 386814b until they route the
frozen RTL in CI. Why the frozen RTL took so much more repair here was not
traced.
