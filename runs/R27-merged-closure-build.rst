.. ======================================================================
.. R27-merged-closure-build.rst
.. Both levels built from the revised RTL, flow and constraints
.. ======================================================================

======================================================
R27 Both levels from the revised RTL, flow and budgets
======================================================

1 What was built
================

Both levels were built from synthesis to GDS with 8 threads, from the
RTL with the engine slices, the three-cycle crossbar and the staging bank
arbitration, the boundary budgets derived within one cycle, the partition
loads from run R22's routed top, the top grid of run R24, the ECO stage,
the top's scripted clock trunk of run R26 and the partition's scan hold
repair of run R25. The layouts are those of commit 5957b8c; the commits
after it change documents, records and signoff/pending only.

2 Partition: global route
=========================

The first build stopped at global routing. The clock tree stage had added
2,748 hold cells, and the route could not cross the channel between the
first staging pair:

::

    [WARNING GRT-1285] 2601 nets must cross the edge of the area from
      (122.0, 34.8) to (139.1, 86.1) um, but at these settings the router
      counts 2548 tracks across it ... Macros there:
      u_staging.u_bank0.u_lower.u_macro, u_staging.u_bank0.u_upper.u_macro.
    [ERROR GRT-0116] Global routing finished with congestion.

The record bodies now go to both staging banks, so bank 0 gained the body
wires from the publisher, and that channel had been the tightest spot of
the partition's placement before (124% in run R22). Three changes
followed, each judged at global route:

=====================================================  ==========  ==================
change                                                 overflow    die above 100%
=====================================================  ==========  ==================
first build (16 um pin channels, density 0.70)         2,962       20.6%
pin channels of 20 um, own inputs' minimum 50 ps       1,023       26.2%
pin channels of 24 um, placement density 0.66          7           17.3%
=====================================================  ==========  ==================

The own inputs' minimum delay of 50 ps returned because the slice and
dispatcher registers give it at the top (Otley-RSR specification, section
9.5). The hold cells of the clock tree stage stayed at about 2,700, the
worst of their ends now a scan input in shift mode.

3 Results
=========

The table below gives the flow's figures at the slow corner with the
long-life derates, hold at the fast corner, on extracted wires after the
ECO stage, with run R22 beside them.

======================================  ===================  =====================
figure                                  R22                  R27
======================================  ===================  =====================
partition setup WNS / TNS               -61.3 ps / -15.6 ns  -85.5 ps / -19.6 ns
partition feedthrough bound             -58.8 ps (sign-off)  -7.7 ps (250 ps)
partition hold                          -0.3 ps              +6.1 ps
partition pins over the slew limit      1,346 (sign-off)     1,560
partition registers after the pin       287.4 to 333.0 ps    301.5 to 344.7 ps
partition router DRC                    0                    0
partition outline                       325.3 x 118.8 um     328.8 x 118.8 um
top setup WNS / TNS                     -227.0 ps / -337 ns  -338.4 ps / -1,378 ns
top hold                                -0.1 ps              -2.0 ps
top pins over the slew limit            3,417 (sign-off)     907
top partition clock pins                343.9 to 387.8 ps    273.7 to 279.4 ps
top flip-flops and latches              552.3 to 643.1 ps    456.5 to 609.6 ps
block skew, every register              168.4 ps             167.6 ps
trunk wire off its layers, partition    10.04 um             37.35 um
trunk wire off its layers, top          21.55 um             0.59 um
top global-route overflow after repair  14                   61
top router DRC                          0                    0
======================================  ===================  =====================

The partition's worst paths are reads of the first staging bank into the
check's syndrome registers (-85.5 ps), whose pins now stand 24 um apart,
and the feedthrough bound misses by 7.7 ps on three bits. The partition's
trunk wire off M5 and M6 rose to 37.35 um, mostly M4 jogs on nets under
the clock gates.

The top's worst paths run from the engine pins into the slice registers
(-352.8 ps on eng4_tdata[155]). Each carries about 490 ps of hold cells at
the slow corner:

::

    560.7  clock network delay (propagated)
    310.0  input external delay
     92.2  hold323783/Y (HB3xp67_ASAP7_75t_R)
     90.8  hold344298/Y (HB3xp67_ASAP7_75t_R)
     87.6  hold344299/Y (HB3xp67_ASAP7_75t_R)
     62.5  hold344300/Y (HB2xp67_ASAP7_75t_R)
     42.0  hold323784/Y (HB1xp67_ASAP7_75t_R)
    113.1  hold430347/Y (HB4xp67_ASAP7_75t_R)
    455.4  capture clock network delay
   -352.8  slack (VIOLATED)

The pins' budgets count from the mean clock arrival of about 560 ps, and
the derates' spread on that latency (about 15%, 90 ps) falls on hold as
well as on setup. The clock tree stage found 7,649 hold misses, most at
the slice inputs (worst -174.7 ps at the fast corner), and the cells that
mend them cost three times as much at the slow corner. The slices do
their part only with the latency that the plan gives them (about 180 ps
to the partition pins and the top's registers with the partitions'), and
the scripted trunk reaches the partition pins at about 277 ps and the top
registers at 456 to 610 ps.

4 Sign-off
==========

The partition's whole sign-off ended as below, with 25 checks passing,
DRC, LVS, IR (0.59% on VDD), power (94.1 mW), gate-level simulation,
mutants (26 of 30 and 19 of 20) and coverage among them.

::

    OPEN  slack   setup/func/SS -0.080386 ns, u_staging.u_bank0.u_lower.u_macro/rd_out[93]
                  to u_staging.u_check0.syndrome_q[11]; 812 of 51840 endpoints miss
                  output_setup/func/SS -0.013173 ns, thru_fwd_in[50] to thru_fwd_out[50]
    OPEN  electrical  slew/func/SS: 1483 pins over
    OPEN  goals   bench_accept_beats_per_kcycle: 635 (at least 990)
    SIGNOFF OPEN rsr_channel (not signed off): 25 passed; open: slack, electrical, goals

The top's parasitics, slack and electrical checks ran alone (with
--only). Its goals check, asked for in the same run, could not judge
figures that only the bench and the layout checks measure, and is not a
result.

::

    setup/func/SS -0.33662 ns, eng3_tkeep[25] to g_slice[3].u_slice.output_beat[281]; 5716 of 56978
    output_setup/func/SS -0.079246 ns, flit_q[8] to msh3_req_flit[8]; 730 of 1609
    min_period/func/SS -0.085533 ns, u_chan0/clk; 8 of 8
    hold/func/FF -0.006009 ns, eng4_tdata[172] to g_slice[4].u_slice.output_beat[172]; 10
    slew/func/SS 12674 pins over; worst u_dispatch.g_queue[7]...u_icg_part3/SE 0.443 ns

Flat timing on these outputs gives setup -368.1 ps at the slow corner and
-32.8 ps at the fast corner, and hold -27.7 ps at the slow corner and
-52.5 ps at the fast corner on the mesh flit outputs. Its check counted a
leftover report of its failing case as a miss, and now reads the reports of
the four corners and modes alone.

5 CI on placement views
=======================

CI builds the top on partition views that it writes before the partition
routes. Views from placement gave the partition's clk pin the load of
every register, about 5.6 pF, which the scripted trunk cannot drive: the
top's registers spread by 1,629 ps after its clock tree stage, it added
82,000 hold cells, and its global route failed. An insertion delay written
into those views did not help, since the load stayed. CI now writes the
views from the partition's clock tree stage, with the routed tree's
insertion standing in for the ideal clock, and the top's clock tree then
spreads by 129 ps. The top's stages also hash the partition's views now,
since a floorplan redone with new views came out byte-equal and stopped
the chain before placement.

6 What was not run
==================

The top's whole sign-off was not run (3 h 17 min and 41 GB in run R22),
nor its DRC on the new grid. Sign-off's ir check ran on the top of run
R24, not on this layout.
