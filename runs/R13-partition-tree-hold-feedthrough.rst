.. ======================================================================
.. R13-partition-tree-hold-feedthrough.rst
.. Partition clock tree, hold repair and feedthrough routing
.. ======================================================================

=========================================================
R13 Partition clock tree, hold repair and feedthrough
=========================================================

1 Cause
=======

The first back-end pass (run R11, commit e45f0c0, on the R08 placement) finished at
-252.1 ps with extracted wires. Four causes were traced in its databases.

The tree was 12 to 16 levels deep. Each stream-context clock gate clocks
435 registers spread over about 225 x 102 um, and the tree builder gave
each of them a subtree of seven levels behind the gate. Every free branch
was then padded with chains of single buffers to match:

::

   137.4 ^ u_assembly.g_context[1].u_context.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   ...   six more levels of the gate's own subtree
   315.5 ^ u_assembly.g_context[1].u_context.half[10]$_DFFE_PP_/CLK

Hold repair took the partition from setup TNS -16.5 to -119 ns. A tree
with the gates as synthesized, built on the R09 placement, gave the hold
misses before any repair: input ports (721 at the slow corner, 731 at the
fast corner), scan inputs (2,714 at the fast corner), macro inputs (506 at
the fast corner) and 35 others. The first pass's shift-mode repair found
322 endpoints that already met hold by 0.8 ps or more, and spent 3,757
buffers to bring them to the 6 ps margin.

The global router sent feedthrough stretches round crowded M6 gcells. The
stretch into ``thru_fwd_repeater82_3`` spans 82 um but was routed with
152.6 um of M5 and 117.3 um of M6, which extracted to 5.9 kOhm and 56 fF:

::

   thru_fwd_repeater82_3/A     60.00  430.18 -370.18 (VIOLATED)

The trunk held 664.5 um of wire on M2 to M4. Of this, 446.3 um lay within
0.5 um of a pin and 218.2 um elsewhere, mostly short jogs on the nets
behind small clock gates.

2 Fix
=====

Clock gates over 64 registers are copied before the tree is built, one copy
for each group of nearby registers, so that every copy drives a short local
tree. This adds 177 copies of 39 gates. Every gate then takes ICGx3, because
ICGx1 slewed 44 to 59 ps into the root of its subtree against the 40 ps
clock limit (449 pins in the trial below). The hold repair may use the
kit's delay cells, which every other repair leaves alone. Each feedthrough
net is held to 1.1 times its pins' span plus 5 um, which both routers keep
to. The trunk report now splits each layer's wire into the part within
0.5 um of a pin and the rest.

3 Results
=========

The figures below are from the stage reports of commit 4465788 (run as
24bf92f with the changes above), on the R09 placement, with 4 threads. The trial had the same
changes but kept ICGx1. The first pass ran on the R08 placement, so its
figures are given for comparison only. Slack after the tree is on placement
estimates, at global route on global routes, and finished on extracted
wires. Hold is the worse of the two corners.

==============================  ================  ================  ================
figure                          first pass        trial             R13
==============================  ================  ================  ================
tree levels                     12 to 16          10 to 12          10 to 11
tree latency (ps)               346.5 to 391.1    294.8 to 327.1    281.8 to 310.3
registers, finished (ps)        363.7 to 442.5    307.4 to 359.8    295.4 to 340.7
register spread (ps)            78.8              52.4              45.3
SRAM clock pins (ps)            401.7 to 427.3    341.7 to 352.1    316.9 to 340.7
hold buffers, function mode     10,504            4,220             2,359
hold buffers, shift mode        3,757             669               488
utilization after the tree      81.3%             79.3%             78.9%
WNS after the tree (ps)         -244.3            -264.2            -220.2
TNS after the tree (ns)         -119.0            -84.4             -71.7
WNS at global route (ps)        -342.2            -280.4            -208.2
TNS at global route (ns)        -158.0            -124.3            -77.3
gcell edges over capacity       10                20                1
router DRC                      4                 4                 4
WNS finished (ps)               -252.1            -269.2            -210.7
TNS finished (ns)               -145.9            -105.4            -75.3
hold finished (ps)              -1.9              +5.8              +4.4
feedthrough bound slack (ps)    -210.6            -36.9             -37.0
pins over transition limit      2,587             2,061             1,228
feedthrough pins over limit     1,041             670               708
worst feedthrough slew (ps)     430.2             100.7             93.4
trunk wire M2 to M4 (um)        664.5             263.9             207.7
trunk wire M2 to M4 off pins    218.2             3.5               0.6
detailed route (minutes)        about 50          10                9
==============================  ================  ================  ================

The hold buffers are those of the hold repair in each mode. The setup
repair added 101, 166 and 105 more. The four router violations are M4 spacing between abutting SRAM
obstructions and come from the floorplan. The port registers stay within
30 ps of their mean at every stage. Outside the ingress, the worst
finished slack is -49.9 ps (staging).

4 What is left
==============

Setup is now set by the input ports. In the trial, 728 of the 849
endpoints that failed after the tree were input-port paths that carry hold
cells, and they held 91 ns of the TNS. In R13 the ingress holds 690 of the
888 failing registers. With a minimum input delay of 0 ps and the tree's
mean arrival as reference, the derates cost these paths about 0.16 times
the insertion delay at each corner. Hold at the fast corner then needs
about 45 to 50 ps of delay on them, which is 120 ps or more at the slow
corner, while setup leaves them about 50 to 75 ps inside the partition.
This is one such path of the trial after the tree:

::

   863.8 v input external delay
   990.2 v hold349328/Y (HB4xp67_ASAP7_75t_R)
  1190.6 v hold349295/Y (HB4xp67_ASAP7_75t_R)
  1190.7 v u_ingress.lookup_tid[2]$_DFF_P_/D
  -275.1   slack (VIOLATED)

Both checks can be met together only with a tree of about half the
present insertion delay, because the port registers must stay within 30 ps
of the mean of all registers. The tree builder's own options moved its
latency by 15 ps at most. A trunk built from eight taps, with the builder
used only below them, spread the registers over 232 ps and was dropped.

The feedthrough misses its 185 ps bound by 37 ps, and this bound is also
the worst path of shift mode. The feedthrough's slew violations lie on the
first stretch, which climbs on M5 over its 100 um reach, and on the last,
which runs up to 115 um to the output pin. Their extracted wire gives 60 to
93 ps, so the planned reaches are too long for the limit. 220 register
clock pins slew 41 to 86 ps once the leaf nets are routed, against 30.8 ps
planned. The test enables of the gate copies (87 pins) and the scan enable
(21 pins) are held constant in both modes but still break the limit. No
repair on extracted wires was run.


5 Sign-off
==========

Sign-off's slack and electrical checks were run on the R13 layout with
three jobs (``--only slack,electrical``), and both failed. Hold passed in
both modes at every corner, by 4.6 ps at the fast corner and 29.9 ps at the
slow corner. The other lines are given below.

::

   fail setup/func/SS: -0.21624 ns (at least 0), job_valid to u_ingress.ready_q$_DFF_P_/D;
        872 of 51342 endpoints miss, by 73.62 ns in all
   fail output_setup/func/SS: -0.04128 ns (at least 0), thru_fwd_in[59] to thru_fwd_out[59];
        377 of 802 endpoints miss, by 6.642 ns in all
   fail slew/func/SS: 1630 pins over; worst u_staging.u_bank1.g_entry[0].u_gate.u_icg_part4/SE
        0.4431 ns (at most 0.06)

The worst slews are the test enables of the gate copies, which the flow's
own report put at 346 ps after finishing. The lock, function,
layout and remaining timing checks were not run.
