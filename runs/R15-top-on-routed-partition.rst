.. ======================================================================
.. R15-top-on-routed-partition.rst
.. Top back end on the routed partition's views
.. ======================================================================

==============================================
R15 Top back end on the routed partition views
==============================================

1 Run
=====

The top of commit 58151c2 was synthesized, placed and taken through its
clock tree, routing, fill and GDS on the views of the routed partition of
run R13 (RTL of 4465788, the same as 58151c2), each view written from the
finished stage in a session of its own. The stages ran with 8 threads, the
GDS merge took the partition's GDS of run R13, and the whole sign-off of
the top ran on the result (run R16).

2 Results
=========

Figures come from the stage reports, slow corner with the long-life
derates, hold at the fast corner.

==============================  ==========  ==========  ==========  ==========
figure                          placement   clock tree  global      finished
                                                        route       (extracted)
==============================  ==========  ==========  ==========  ==========
WNS setup (ps)                  -160.5      -321.0      -281.7      -275.3
TNS setup (ns)                  -151.6      -382.5      -309.2      -284.5
WNS hold (ps)                   --          +6.2        +5.1        +4.7
cells                           150,918     162,624     162,624     162,624
utilization                     79.3%       79.7%       79.7%       79.7%
SLVT share                      15.4%       17.3%       17.3%       17.3%
==============================  ==========  ==========  ==========  ==========

Hold repair added 6,983 buffers after the tree, against 9,591 in run R12.
Global route overflowed by 4 (2 horizontal at most in a gcell), and the
detailed router ended with 0 violations, no unrouted net and no wiring
fault. The partition's view gives 294.5 ps of insertion. The clock
figures of the finished stage, in ps:

=================================  ========  ========  ========
pins                               min       mean      max
=================================  ========  ========  ========
top registers                      575.2     623.9     659.7
partition clock pins               319.3     349.0     364.8
partition registers (pin + view)   613.8     643.5     659.3
port registers                     579.5     613.1     640.9
=================================  ========  ========  ========

The registers and partitions spread over 84.5 ps, within 120 ps, but 28
port registers (the configuration bus's first row, ``row0_cfg_*``, at
about 580 ps) lie more than 30 ps from the port registers' mean. The trunk
has 12,284 um on M6 and 18,554 um on M7; below M6 it has 2.7 um of wire
more than 0.5 um from a pin. 3,733 pins miss the 60 ps transition limit,
54 of them by more than 40 ps. The worst are nets that cross both
partition columns from the west strip (up to 2.74 ns), the configuration
bus's row buffers (1.0 to 1.27 ns), ``scan_en`` (700 ps) and the crossbar
queues' clock gate test enables (280 to 305 ps).

3 Cause of the setup misses
===========================

The worst paths run from the engine ports through the column A
partition's feedthrough into the column B partition's input pins:

::

    610.8  610.8   clock network delay (propagated)
    310.0  920.8 v input external delay
    187.4 1133.4 v u_chan2/thru_fwd_out[295] (rsr_channel)
     60.6 1194.0 v wire245619/Y (BUFx8_ASAP7_75t_R)
          1194.3   data arrival time
    292.0  981.7   clock network delay (propagated)
   -11.2  950.5   library setup time
          -243.8   slack (VIOLATED)

The arrival at the partition pin is 583 ps after the mean clock arrival,
against the 515 ps that the budget split of the partition's constraints
allows, because the feedthrough takes 187 ps and the strip's wire and
buffer 86 ps. The view's setup arc of -11.2 ps leaves the partition's
input paths about 300 ps from the pin to their registers, against the
154.66 ps of the budget, because those paths carry the hold delay that
the partition's input minimum of 0 ps needs under the derates (run R13).
The view thus passes the partition's own input problem to the top. The
path from ``scan_lockup_scan_out_1_`` into ``u_chan0`` (-275.3 ps) is a
scan lockup latch timed at the main period, as the flow leaves
``scan_en`` free.

4 What is left
==============

The partition's input paths (the hold delay under the derates), the
feedthrough's delay, buffers on the nets that cross the columns, buffer
trees on ``scan_en`` and ``test_mode``, the first configuration row's
clock arrival and the trunk wire below M6. The top was placed and routed
before the RTL change of run R14, so its partition views are of the
earlier partition RTL.
