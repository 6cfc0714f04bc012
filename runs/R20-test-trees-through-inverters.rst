.. ======================================================================
.. R20-test-trees-through-inverters.rst
.. Queue bounds after reset, test trees through inverters, whole sign-off
.. ======================================================================

=====================================================================
R20 Queue bounds after reset, test trees through inverters, sign-off
=====================================================================

1 Cause
=======

Run R19's top sign-off failed its gate-level simulation on every test, on
both netlists and from every start:

::

    %Error: rsr_assembly.v:704: Assertion failed in otley_rsr_tb.dut.u_u_chan1.u_assembly

The top's runs hold the partition as RTL. Sign-off starts them from
random states and from all ones. The reset synchronizer takes both edges
as data and the row reset registers follow it, so the partitions' reset
reads released for the first cycles, and the assembly's CRC-queue bound
(``crc_count <= STREAM_CONTEXTS + 1``) was judged on a counter that had
not yet been reset. The partition's own gate-level runs hold no
assertion, and its RTL bench starts from zeros, so neither had shown it.
The record-queue bound in the assembly and the arrival bound in the
injector had the same guard.

Run R19's partition kept 111 test-enable pins of the copied clock gates
at up to 359 ps of transition in sign-off. ``test_mode`` reaches them
through a synthesized inverter and a second inverter from repair:

::

    test_mode tree   rebuffer5448   BUFx8_ASAP7_75t_R   fanout 3
                     _098740_       INVx1_ASAP7_75t_L   fanout 3  (synthesis)
                     rebuffer87341  INVx1_ASAP7_75t_L   fanout 2  (repair)
                     rebuffer5501   BUFx3_ASAP7_75t_R   fanout 2
                     rebuffer5494   BUFx8_ASAP7_75t_R   fanout 18
                     rebuffer5502   BUFx8_ASAP7_75t_R   fanout 18 -> u_staging.u_bank0 ... u_icg/SE, 302 ps

The flow's rebuild of the test-control trees followed buffers only, so
it held every net behind the first inverter.

2 Fix
=====

- The three bounds are judged only once a simulation-only flag has seen
  the first reset cycle (commit d253543). Synthesis defines SYNTHESIS,
  and the partition's synthesized netlist is byte for byte the same.
- The test-control rebuild follows inverters as well as buffers (commit
  cb53419): 4,641 nets against 4,373.

3 Results
=========

The partition and the top were built with 8 threads from commit cb53419.
The partition's routed DEF equals that of the same stages built first in
a separate folder. Flow figures at the slow corner with the long-life
derates, hold at the fast corner.

===============================================  ===============  ===============
partition figure                                 R19              R20
===============================================  ===============  ===============
WNS after the tree, flow (ps)                    -51.4            -51.4
WNS / TNS finished, flow (ps / ns)               -64.6 / -18.8    -61.3 / -15.6
WNS finished, shift mode (ps)                    -64.6            -54.9
hold finished, flow (ps)                         -0.3             -0.3
transition lines in the flow's report            1,312            1,255
test enables over 60 ps in the flow's report     46               0
register latency finished, min/mean/max (ps)     287.0 / 303.0 /  287.4 / 303.8 /
                                                 330.2            333.0
register spread finished (ps)                    43.2             45.5
port registers over 30 ps from their mean        0                0
global-route overflow / router DRC               0 / 0            0 / 0
detailed route (minutes, 8 threads)              8                13
===============================================  ===============  ===============

===============================================  ===============  ===============
top figure                                       R19              R20
===============================================  ===============  ===============
WNS placed, flow (ps)                            -71.1            -67.8
WNS after the tree, flow (ps)                    --               -348.1
WNS / TNS finished, flow (ps / ns)               -285.6 / -220.6  -314.7 / -362.3
hold finished, flow (ps)                         +1.6             -0.6
global-route overflow / router DRC               1 / 0            5 / 0
register latency finished, mean (ps)             602.2            732.6
partition clock pins, mean (ps)                  330.7            463.0
partition insertion from its view (ps)           284.8            287.2
spread over registers and partitions (ps)        75.2             76.7
port registers over 30 ps from their mean        155              0
failing registers, ``u_dispatch`` / ``u_xbar``   76 / 609         85 / 1,022
trunk off M6-M7 away from pins (um)              12.9             0.9
SLVT share                                       16.7%            16.6%
cells finished                                   154,361          154,979
===============================================  ===============  ===============

The partition's whole sign-off (``signoff run`` with ``-j 4 --record``,
57 minutes, on the layout of commit cb53419) passed 25 checks, DRC, LVS,
equivalence, rtl, crossings, gate-level simulation (14 of 14), mutants,
coverage, bench, IR, power and routing among them. Slack and electrical
stayed open, and clocks failed only on its pending row, which had nothing
left to fail and was removed afterwards, so the verdict was SIGNOFF FAIL:

::

    output_setup/func/SS  -58.8 ps  thru_fwd_in[27] to thru_fwd_out[27]; 375 of 802 endpoints miss
    setup/func/SS         -54.5 ps  eng_tvalid to u_ingress.queue_count[1]; 376 of 51,668 endpoints miss
    output_setup/func/TT  -24.9 ps (120 endpoints)   output_setup/func/FF  -6.4 ps (11 endpoints)
    hold/func/FF          -1.7 ps  u_staging.u_bank0 entry_word[86] QN to SI; 2 endpoints, both modes
    slew/func/SS          1,346 pins over (914 TT, 808 FF), worst load_slew104186/A 139.7 ps
    clocks                10 of 11 items; the eleventh is the pending row
    power                 93.1 mW

Against run R19's whole run the slow-corner setup rose from -52.4 to
-54.5 ps and the feedthrough bound from -68.8 to -58.8 ps, hold from
-2.0 to -1.7 ps, and the slow corner's transition misses fell from 1,502
to 1,346 pins; no test enable of a clock gate is among them.
runs/signoff.csv now holds this run's figures.

The top's tree came out 130 ps deeper on nearly the same views: the tree
builder reported paths of 18 to 29 buffers (latency 456.5 to 794.5 ps as
built). A trace of the tree on the database after the tree stage shows
delay chains on every branch: each of the 6,479 sinks of the root's tree
(leaf buffers' loads, clock gates and the eight partition pins) lies
behind at least five buffers of fanout 2 within 6 um of the one before.
``u_chan5/clk`` is reached over 9 cells from the port, by way of the
die's centre, to (554, 268) um, and then 10 BUFx12f cells between x = 502
and 508 um; ``u_chan0/clk`` ends with four at (170 to 172, 8) um. The
registers are balanced to the pins plus the partitions' 287 ps, so the
chains on the pins' branches set the registers' latency too. Their delay
was not measured cell by cell here. The chains, and the cause of them in
the tree builder, are the lead for the next pass: every path between the
top and the partitions loses about a sixth of the latency that they add.

4 Trial: the top's skew limit
=============================

The tree builder's own message at the top's tree stage says that the
40 ps limit leaves no room:

::

    [INFO CTS-0911] The tree is balanced: 68 ps are kept back for what cells, legalizing
    and routing may add to a tree with skew on purpose (they mostly add less), which takes
    up the limit of 40 ps. A limit of about 81 ps leaves room.

The tree stage alone, on R20's placed top, gave the same tree for limits
of 60, 80 and 100 ps (paths of 13 to 25 buffers, registers 691.6 / 710.2
/ 741.5 ps as built, against 785.8 / 813.5 / 830.1 ps at 40). The whole
top at 80 ps, built in a separate folder to the finished stage:

===============================================  ===============  ===============
top figure, finished, flow                       limit 40 ps      limit 80 ps
                                                 (R20)            (trial)
===============================================  ===============  ===============
WNS after the tree (ps)                          -348.1           -265.1
WNS / TNS (ps / ns)                              -314.7 / -362.3  -227.0 / -227.3
hold (ps)                                        -0.6             -14.2
register latency, mean (ps)                      732.6            615.4
partition registers, mean (ps)                   750.3            652.2
spread over registers and partitions (ps)        76.7             89.1
port registers over 30 ps from their mean        0                0
global-route overflow / router DRC               5 / 0            14 / 0
===============================================  ===============  ===============

Setup gained 88 ps, but after routing the top's registers came 37 ps
ahead of the partitions' on average (they were level after the tree),
and hold missed by 14.2 ps. The top's finish stage then ran no repair on
extracted wires. Run R21 takes the limit of 80 ps with one such round.

5 Rejected
==========

An earlier trial that followed inverters and, as well, placed the
feedthrough's repeaters closer (reach 90 um, climb 75 um) overflowed
global routing by 4,486 (M3 at 201.8, 59.3 um) and was not routed. Only
the inverter part is kept.
