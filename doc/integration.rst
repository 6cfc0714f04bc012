.. ======================================================================
.. integration.rst
.. What chip integration needs to place and time the block
.. ======================================================================

===============================
Otley-RSR integration notes
===============================

1 The block
===========

Otley-RSR is the result stash router of one offload complex, and the SoC holds
one for each of its two complexes. It is delivered as the hard block
``otley_rsr``, which holds the partition ``rsr_channel`` eight times. The
ports, formats, registers and the rules that the dispatcher, the engines, the
mesh and software must keep are defined in the Otley-RSR interface
specification. The floorplan, clocking and budgets are derived in the
Otley-RSR specification.

The physical data of the block are listed below, from the layouts of run
R31. The block's outline follows from the partitions at 62% utilization,
so it changes with each build.

===========================  ======================================================
item                         value
===========================  ======================================================
outline ``otley_rsr``        793.8 x 529.2 um, placed as drawn (``R0``)
outline ``rsr_channel``      328.8 x 118.8 um
signal layers                M1 to M7 at the top, M1 to M6 in the partitions
power layers                 M8 and M9, with ``VDD`` and ``VSS`` pins on M9
pin layers                   M4 on the west and east edges, M5 on the north and south
SRAMs                        64, of 256x64, 256x128 and 256x34 words
===========================  ======================================================

No SoC wire may cross the block, because its M8 and M9 carry its power mesh
and M7 its clock trunks and the partitions' supply straps.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` builds the views of both levels from their final layout
databases into ``build/handoff/``. Each file is named after its level, and the
views are listed below.

+----------------------------+-----------+-------------+--------------------------------------------+
| file                       | corner    | mode        | content                                    |
+============================+===========+=============+============================================+
| ``LEVEL.gds``              | --        | --          | layout merged with the cells' and the      |
|                            |           |             | partitions' layouts, as sign-off reads it  |
+----------------------------+-----------+-------------+--------------------------------------------+
| ``LEVEL.lef``              | --        | --          | abstract with pins, power pins and         |
|                            |           |             | blockages                                  |
+----------------------------+-----------+-------------+--------------------------------------------+
| ``LEVEL_slow.lib``         | SS, 0.63  | ``func``    | timing view for setup and hold             |
|                            | V, 100 C  |             |                                            |
+----------------------------+-----------+-------------+--------------------------------------------+
| ``LEVEL_fast.lib``         | FF, 0.77  | ``func``    | timing view for hold                       |
|                            | V, 0 C    |             |                                            |
+----------------------------+-----------+-------------+--------------------------------------------+
| ``LEVEL.v``                | --        | every mode  | final netlist without taps, fill and       |
|                            |           |             | decaps                                     |
+----------------------------+-----------+-------------+--------------------------------------------+
| ``LEVEL_physical.v``       | --        | every mode  | final netlist with taps, fill and decaps   |
+----------------------------+-----------+-------------+--------------------------------------------+
| ``LEVEL_slow.spef``,       | SS, FF    | every mode  | parasitics of the level's own nets         |
| ``LEVEL_fast.spef``        |           |             |                                            |
+----------------------------+-----------+-------------+--------------------------------------------+
| ``LEVEL_func.sdc``,        | SS, FF    | ``func``,   | constraints of each mode with the          |
| ``LEVEL_shift.sdc``        |           | ``shift``   | long-life set-up                           |
+----------------------------+-----------+-------------+--------------------------------------------+
| ``LEVEL_clock_trunk.rpt``  | --        | --          | clock trunk wire by layer on the final     |
|                            |           |             | database                                   |
+----------------------------+-----------+-------------+--------------------------------------------+
| ``longlife/``              | SS, FF    | every mode  | the long-life set-up (section 5)           |
+----------------------------+-----------+-------------+--------------------------------------------+
| ``manifest.txt``           | --        | --          | size, checksum, commit, run and source of  |
|                            |           |             | every view                                 |
+----------------------------+-----------+-------------+--------------------------------------------+

The top's netlist instantiates ``rsr_channel`` as a block, and the
partition's netlist defines it, so the two netlists together make the whole
design. Each SPEF holds its own level's nets only, and the partition's is read
once for each of the eight instances. The kit has one set of extraction rules,
so the slow and fast SPEF of a level hold the same extraction.

The partition's abstract and timing views are those that the top was built
and signed off on, copied from ``build/rsr_channel/views``, and the manifest
says so. The top's timing views are written one corner a session, from its
functional constraints without input drivers, because a driver on the clock
port would be counted into every arc. The typical views that sign-off also
reads are not handed over.

The SDC files are written from the final database with both corners loaded,
as the flow reads them. They hold the clocks, budgets, exceptions, derates and
transition limits as plain commands, and their driving cells name no library,
so a session of either corner reads them. Port delays refer to the register nearest
the mean clock arrival (``-reference_pin``), so that every budget counts from
that mean.

The kit ships its SRAMs as abstracts without a layout. Their cells in both
GDS files are empty, and a tape-out GDS must place real layouts there.

2.2 Manifest and folder check
-----------------------------

``manifest.txt`` lists every view with its size in bytes, its SHA-256, the
commit (``git describe --always --dirty``), the run that wrote it (the make
variable ``RUN``, by default the commit) and its source. Each view keeps the
commit and run of the make call that last wrote it. ``make handoff`` ends with
a check of the folder, which fails when a view is not listed or missing, when
a size or checksum differs from the manifest, and when any other file is
present. ``make handoff-check-case`` shows the check failing on a missing
view, a wrong checksum and a stray file.

The clock trunk report is written by ``scripts/clock_trunk_report.tcl``, which
the make variable ``CLOCK_TRUNK_REPORT`` names. A report that finds trunk wire
off its layers stops the hand-off unless ``signoff/pending`` lists its key
(``trunk-layers-LEVEL``).

2.3 Hand-off run
----------------

``make handoff`` has not been run on the layouts of runs R31, R33 and R35,
whose RTL differs from run R30's, so the views below are those of run R30 and do not
match the present RTL. It was run with 2 threads on the final layouts of run
R30, from commit 671b1a8 into the build folder of that run. It wrote 26 views of
2,125,557,927 bytes in all, and the folder check passed. Both trunk reports
failed and are listed (section 8): 65.62 um of the partition's trunk lies off
M5 and M6, in 201 of 1,132 nets, and 0.37 um of the top's off M6 and M7, in 2
of 2,704 nets. The views were not read back into a session, and no DRC or LVS
was run on the handed-over GDS files of run R30.

The first hand-off run, below, was made on the layouts of run R22.
``make handoff`` was run with 4 threads on the final layouts of run R22, from
commit 74e9f93 into an empty folder. The clock trunk report script was not yet
in the repository, and the run named a copy of it through
``CLOCK_TRUNK_REPORT``. It took 1 minute 17 seconds and wrote 26 views of
1,965,518,939 bytes in all, with a manifest of 5,229 bytes, and the folder check
passed. A second call found every view up to date and ran the check alone, in
3 seconds. Both trunk reports failed and are listed (section 8): 10.04 um of
the partition's trunk lies off M5 and M6 beyond the via landings, in 54 of
1,072 nets, and 21.55 um of the top's off M6 and M7, in 17 of 775 nets.

Two sessions of the layout tool then read both abstracts, the timing views of
one corner each, and the top's netlist, SPEF and functional SDC without error.
The worst slacks below compare them with sign-off of run R22.

======  ===============  ===============  ================  ================
corner  setup, views     setup, sign-off  hold, views       hold, sign-off
======  ===============  ===============  ================  ================
slow    -232.5 ps        -234.5 ps        +22.8 ps          --
fast    -3.5 ps          -4.2 ps          +2.7 ps           +5.2 ps
======  ===============  ===============  ================  ================

No DRC or LVS was run on the handed-over GDS files, whose layouts sign-off
judged in run R22.

3 Pins
======

The block's pins are listed below by edge. A budget is the delay outside the
block, counted from the mean clock arrival at the block's port registers. Every
budget has a minimum of 0 ps, so hold closes without credit from the outside.
Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as
loaded with 4 fF.

+-------+----------------------------------------+-------------+----------+----------+
| edge  | ports                                  | clock       | in (ps)  | out (ps) |
+=======+========================================+=============+==========+==========+
| west  | ``engN_tvalid``, ``tdata``, ``tkeep``, | ``clk``     | 310      | 310      |
|       | ``tid``, ``tlast``, ``engN_tready``,   |             |          |          |
|       | at the height of row N div 2           |             |          |          |
+-------+----------------------------------------+-------------+----------+----------+
| west  | ``dsp_valid``, ``dsp_data``,           | ``clk``     | 310      | 310      |
|       | ``dsp_ready``, between rows 1 and 2    |             |          |          |
+-------+----------------------------------------+-------------+----------+----------+
| east  | ``mshP_*`` at the height of row P      | ``clk``     | 345      | 345      |
+-------+----------------------------------------+-------------+----------+----------+
| north | ``ahb_*``, ``fab_irq``, over the east  | ``fab_clk`` | 625      | 625      |
|       | end of the block                       |             |          |          |
+-------+----------------------------------------+-------------+----------+----------+
| north | ``fab_rst_n``                          | ``fab_clk`` | 625      | --       |
+-------+----------------------------------------+-------------+----------+----------+
| north | ``fab_clk``                            | --          | --       | --       |
+-------+----------------------------------------+-------------+----------+----------+
| south | ``clk`` at the centre, ``rst_n``,      | --          | --       | --       |
|       | ``test_mode`` and ``scan_en`` beside   |             |          |          |
|       | it                                     |             |          |          |
+-------+----------------------------------------+-------------+----------+----------+
| south | ``scan_in[31:0]``, ``scan_out[31:0]``  | ``clk``     | 344.83   | 344.83   |
+-------+----------------------------------------+-------------+----------+----------+
| south | ``scan_in[32]``, ``scan_out[32]``      | ``fab_clk`` | 625      | 625      |
+-------+----------------------------------------+-------------+----------+----------+

Each engine channel meets a two-beat register slice in the west strip beside
its pins (Otley-RSR specification, section 3.5). The slice registers
``tvalid``, ``tdata``, ``tkeep``, ``tid`` and ``tlast`` at the pins and drives
``engN_tready`` from a register, so the hold delay of these pins lies in front
of the slice registers. ``dsp_ready`` is registered as well, and no path runs
from an input pin to an output pin.

The scan ports take half the period of their clock in ``func`` and 5 ns in
``shift``. ``rst_n`` has no input delay, because it enters the reset
synchronizer as data. Its wire to the first stage is bounded to one main clock
period, and it has no hold relation. The partition's own boundary budgets,
which apply where its views are read, are derived in the Otley-RSR
specification, section 9.5.

4 Clocks and resets
===================

4.1 Clocks
----------

The block takes the two clocks below, which are asynchronous to each other.
Both must run while any reset is asserted. ``fab_clk`` may run at any
frequency up to 800 MHz, and may stop while no register access is in flight.
``fab_irq`` then holds its value.

=============  ===========  ===========  ================  =========================
clock          ``func``     ``shift``    uncertainty       tree
=============  ===========  ===========  ================  =========================
``clk``        689.66 ps    10 ns        20 ps setup,      trunks on M6 and M7,
                                         8 ps hold         balanced with the
                                                           partitions' registers
``fab_clk``    1,250 ps     10 ns        20 ps setup,      serves the registers
                                         8 ps hold         unit alone
=============  ===========  ===========  ================  =========================

The SoC tree balances to the insertion delay that the block's timing view gives
its clock pins (``max_clock_tree_path``). Sign-off's clocks check of run R22
gave a latency of 567.6 ps for ``clk``. In run R31 the top's registers are
clocked 493.4 to 575.3 ps after the pin and the partitions' clock pins 283.6
to 290.8 ps, in the flow's extraction.

4.2 Resets
----------

Each reset acts on its own domain only, and no port accepts a transfer while
the logic behind it is in reset. The effect of each reset asserted alone, and
what the block does in the cycles after its release, are listed below.

+--------------------+-----------------------------------------+-----------------------------------------+
| event              | main domain (``clk``)                   | fabric domain (``fab_clk``)             |
+====================+=========================================+=========================================+
| ``rst_n`` low      | within 6 cycles every channel, slice,   | main-domain accesses end as the         |
|                    | the crossbar and the main-domain        | interface specification, section 7.1,   |
|                    | registers are cleared. ``engN_tready``, | gives, and ``STATUS[0]`` reads 1        |
|                    | ``dsp_ready``, the mesh valids and      |                                         |
|                    | ``link_up`` are 0 and the credits are 0 |                                         |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``rst_n`` rises    | ``link_up`` rises within 10 cycles, and | main-domain accesses end with ERROR     |
|                    | ``engN_tready`` and ``dsp_ready``       | until the main domain is seen out of    |
|                    | within 16                               | reset (interface specification,         |
|                    |                                         | section 7.1)                            |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``fab_rst_n`` low  | traffic goes on, status bits stay set,  | the AHB subordinate and ``fab_irq`` are |
|                    | and a register access in flight is      | cleared, and ``hreadyout`` is 1         |
|                    | applied whole or not at all             |                                         |
+--------------------+-----------------------------------------+-----------------------------------------+
| ``fab_rst_n``      | --                                      | an address phase in the first cycle     |
| rises              |                                         | after the release is taken              |
+--------------------+-----------------------------------------+-----------------------------------------+

``rst_n`` is asynchronous to ``clk`` and must stay low for at least 4 cycles of
``clk``. It passes a synchronizer that takes both edges as data, so every
main-domain flip-flop enters and leaves reset on the same edge. ``fab_rst_n``
must be asserted and released synchronously to ``fab_clk``, because the AHB
subordinate uses it without a synchronizer. At power-up both resets must be
asserted together for at least 3 ``fab_clk`` cycles.

4.3 Mesh link state
-------------------

``mshP_link_up`` tells the mesh that port P is out of reset. It is 0 while the
main domain is in reset and rises 4 cycles after the crossbar leaves reset.
The mesh must grant credits only while ``link_up`` is 1, and at most 31 per
lane. A credit pulse in a cycle in which ``link_up`` is 1 at the pins is
counted, and one while it is 0 is ignored. When ``link_up`` falls, the mesh
takes back every credit and drops each transaction that has not sent both of
its DAT flits.

5 Long-life set-up
==================

The block is closed for a ten-year life. Its set-up tightens the kit's corners
by the derates and limits below, which ``scripts/longlife.tcl`` generates from
the installed kit and which never loosen what the kit gives.

===============================  ======  ====================
object                           early   late
===============================  ======  ====================
standard cells                   0.95    1.05 x 1.06 = 1.113
nets                             0.95    1.05
SRAMs (typical view only)        0.90    1.10 x 1.06 = 1.166
transition, data nets                    60 ps
transition, clock nets                   40 ps
===============================  ======  ====================

The set-up is handed over in ``longlife/``: ``longlife.sdc`` holds the derates
and limits, ``corners.tcl`` and ``corners.mk`` list the kit's Liberty files of
each corner, and ``kit.txt`` reports the kit's views that were read. It is
applied as follows.

- The hand-off SDC files already hold the derates and limits, and are read as
  they are, with the Liberty files of the corner.
- The timing views hold the corner's delays without derates, because the
  timing model leaves derates out. A session that reads them must derate the
  block's instance as a cell (0.95 early and 1.113 late), as the top's own
  flow does with the partition's views.
- Flat timing from the netlists and SPEF reads the top's SDC and then
  ``longlife.sdc``, because the top's SDC holds no SRAM derate (the SRAMs lie
  inside the partitions). A chip-level session must give the same derates to
  every cell and net inside the block.

6 Power and bumps
=================

The block's power and static IR drop are listed below, with the estimates of
the Otley-RSR specification, section 11, and sign-off's figures of the runs
named.

========================================  ===================  ================================
figure                                    limit or estimate    sign-off
========================================  ===================  ================================
power, block                              0.47 to 0.56 W       866.3 mW (run R32)
power, in the eight partitions            --                   733.6 mW (run R32)
power, one partition alone                56 to 66 mW          91.7 mW (run R31)
IR drop, partition                        0.6%                 0.62%, 4.35 mV (run R31)
IR drop, top                              2.4%                 1.06% on VDD, 0.78% on VSS,
                                                               7.42 mV (run R32)
========================================  ===================  ================================

The top's sign-off loads each partition with the power of the partition's
own run, so the two levels sum to about 1.7%, within 3%.

The limit of 3% per rail is split between the levels, because their drops
add: 0.6% inside a partition and 2.4% at the top. The SoC's own drop up to the
bumps comes on top of it.

The top's share assumes a bump plan in which the bumps of each rail stand
40 um apart over the whole block, each over an M9 strap of its rail, and each
rail is fed along the strap segments under its bumps. The M9 straps run north
to south, 1.6 um wide, with ``VDD`` and ``VSS`` alternating every 5.4 um. A
wider bump pitch, or bumps off the straps, voids the IR figure of the block. Sign-off of run R22 fed the 73 M9 straps of each rail
along their whole length, and a drop fed from the bump plan itself has not
been computed.

7 Scan and test modes
=====================

The block has the two modes below. The views and constraints cover these two
modes only, so capture (``test_mode`` 1, ``scan_en`` 0) is not timed.

==========  =============  ===========  ==========================================
mode        ``test_mode``  ``scan_en``  clocks and resets
==========  =============  ===========  ==========================================
``func``    0              0            ``clk`` 1.45 GHz, ``fab_clk`` 800 MHz
``shift``   1              1            both at 100 MHz, the synchronized resets
                                        held inactive and every clock gate open
==========  =============  ===========  ==========================================

The block has 33 scan chains. Chain k, for k from 0 to 31, runs through a
segment of top flip-flops and then through chain k mod 4 of partition k div 4
(``u_chan0`` closes chains 0 to 3). Chain 32 holds the flip-flops on
``fab_clk``. A lockup latch (``DLLx1``) stands where each chain enters a
partition. The scan flip-flop ``SDFHx1`` has only an inverted output, so a
chain of n flip-flops returns its input inverted when n is odd. In the final
netlists of runs R20 and R21 the partition's four chains held 6,317 to 6,318
flip-flops and the top's chains 98 to 7,799. The engine slices have added
flip-flops since, and the hand-off netlists give the chains of the build. No
test patterns are handed over.

8 Open items
============

The block is not signed off. The items below are open at the hand-off, each
as ``signoff/pending`` lists it with its full figure, with the run that gave
it. The layouts are those of run R33, and the partition's that of run R35,
which adds the ECO stage's clock net splits. The partition's sign-off ran
on it with ``--only``; both levels' whole sign-off runs are of the layouts
of run R31 and its RTL, the top's in run R32.

+------------------------------+-------------------------------------------------------+------------+
| item                         | figure                                                | run        |
+==============================+=======================================================+============+
| ``rsr_channel:slack``        | setup -213.8 ps on 551 endpoints; feedthrough bound   | R35        |
|                              | -74.0 ps on 50 of 802 against 250 ps; hold met        |            |
+------------------------------+-------------------------------------------------------+------------+
| ``rsr_channel:electrical``   | 1,899 pins over the 60 ps transition limit at the     | R35        |
|                              | slow corner; four pins of the open hold's compares    |            |
|                              | with no port buffer                                   |            |
+------------------------------+-------------------------------------------------------+------------+
| ``rsr_channel:ir``           | 0.613% on VDD and 0.621% on VSS, against 0.6%         | R31        |
+------------------------------+-------------------------------------------------------+------------+
| ``rsr_channel:clocks``       | clock pin slew 40.226 ps at the typical corner on 3   | R35        |
|                              | pins under one clock gate, against 40 ps              |            |
+------------------------------+-------------------------------------------------------+------------+
| ``rsr_channel:goals``        | the partition bench's accept run, alone on a port:    | R33        |
|                              | 600 against 990; every burst size in the accept-      |            |
|                              | rows                                                  |            |
+------------------------------+-------------------------------------------------------+------------+
| ``otley_rsr:slack``          | setup -176.8 ps at the slow corner on 5,781           | R32        |
|                              | endpoints, partition outputs through a neighbour's    |            |
|                              | feedthrough and the ports' paths into their first     |            |
|                              | registers; minimum period -142.2 ps at the partition  |            |
|                              | clock pins; hold -9.5 ps on 537 endpoints             |            |
+------------------------------+-------------------------------------------------------+------------+
| ``otley_rsr:electrical``     | 18 pins over the transition limit at the slow corner; | R32        |
|                              | five AHB inputs without a port buffer                 |            |
+------------------------------+-------------------------------------------------------+------------+
| ``otley_rsr:goals``          | the top bench's accept run, two to a port: 480        | R33        |
|                              | against 990; every burst size in the accept- rows     |            |
+------------------------------+-------------------------------------------------------+------------+
| ``otley_rsr:levels``         | the partition's sign-off is not passed                | R31        |
+------------------------------+-------------------------------------------------------+------------+
| ``skew-otley_rsr``           | 159.3 ps across the block over every register,        | R33        |
|                              | against 120 ps                                        |            |
+------------------------------+-------------------------------------------------------+------------+
| ``trunk-layers-rsr_channel`` | 50.63 um of trunk wire off M5 and M6                  | R35        |
+------------------------------+-------------------------------------------------------+------------+
| ``trunk-layers-otley_rsr``   | 0.86 um of trunk wire off M6 and M7                   | R33        |
+------------------------------+-------------------------------------------------------+------------+
| ``route-slack-rsr_channel``  | -227.5 ps in the flow                                 | R35        |
+------------------------------+-------------------------------------------------------+------------+
| ``route-slack-otley_rsr``    | -277.7 ps in the flow; hold -13.7 ps                  | R33        |
+------------------------------+-------------------------------------------------------+------------+
| ``flat-*``                   | setup -214.2 ps slow on the port paths; hold -3.1 ps  | R32        |
|                              | slow on the mesh flit outputs and -29.3 ps fast on    |            |
|                              | the scan outputs                                      |            |
+------------------------------+-------------------------------------------------------+------------+
| ``otley_rsr:mutants``        | 25 of 30 caught against 26, two survivors in the      | R33        |
|                              | new open hold                                         |            |
+------------------------------+-------------------------------------------------------+------------+
| ``skew-rsr_channel``         | 65.4 ps at the clock tree stage against 60 ps;        | R35        |
|                              | 58.2 ps once routed, 56.6 ps on the final layout      |            |
+------------------------------+-------------------------------------------------------+------------+
| ``accept-*``                 | fifteen acceptance cases under 990 as the least of    | R34        |
|                              | every burst size up to 240 slots in 256 draws a size: |            |
|                              | 477 to 914; jobs of one or two beats as low as        |            |
|                              | one-beat jobs, since a burst may hold those only      |            |
+------------------------------+-------------------------------------------------------+------------+
| ``review-DR-22``             | about 980 beats per 1,000 cycles with two channels on | --         |
|                              | one port                                              |            |
+------------------------------+-------------------------------------------------------+------------+

Three further points concern the hand-off itself. The timing views carry no
derates (section 5), the slow and fast SPEF of a level are one extraction, and
the SRAM cells of the GDS are empty (section 2.1).
