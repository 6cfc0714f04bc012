.. ======================================================================
.. R24-top-grid-eco-stage.rst
.. Top grid widths and drop, the ECO stage, stages by content
.. ======================================================================

==========================================================
R24 Top grid widths and drop, ECO stage, stages by content
==========================================================

1 Cause
=======

The top's DRC of run R22 failed on 3,898 markers of M6.W.2 (M6 at most
0.64 um across). Each via stack of the core grid from the M5 straps to the
1.6 um M8 straps held 20 rows of cuts, so its M6 landing (a via array and
a fill shape beside it) was 1.574 um tall.

The top's static drop of run R22 was 2.99% (20.9 mV) on VDD and 2.32% on
VSS, the same at every partition. The drop analysis draws each partition's
93.1 mW at the middle of each of its 22 pin straps of a rail, and the
nearest M7 strap of the partition grid stood 3.35 um away (u_chan1: VDD
M7 at x = 505.764 um, middle at 509.112 um). The 0.288 um pin strap
carried 4.1 mA over that distance:

::

    M6,505.7640,95.8500,M6,509.1120,95.8500,4.101e-03
    M6,505.7640,95.8500,M7,505.7640,95.8500,3.967e-03

The router's own analyze_power_grid spreads a block's current over all of
its pin shapes and gave 0.13% at the partitions for the same database, so
it cannot judge this. The same command in OpenROAD, on the floorplan's
DEF with the partitions at 93.1 mW and the kit's resistances (the
resistance per length of the kit's RC set times each layer's least width,
M8 and M9 as M7, vias per cut), gave exactly 2.99% and 20.9 mV, so the
grid was judged with it. Top cells are unplaced at the floorplan, which
leaves them out.

Repair on extracted wires was one round inside the top's finish stage,
and none in the partition's. The layout stages, the partition's views and
the GDS were redone by date.

2 Fix
=====

- The core grid's M5-to-M8 stacks take at most 7 rows of cuts, which lands
  M6 and M7 0.534 um tall.
- The floorplan measures every grid shape, merged with the touching
  shapes of its net, across its layer's direction, and fails on one wider
  than the layer's maximum (M4 and M5 0.48 um, M6 and M7 0.64 um, M8 and
  M9 2.0 um), in 1_floorplan.grid.rpt.
- The partition grid's M7 straps stand in pairs, VDD and VSS 0.08 um apart
  (0.368 um between centres), with a pair centred on each partition's
  middle, at the same 10.8 um pitch.
- An ECO stage, flow/LEVEL/eco.tcl, between routing and finish: sizing,
  buffers and hold cells on extracted wires in rounds, each routed again
  (one at the top, up to three in the partition), with a summary of both
  corners and modes before and after.
- Every layout stage, the partition's views and the GDS depend on a stamp
  of their inputs' content, as synthesis does.

3 Grid widths
=============

The floorplan's query on the two grids is shown below, for both rails
together.

=================  ==============  ===============  ================
layer (maximum)    widest, R22     over, R22        widest, this run
=================  ==============  ===============  ================
M4 (0.48 um)       0.024 um        0                0.024 um
M5 (0.48 um)       0.120 um        0                0.120 um
M6 (0.64 um)       1.574 um        7,067            0.534 um
M7 (0.64 um)       0.288 um        0                0.288 um
M8, M9 (2.0 um)    1.600 um        0                1.600 um
=================  ==============  ===============  ================

The check failed on the grid of run R22 (7,067 groups of 1.574 um), and
the floorplan stopped with the same count when this floorplan was run with
20 rows of cuts. It passes on this grid, at the floorplan and on the
finished database.

4 Static drop
=============

The M7 pair was placed by trials on the floorplan, with the partitions
alone and the M1 and M2 rails left out. Each row is one floorplan.

=====================================================  ========  ========
M7 straps of the partition grid                        VDD (%)   VSS (%)
=====================================================  ========  ========
R22: 0.288 um, VDD and VSS 5.4 um apart                2.99      --
pair 0.288 um, 0.4 um gap, off the middle by 0.144 um  0.70      1.26
pair 0.288 um, 0.4 um gap, centred                     1.05      1.12
pair 0.544 um, 0.2 um gap, centred                     1.72      1.74
pair 0.416 um, 0.2 um gap, centred                     1.39      1.46
pair 0.160 um, 0.08 um gap, centred                    2.17      2.22
pair 0.288 um, 0.08 um gap, centred (taken)            0.70      0.78
=====================================================  ========  ========

Both narrower and wider straps dropped more, which was not looked into
further. The figures of this run's top, with every cell, are below.

==========================================  ========  ========
database, analysis                          VDD (%)   VSS (%)
==========================================  ========  ========
placed, OpenROAD's                          0.70      0.78
finished, OpenROAD's (9.4 GB, 7 min a net)  0.70      0.78
placed, the router's                        0.85      1.37
R22 placed, the router's                    0.79      1.19
==========================================  ========  ========

The worst point of OpenROAD's analysis stays at the partitions. The
router's worst lies in the crossbar strip's cells (758.5, 163.4 um), and
rose from 0.79% to 0.85% because the stacks from M5 to M8 have fewer cuts.

Sign-off's ir check then ran once on this top (``--only ir``, 33 minutes,
9.7 GB at its peak) and on the partition's baseline layout (16.5 minutes,
2.9 GB):

::

    otley_rsr  PASS drop/VDD 1.0433 % (at most 2.4), 7.3 mV at clkbuf_leaf_25_clk (2.862, 415.53)
               PASS drop/VSS 0.66586 % (at most 2.4), 4.66 mV at clkbuf_8_6_0_clk (507.384, 398.52)
    rsr_channel PASS ir, 0.55 % (3.8 mV)

Run with ``--only``, the top's check found no power for the hardened
partitions and took all eight at 0 W (power/instances.tsv), so its figures
cover the top's own cells alone. The partitions' share rests on OpenROAD's
analysis above (0.70% and 0.78%). The cells' worst point, at the west
edge of the die, reads 1.04% where run R22 read 0.70% for the worst cell
with the partitions loaded, because the M5-to-M8 stacks lost 13 of their
20 rows of cuts. Both levels together come to about 1.6% (1.04% and
0.55%) against 3%, with the top's partitions and cells not yet judged
together by sign-off.

5 ECO stage
===========

Each figure below is on freshly extracted wires, setup at the slow corner
and hold at the fast one, in function mode. Shift mode reads the same
hold and has no setup miss.

==============================  =================  =================  =================
figure, three rounds            top, this run      top, R22 route     partition, base
==============================  =================  =================  =================
setup WNS before / after (ps)   -292.6 / -293.2    -231.9 / -232.1    -54.9 / -54.7
setup TNS before / after (ns)   -218.4 / -329.5    -239.1 / -400.2    -14.0 / -13.7
hold WNS before / after (ps)    -11.1 / +5.0       -11.7 / +2.9       -0.3 / +6.0
fast setup before / after (ps)  0.0 / -43.5        0.0 / -11.7        -2.5 / -2.3
pins over slew before / after   4,160 / 3,975      3,948 / 3,648      1,255 / 1,256
cells before / after            158,655 / 168,334  161,962 / 171,139  161,700 / 161,719
run time                        3 min              3 min              15 min
==============================  =================  =================  =================

Hold is met at both levels after the stage. With three rounds the top's
repair bought hold with setup on the paths between the blocks, as in run
R21, and its slew repair put up to five buffers into the 10 um channel
behind column A's feedthrough outputs, which cost setup at the fast
corner (eng5_tdata[52] into u_chan5, -38.2 ps). With one round on the
same routed top, the top's stage now ends with slow setup -293.2 ps, TNS
-288.8 ns, fast hold +5.0 ps, fast setup met and 3,995 pins over the slew
limit, in 77 seconds. The partition's first detailed route inside the
repair takes about 6 minutes before any change, and the rounds then gain
little, because its wires are crowded (RCX-0936). A second run without
the planned feedthrough's layer and length limits, which are dont_touch
nets that the repair leaves alone, gave the same figures and the same
6 minutes, so the stage keeps only the clock trunks' layers.

The ECO stage's netlists of both levels were proved equal to the placed
ones (make LEVEL-equiv-route, exit 0, 7 seconds each), and the top's
route check on its ECO database passed 16 of 17 checks, the slow-corner
setup being pending, with no router marker in 4_eco.drc.rpt.

6 This run's top
================

The top was built on this branch from the floorplan to GDS on the
baseline partition's views (byte-equal to those of run R22), finished
after the ECO stage's one round. The drop figures of section 4 were taken
on the same top finished after three rounds, whose grid is the same.

========================================  ===============  ===============
figure                                    R22              this run
========================================  ===============  ===============
WNS placed (ps)                           -67.8            -80.8
WNS after the tree (ps)                   -265.1           -287.5
WNS / TNS routed (ps / ns)                -234.4 / -260.4  -291.6 / -243.4
WNS / TNS finished (ps / ns)              -227.0 / -337.4  -289.0 / -278.5
global-route overflow / router DRC        14 / 0           2 / 0
top registers, clk (ps)                   585.9 to 643.1   536.3 to 609.4
cells finished                            170,589          167,207
========================================  ===============  ===============

The grid changed the routing resources that placement sees, and the
placement and tree with it. The worst path is now the dispatcher's input,
dsp_data[2] to u_dispatch.input_push[3] (-291.6 ps): its register is
clocked 106 ps before the mean that the input budget counts from, and the
tree stage's hold repair put four hold cells (338 ps) on the path.

7 Stages by content
===================

Each stage's database, the partition's views and each GDS now depend on
a stamp of their inputs' content and the router's version. The top built
on this branch was then taken through the cases below, with the
partition's views and GDS held as they were.

=============================================  ==============================  =======
change                                         redone                          time
=============================================  ==============================  =======
every tracked file touched                     nothing                         2.2 s
blank line added to scripts/merge_gds.py       the top's GDS                   65 s
comment changed in the top's floorplan.tcl     the floorplan, whose database   9 s
                                               came out the same, so nothing
                                               after it
comment changed back                           the floorplan alone             9 s
=============================================  ==============================  =======

Two floorplans of the top from the same files wrote byte-equal databases.
The GDS merge is not byte-equal from run to run, so a GDS that is merged
again always counts as changed. A build folder made before this change
has no stamps, so make redoes every stage of it once.

8 Not run
=========

- Sign-off's DRC on the top, which takes 1 hour 40 minutes and 40 GB: the
  stacks were checked only by the query of section 3, which knows the
  width rules alone (no spacing, enclosure or area rule of the new vias).
- Sign-off's ir on the top with the partitions' power, which a whole run
  gives.
- The partition's stages under the new rules: its databases are those of
  the baseline, and its ECO stage ran on them with the earlier stages held.
- CI, flat timing, LVS and the rest of sign-off on this top.
