.. ======================================================================
.. R21-top-skew-room-and-routed-hold.rst
.. The top's tree with room to balance, hold repaired once routed
.. ======================================================================

=======================================================
R21 The top's tree with room to balance, routed hold
=======================================================

1 Cause
=======

Run R20's top tree, built with a skew limit of 40 ps, put the registers at
a mean of 732.6 ps when finished (813.5 ps as built), 130 ps later than in
run R19, and padded every branch with delay chains. The tree builder's
message (run R20, section 4) said that the limit left it no room. With a
limit of 80 ps the finished top of a trial build missed hold by 14.2 ps,
because after routing its registers came 37 ps ahead of the partitions'.

2 Fix
=====

- The top's skew limit is 80 ps (commit 15dc662), under the 120 ps that
  the specification allows across the block.
- The top's finish stage runs one round of repair on extracted wires,
  which reroutes the nets that it changes, before fill.

3 Results
=========

Built with 8 threads from commit 15dc662 on run R20's partition views;
the figures equal those of the trial build in a separate folder.

===============================================  ===============  ===============
top figure, flow                                 R20              R21
===============================================  ===============  ===============
WNS placed (ps)                                  -67.8            -67.8
WNS after the tree (ps)                          -348.1           -265.1
WNS / TNS finished (ps / ns)                     -314.7 / -362.3  -227.0 / -337.4
hold finished (ps), function / shift             -0.6 / -0.1      -0.1 / +2.7
register latency finished, min/mean/max (ps)     694.4 / 732.6 /  585.9 / 615.7 /
                                                 755.2            643.1
partition clock pins, mean (ps)                  463.0            364.9
partition registers, mean (ps)                   750.3            652.2
spread over registers and partitions (ps)        76.7             89.1
port registers over 30 ps from their mean        0                0
failing registers, ``u_dispatch`` / ``u_xbar``   85 / 1,022       80 / 3,092
global-route overflow / router DRC               5 / 0            14 / 0
trunk off M6-M7 away from pins (um)              0.9              3.2
SLVT share                                       16.6%            15.1%
cells finished                                   154,979          170,589
===============================================  ===============  ===============

The round on extracted wires found 5,686 setup and 506 hold endpoints,
inserted 6,711 hold buffers and 1,916 others, rerouted 11,463 nets and
ended with no router marker:

::

    [INFO RCX-0910] Routed: setup slack -226.993, total -231487.479, hold slack -14.186, pins at or over limits 4337.
    [INFO RCX-0911] Round 1 kept: setup slack -226.994, total -342341.307, hold slack -0.093, pins at or over limits 3760.

Hold was bought with setup on the partitions' paths: more ``u_xbar``
registers miss (3,092 against 1,022), by less. The worst setup path is
unchanged by the round.

The top's sign-off ran without DRC, with ``-j 4``. Its first part was
stopped by the machine's memory after 20 minutes (the sign-off command
held 28.6 GB while CI ran beside it); its finished checks passed: lock,
size, structure (7 of 7), design, equivalence (6 of 6), bench (11 of 11),
coverage, rtl (6 of 6), placement and crossings (9 of 9). The second part
ran the rest alone; these had reported when this record was written:

::

    PASS gatesim 14 of 14, mutants 2 of 2, parasitics 3 of 3, corners 11 of 11
    setup/func/SS        -234.5 ps  eng6_tvalid to u_chan6/eng_tvalid; 5,344 of 51,666 endpoints miss
    setup/func/TT         -69.9 ps  eng5_tdata[70] to u_chan5/eng_tdata[70]; 708 endpoints
    setup/func/FF          -4.2 ps  the same; 5 endpoints
    output_setup/func/SS  -45.3 ps  u_chan1/scan_out[3] to scan_out[7]; 6 endpoints
    min_period/func/SS    -45.1 ps  u_chan0/clk; all 8 partition clock pins
    slew/func/SS          3,417 pins over (2,658 TT, 2,370 FF), worst _076104_/A 360 ps
    hold                  met at every corner (31 of 36 slack items pass)

Clocks, sdc, constrained, exceptions, power, IR, LVS, grid, routing,
macros and levels had not reported, and count as not run for this
layout. Flat timing on these sign-off outputs (``make flat-timing``):

::

    flat-slow-func-setup  -267.0 ps, TNS -744.2 ns  eng6_tvalid into u_chan6 u_ingress.queue_count[1]
    flat-slow-func-hold     -5.6 ps  mesh flit outputs (u_xbar.u_dat_lane flit_q to msh0_dat_flit)
    flat-fast-func-setup   -29.1 ps  eng5_tdata[70] into u_chan5 u_ingress entries
    flat-fast-func-hold    -17.2 ps  msh0_dat_flit[261]
    shift mode: setup met, hold as in function mode; the case (20 ns on one path) fails as it must

The design report on the final layouts: partition skew 43.4 ps over
25,279 sinks (limit 60), SLVT 14.2% and 15.1%, channels 10.8 um, the
top's skew across the block 243.1 ps by its measure (limit 120), and
trunk wire off its layers of 7.4 um in the partition and 2.5 um at the
top. The scan shift passed through all 4 and 33 chains of the final
netlists, and both routed netlists were proved equal to the placed ones.

4 What is left
==============

- Setup at the top (-234.5 ps in sign-off) and flat (-267.0 ps), on the
  engine ports through column A's feedthrough and the paths between the
  top and the partitions; the minimum period at the partitions' clock
  pins (-45.1 ps), which the partition's view states.
- Hold flat on the mesh flit outputs (-17.2 ps at the fast corner).
- Transition behind the feedthrough (3,417 pins at the top).
- The top's DRC, and the checks of this sign-off that had not reported.
- The delay chains of the top's tree (run R20), which a limit of 80 ps
  shortened but did not remove.
