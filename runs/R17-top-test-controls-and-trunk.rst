.. ======================================================================
.. R17-top-test-controls-and-trunk.rst
.. Top test-control buffering, partition trunk and extracted repair
.. ======================================================================

=====================================================
R17 Top test controls, partition trunk and extraction
=====================================================

1 Cause
=======

Run R15 left 3,733 pins over the transition limit at the top, 28 port
registers more than 30 ps from their mean, and setup at -275.3 ps. Five
causes were traced in its databases.

The test controls are held by case analysis in the flow, and a net so held
got no wire in the estimates, so the repair saw it as bare pins:

::

   report_net _039263_    Wire capacitance: 0.00       (case analysis on)
                          Wire capacitance: 347.21 fF  (case analysis off)

This net, an INVx5 at (668.6, 386.4) with 19 loads from x = 6.8 to
718.6 um, slewed 2.74 ns, and ``scan_en`` (and the ``queue_row*`` buffers on
it) 0.7 to 1.27 ns. The partition clock pins shared the register tree's
long branches, for which the builder warned that the branches were built
for 1.6 times their load, and 143 clock pins read over 40 ps. ICGx1 drove
up to 66.7 ps into the roots of its subtrees. The tree's estimates ran
about 76 ps longer than extraction (register mean 699.7 ps estimated,
623.9 ps extracted), so the tree was balanced on the wrong delays and the
first configuration row came out 33 ps early. The repair put RVT x8 to x12f
buffers behind the feedthrough outputs, which took 60.7 ps to pass the
62 ps edge from the partition's view.

2 Fix
=====

The test controls are repaired with the case analysis lifted and the wires
estimated again. The eight partition clock pins get a trunk of their own,
11 BUFx24 cells in the channel between the columns, built ahead of the
register tree. Clock gates take ICGx3. The estimates of the clock tree and
global route stages use the extraction rules. The buffers that drive only
partition pins take LVT BUFx6f (34.2 ps). Hold is repaired again on the
global routes in each mode, and one round of repair on extracted wires
runs with the feedthrough nets held.

3 Results
=========

Figures come from the stage reports, slow corner with the long-life
derates, hold at the fast corner, on the same placement and partition
views as run R15.

================================================  ============  ============
figure                                            R15           R17
================================================  ============  ============
WNS setup, finished (ps)                          -275.3        -240.3
TNS setup, finished (ns)                          -284.5        -342.2
WNS hold, function / shift (ps)                   +4.7 / +4.2   +9.7 / +6.2
global-route overflow                             4             0
router DRC                                        0             0
pins over the transition limit (report lines)     3,733         3,065
of them on clock paths                            304           0
registers min / mean / max (ps)                   575 / 624 /   599 / 616 /
                                                  660           636
partition pins min / mean / max (ps)              319 / 349 /   327 / 334 /
                                                  365           339
spread over registers and partitions (ps)         84.5          37.0
port registers over 30 ps from their mean         28            0
trunk away from pins below M6 (um)                2.7           4.1
cells                                             162,624       165,162
SLVT share                                        17.3%         15.7%
================================================  ============  ============

The remaining slew misses are the feedthrough outputs, which slew 76 ps at
their own pin load in the partition's slow view and cannot be mended at
the top. Hold buffers rose to about 10,400 from about 7,000, because the
hold repair on global routes and on extracted wires also pads endpoints
that already meet hold. TNS grew as 2,048 engine data paths into the
partitions fail, the partition registers now lying 12.1 ps after the
top's register mean. The worst path is ``eng5_tid[6]`` into ``u_chan5``,
310 ps of input delay, 188 ps of feedthrough and 34 ps of buffer.

4 What was not checked
======================

Sign-off's slack, electrical and clocks checks on this layout lost their
slow-corner function session to the machine's memory, so they have no
verdict. At the corners that finished, setup held at +394.7 ps (fast) and
+295.8 ps (typical) and hold at +1.6 ps (fast) in function mode. The
fabric path from ``pending_address[0]`` to ``scan_out[32]`` fell to
-0.5 ps in the flow. Equivalence of the new netlist was not run, and the
layout was built on partition views of the RTL before run R14.

5 Taken back
============

In CI at commit 8683c93 this flow built the top on the partition's
placement views, and global routing failed in the west strip (3,965 nets
across a strip with 2,281 tracks). CI at 263255d, which built the top on
the routed partition instead, failed in the partition's route (run R18,
section 5). The changes were taken back in commit 1dfba36 with those of
run R18 and stay in 386814b.
