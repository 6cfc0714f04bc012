.. ======================================================================
.. R11-partition-first-back-end.rst
.. First pass of the partition through clock tree, routing and GDS
.. ======================================================================

==========================================
R11 Partition clock tree, routing and GDS
==========================================

1 Run
=====

The partition of commit 603c769 (RTL before run R09) was taken from its
placement through the stages 3_cts, 4_route and 5_finish, the GDS merge and
its three timing views, with the stage scripts of commit e45f0c0 and 4
threads. Sign-off then ran its slack and electrical checks and a whole run
on the final DEF and GDS. The pass was meant to show everything that is left,
so no stage was held back for its results.

2 Results
=========

Stage figures come from the stage reports, slow corner with the long-life
derates, hold at the fast corner.

==============================  ==========  ==========  ==========  ==========
figure                          placement   clock tree  global      finished
                                                        route       (extracted)
==============================  ==========  ==========  ==========  ==========
WNS setup (ps)                  -53.6       -244.3      -342.2      -252.1
TNS setup (ns)                  -1.58       -119.0      -158.0      -145.9
WNS hold (ps)                   --          +6.0        +0.9        -1.9
cells                           148,453     163,712     163,712     163,712
utilization                     76.5%       81.3%       81.3%       81.3%
SLVT share                      13.4%       17.0%       17.0%       17.0%
==============================  ==========  ==========  ==========  ==========

Global route overflowed by 14 (11 on M2) with adjustments of 0.25 on M2,
0.15 on M3 and M4 and none above. The detailed router left 4 markers, all M4
spacing between abutting SRAMs at the floorplan, no unrouted net and no
wiring fault. The kit has no antenna rules, so the antenna check found
nothing to repair. Routing took 51 minutes, about 20 of them in a
single-threaded late pass.

The tree has 347 to 391 ps of insertion by the tree builder's count. At the
finished stage the clock pins read as follows (ps):

===================  ========  ========  ========  ========
pins                 count     min       mean      max
===================  ========  ========  ========  ========
registers            25,109    363.7     390.6     442.5
SRAM clock pins      8         401.7     417.3     427.3
port registers       1,149     376.4     391.3     407.4
===================  ========  ========  ========  ========

No port register lies more than 30 ps from the mean, but the registers
spread over 78.8 ps against the 60 ps skew limit. The trunk has 20,177 um on
M5 and 16,521 um on M6, and 664 um on M2 to M4, where it may not be.

Sign-off's slack and electrical checks failed:

::

    setup/func/SS    -0.23664 ns, 1,669 of 51,151 endpoints
    output_setup/func/SS  -0.21238 ns, thru_fwd_in[82] to thru_fwd_out[82]
    setup/func/TT    -0.109 ns      setup/func/FF  -0.047 ns
    hold/func/FF     -0.002361 ns on 4 scan inputs (and hold/shift/FF)
    slew/func/SS     2,297 pins over 0.06 ns, thru_fwd_out[133] at 0.4397 ns

3 Causes and what is left
=========================

Hold repair added 10,504 buffers in function mode and 3,757 in shift mode.
With the long-life derates on a tree of about 390 ps, every path between
far registers and every path from a port needs delay, and the buffers took
setup TNS from -16.5 to -119 ns and utilization from 76.5% to 81.3%. A
shorter tree, hold repair limited to what each corner alone needs, and
trunks kept on M5 and M6 are the next steps. The feedthrough had 17 ps of
slack at placement, and after detailed routing its last stretch carries
58 fF and slews 0.43 ns. The late pass of the router is thought to have
moved it off its planned path, which was not confirmed. No repair ran on
the extracted wires.

4 Whole sign-off
================

The whole sign-off of this layout (4 jobs, beside other runs) took about
two hours and ended as below. The DRC deck ran on 80 of the die's 396
windows, and 76,522 markers in 12 rules that stock blocks break too were
not judged. LVS traced metal and vias to the cells' pins, since the kit has
no LVS deck, and took the SRAMs as black boxes.

::

    FAIL  clocks       slew/func/TT: 81.342 ps (at most 40), 92 of 25101 pins over
    ERROR record       runs/signoff.csv has no row for rsr_channel
    SIGNOFF FAIL rsr_channel (not signed off): 25 passed; failed: slack,
    clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
    levels, faults
