.. ======================================================================
.. R30-merged-build-and-signoff.rst
.. Both levels from the changes of runs R28 and R29, with sign-off
.. ======================================================================

========================================================
R30 Both levels from runs R28 and R29, with sign-off
========================================================

1 What was built
================

The partition is run R29's final layout (commit 1311225 with 8 threads),
whose stages the merged tree rebuilds unchanged, since their inputs' content
is the same. The top was built from its floorplan with 8 threads on that
partition's views, with the changes of run R28: leaf trees balanced over
their clock gates, the test enable trees built again, the wide trunk with
its branch leads, hold split between the tree stage and the global routes
with SLVT hold cells, and a top flop ahead of the lockup latch on row 0's
chains. The layouts are those of commit 5f7094d; the commits after it
change documents, records and signoff/pending only.

2 Flow
======

The table gives the flow's figures at the slow corner with the long-life
derates, hold at the fast corner, on extracted wires after the ECO stage,
with run R27 beside them.

======================================  ===================  =====================
figure                                  R27                  R30
======================================  ===================  =====================
partition setup WNS / TNS               -85.5 ps / -19.6 ns  -6.9 ps / -0.026 ns
partition hold                          +6.1 ps              +6.1 ps
partition registers after the pin       301.5 to 344.7 ps    286.6 to 350.6 ps
partition skew, design report           43.2 ps              64.0 ps
partition trunk wire off M5-M6          37.35 um             65.62 um
partition global-route overflow         7                    11
top setup WNS / TNS                     -338.4 ps / -1,378   -148.4 ps / -288 ns
top hold                                -2.0 ps              -11.7 ps
top partition clock pins                273.7 to 279.4 ps    285.0 to 290.4 ps
top flip-flops and latches              456.5 to 609.6 ps    484.3 to 587.6 ps
block skew, every register              167.6 ps             156.6 ps
top trunk wire off M6-M7                0.59 um              0.37 um
top global-route overflow               61                   89
top pins over the slew limit, flow      907                  3,393
router DRC, both levels                 0                    0
======================================  ===================  =====================

The top's ECO stage undid its round, because most of its new cells could
not be routed (RCX-0953), so the routed database stands as the route stage
left it. The top's flow counts 3,393 pins over the slew limit, against 944
in run R28's last build. The route stage repairs only the test control
trees and hold on the global routes, and the ECO round, which was to
repair the rest, would have left 3,549.

3 Sign-off
==========

The partition's whole sign-off ended as below, with 25 checks passing,
DRC, LVS, clocks (latency 279.4 ps, skew 56.3 ps), IR (0.53% on VDD),
power (95.7 mW), gate-level simulation, mutants (26 of 30 and 19 of 20)
and coverage among them. Its figures are in runs/signoff.csv.

::

    OPEN  slack   output_setup/func/SS -0.014329 ns, thru_fwd_in[57] to thru_fwd_out[57]; 12 of 802
                  setup/func/SS -0.00036 ns, u_assembly.write0_valid to u_assembly.head_info[84]; 3 of 51840
    OPEN  electrical  slew/func/SS: 1491 pins over; port_buffers: job_valid
    OPEN  goals   bench_accept_beats_per_kcycle: 635 (at least 990)
    SIGNOFF OPEN rsr_channel (not signed off): 25 passed; open: slack, electrical, goals

The top's parasitics, slack and electrical checks ran with --only, and
its clocks check, asked for in the same run, had not ended when this
record was written.

::

    setup/func/SS -0.15038 ns, msh2_req_crd to u_xbar.u_req_lane.credit_pulse[2]; 5319 of 56978
    setup/func/TT -0.00604 ns; 12 of 56978
    min_period/func/SS -0.001273 ns, u_chan0/clk; 8 of 8
    hold/func/FF -0.015182 ns, ...g_pair.first_q to u_xbar.u_dat_lane.grant_q[8]; 1928 of 56974
    slew/func/SS: 2630 pins over; port_buffers: ahb_haddr[11]

Flat timing on these outputs gives setup -180.3 ps at the slow corner and
meets it at the fast corner, and hold -15.5 ps at the slow corner and
-19.5 ps at the fast corner on the mesh flit outputs. The design reports
give 64.0 ps of skew in the partition and 156.6 ps across the block, and
the trunk reports 65.62 um of trunk wire off its layers in the partition
and 0.37 um at the top.

Sign-off's drc ran alone on run R28's top, whose grid R30 keeps, and
failed only on the pending row otley_rsr:drc, under which nothing failed
(848 of 4,240 windows, 6,666 s); the row was removed.

The scan shift passed through all 33 chains of the top's final netlist
(8,515 cycles, row 0's chains with their new flop) and all 4 of the
partition's. The top's final netlist was proved equal to its placed one.
The same proof of the partition's final netlist ended INCONCLUSIVE, on 177
clock gate copies without a partner, where CI's proof of its routed
(4_route) netlist passed; the cause was not found.

4 What was not run
==================

The top's whole sign-off, its DRC and its IR were not run on this layout,
and ``make signoff`` did not run whole. After this build the partition's
route stage holds its SLVT share after its setup repair (commit 7894a3b),
since CI's build with 4 threads reached 25.8%; R30's layouts were not
built again with it.
