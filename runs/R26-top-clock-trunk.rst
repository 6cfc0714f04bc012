.. ======================================================================
.. R26-top-clock-trunk.rst
.. The top's clock trunk laid by script, trunk layers and block skew
.. ======================================================================

=====================================================
R26 The top's clock trunk, trunk layers, block skew
=====================================================

1 Cause
=======

Run R22 reached the partitions' clock pins at 343.9 to 387.8 ps, where the
plan allows about 180 ps, because the tree builder balanced the pins with
the top's registers and padded its branches with delay chains (run R20).
The trunk left 21.55 um of wire off M6-M7 beyond the pins' via landings.
Three figures had been given for the skew across the block, and the design
report's 243.1 ps came from a session in which the extracted wires never
reached the timer:

::

    partition, 5_finish, extraction alone       registers 200.4 to 248.7 ps
    the same, extraction read back as a SPEF    registers 287.4 to 333.0 ps (the flow's figure)

2 Fix
=====

- The design report times a routed stage through a SPEF of the flow's
  extraction and counts the skew across the block over every register:
  each top flip-flop and latch, and each partition register at its pin's
  arrival plus its own arrival after the pin, which the partition's report
  writes from its routed database. On run R22's layout it reads 168.4 ps,
  which replaces the three earlier figures.
- A trunk report (``make LEVEL-trunk-report``) gives the trunk's wire by
  layer on a routed database and fails on any wire off the level's clock
  layers beyond 0.3 um of a pin of the same net. Its case plants 10 um of
  M3 on a clean trunk net of the routed partition and is seen to fail
  (10.04 um off before, 20.04 um after, the planted net named).
- The top's trunk is laid by script (specification, section 8.2), with the
  clk pin at the foot of the channel between the columns. The tree builder
  grows only the leaf trees under 12 leaf roots, and clock gates are
  copied to 16 registers each.

3 Results
=========

Both layouts are built from run R22's netlist and partition views, the
new one placed again because the clk pin moved. Flow figures are at the
slow corner with the long-life derates, hold at the fast corner. Latencies
after routing are the design report's, extracted as the flow extracts.

===============================================  ===============  ===============
figure                                           R22              R26
===============================================  ===============  ===============
partition clock pins after the tree (ps)         396.7 to 459.9   322.7 to 324.1
top flip-flops after the tree (ps)               691.3 to 741.6   550.0 to 691.5
port registers over 30 ps from their mean,       0                4
after the tree
WNS / TNS after the tree (ps / ns)               -265.1 / -334.2  -392.5 / -541.1
global-route overflow                            14               3
WNS / TNS / hold routed (ps / ns / ps)           -234.4 / -260.4  -334.1 / -433.1
                                                 / -9.3           / -25.0
WNS / TNS / hold finished (ps / ns / ps)         -227.0 / -337.4  -249.5 / -329.4
                                                 / -0.1           / -32.1
router DRC, routed and finished                  0                0
partition clock pins finished (ps)               343.9 to 387.8   275.1 to 281.0
top flip-flops and latches finished (ps)         552.3 to 643.1   452.8 to 587.6
port registers over 30 ps from their mean,       0                4
finished
skew across the block, finished (ps)             168.4            161.2
trunk wire off M6-M7 beyond via landings (um)    21.55            4.01
close pairs of tree buffers (fanout 1 or 2,      119 of 2,414     7 of 2,918
within 6 um), after the tree
cells finished                                   170,589          161,163
SLVT share finished                              15.1%            20.6%
===============================================  ===============  ===============

The trunk's own nets have no wire off their layers. The 4.01 um lie on 9
upper nets of the leaf trees and gate copies, within 1 um of their pins:

::

    clknet_1_1_0_clk_trunk_row1_east_root_1_out   0.89 um  (M5 0.17, M4 0.72)
    clknet_3_4_0_clk_trunk_row1_east_root_1_out   0.58 um  (M5 0.19, M4 0.38)
    FAIL trunk-layers-otley_rsr 4.01 um of trunk wire off M6-M7 beyond the via landings, in 9 of 2431 nets

The partition pins now come 70 to 110 ps earlier, but about 100 ps short
of the plan's 180 ps: an INVx13 stage with 80 um of M7 takes about 25 ps,
and a pin lies 561 um of trunk from the foot. The top's registers are not
yet level with each other. The tree builder balances each leaf tree alone,
and the trees differ in depth: the gated registers come about 45 ps after
the ungated ones of the same root, and the channel's and lockup latches'
roots are the earliest (lockup latches from 452.8 ps). That spread costs
setup on paths between top registers and on the scan paths into the
partitions (worst after the tree: the lockup latch ``scan_lockup_scan_out_2_``
into ``u_chan0/scan_in[2]``, -392.5 ps).

4 Tried and not kept
====================

- Trunk of BUFx24 at 100 um: partition pins at 395 ps with edges of 46 to
  54 ps; CKINVDCx20 at 100 um: 413 ps with edges up to 138 ps.
- The tree builder on the leaf roots alone, with the gates' nets named:
  registers 712 to 944 ps, the gated ones deepest.
- The tree builder balancing the leaf trees against the trunk: delay
  chains of 8 to 10 buffers at one spot.
- One leaf root for every register on a port path, fed from the middle
  node or from the foot: port registers within 71 ps, but 4 still over
  30 ps from their mean, the top's registers up to 760 ps and setup after
  the tree -358.0 and -467.9 ps.

- Clock gates copied to 8 registers each, not 16: after the tree the top's
  registers spread 546.1 to 690.4 ps (550.0 to 691.5), 39 port registers
  lay over 30 ps from their mean (4) and setup was -420.4 ps (-392.5).

5 What was not run
==================

The finish stage's round of repair on extracted wires left 3,230 router
violations and put back the cells around them, ending with none. Its hold
miss of 32.1 ps at the fast corner comes from the same spread of the top's
registers.
Sign-off, flat timing, equivalence and the scan shift were not run on this
layout. The partition is that of run R22: its own trunk still has 10.04 um
off M5-M6 beyond the landings, and its registers lie 287.4 to 333.0 ps
after its pin.
