.. ======================================================================
.. R29-partition-route-repair.rst
.. Partition setup repair on global routes, feedthrough trials
.. ======================================================================

============================================================
R29 Partition setup repair on global routes and M6 stretches
============================================================

1 Cause
=======

Run R29 built the partition with the output loads of commit d3455f1 and
run R27's flow. Run R27's sign-off had left three classes open:

::

    setup/func/SS         -0.080386 ns, u_staging.u_bank0.u_lower.u_macro/rd_out[93]
                          to u_staging.u_check0.syndrome_q[11]; 812 of 51840 endpoints miss
    output_setup/func/SS  -0.013173 ns, thru_fwd_in[50] to thru_fwd_out[50]; 11 of 802
    slew/func/SS          1483 pins over, 1083 of them feedthrough repeater inputs

The first build of run R29 met setup within 4.9 ps after the clock tree,
on placement estimates, and missed it by 120.4 ps (TNS -14.9 ns) on its
global routes. The worst paths were the drains into the first staging
bank's macros and the reads out of them. The bank's write entries lie on
the far side of the lower macro, towards the assembly, so each drain and
each read crosses a macro, and the drivers placed for the estimates met
29 to 38 fF of routed wire with edges of 190 to 250 ps. The stage
repaired only the test controls and hold on those routes.

Every feedthrough stretch carries about 120 um of M6 between repeaters.
In run R27's sign-off extraction, coupling to the neighbouring bits was
27.4 of the 35.7 fF on thru_fwd_repeater50_2_out, and the stretches'
input edges came out at 60 to 160 ps. The bits that missed the 250 ps
bound were those whose stretch the router had sent up and down on M5,
up to 73 um of M5 and 98 vias on a span of 123 um.

2 Trials
========

Each trial below was judged on the route stage's detailed routes,
extracted with the flow's rules, or stopped at global routing. The table
gives the slow corner with the long-life derates.

=====================================================  ==========  ===========  ===========  ==========
trial                                                  clk WNS     bound        pins over    overflow
=====================================================  ==========  ===========  ===========  ==========
first build                                            -68.9 ps    -26.5 ps     1,809        13
regions for the bank entries and checks                --          --           --           177,861
stretches of 90 um, M6 spacing rule                    --          --           --           348
stretches of 110 um, M6 spacing rule                   --          --           --           361
stretches of 110 um, evened out                        -93.6 ps    -63.4 ps     1,919        0
setup repair on global routes                          -33.0 ps    -72.4 ps     1,458        13
the same, level stretches held to M6                   -53.1 ps    -6.9 ps      1,618        11
=====================================================  ==========  ===========  ===========  ==========

The regions held each bank's entries and check registers in the pin
channel between its data macros. The clock tree stage then started 355 ps
short, since the macros' clock buffers stood 40 to 60 um from their pins,
and its repair added 11,229 cells and took SLVT to 23.4% before global
routing overflowed. The spacing rule kept every other M6 track beside a
feedthrough bit free, and overflowed in the channel between the first
staging pair (x 100 to 140 um, y 20 to 60 um). Evened out, the shortest
reach planner put repeaters in the channels of both staging pairs and
left a last stretch of 98 um onto the 9 fF port loads, so 377 output
ports joined the slew misses.

3 Fix
=====

The route stage repairs setup on the global routes, ahead of the hold
repair, and holds the feedthrough stretches after the climb to M6, so
that only the ways into the repeater pins leave it. The ECO stage then
closed its round on the routed database:

::

    func   slow   before       -53.1     -1.914       12.9      0.000
    func   slow   after         -6.9     -0.026       12.9      0.000
    func   fast   after         47.5      0.000        6.1      0.000

4 Sign-off
==========

Sign-off's slack and electrical checks ran on the finished layout with
--only. The table below sets them against run R27's whole sign-off.

======================================  =====================  =====================
figure                                  R27                    R29
======================================  =====================  =====================
setup, clk paths                        -80.4 ps, 812 ends     -0.4 ps, 3 ends
feedthrough bound                       -13.2 ps, 11 bits      -14.3 ps, 12 bits
hold, worst corner                      met                    +4.9 ps (fast)
pins over 60 ps, slow                   1,483                  1,491
pins over 60 ps, typical / fast         1,231 / 1,140          1,323 / 1,276
feedthrough repeater inputs over        1,083                  1,099
inputs without a port buffer            0                      1 (job_valid)
======================================  =====================  =====================

The three clk ends that still miss are u_assembly.head_info[84] and two
syndrome registers of the second check, by 0.4 ps at most.

5 What is left
==============

The feedthrough's bound and its repeaters' edges are held by the wire of
the stretches, and the two limits pull against each other. A stretch
short enough for 60 ps takes more repeaters than the bound allows at the
coupling of a dense M6 bus, and each remedy that lowered the coupling or
added repeater columns overflowed global routing beside the first
staging pair. The clock tree stage's repair of this layout took the
buffer off job_valid, so the port buffer check fails. A buffer put back
on the global routes left the ECO stage's round with 415 router
violations, and the round was undone (-44.9 ps). Put back before global
routing, the round was undone again (-29.9 ps), so neither is in this run
and sign-off did not judge them. The whole sign-off and the top were not
run on this layout.
