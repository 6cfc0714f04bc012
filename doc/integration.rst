.. ======================================================================
.. integration.rst
.. What chip integration needs to place and connect the block
.. ======================================================================

===============================
Otley-RSR integration notes
===============================

1 The block
===========

Otley-RSR is the result stash router of one offload complex, and the SoC holds
one for each of its two complexes. It is delivered as the hard block
``otley_rsr``, a rectangle 1.5 times as wide as it is tall and about 600 x
400 um. Inside it, the partition ``rsr_channel`` is placed eight times. The
ports, formats, registers and reset behaviour are defined in the Otley-RSR
interface specification, and the floorplan, clocking and budgets in the
Otley-RSR specification.

2 Hand-off views
================

Each level is handed over with the views below. The Makefile builds them from a
clean checkout, and none of the generated files is kept in the repository.

+-------------------+------------------------------------+------------------------------------+
| view              | ``otley_rsr``                      | ``rsr_channel``                    |
+===================+====================================+====================================+
| GDS               | merged layout with the partitions  | layout with its SRAMs              |
|                   | and SRAMs                          |                                    |
+-------------------+------------------------------------+------------------------------------+
| netlist           | synthesized and routed Verilog,    | synthesized and routed Verilog,    |
|                   | with scan                          | with scan                          |
+-------------------+------------------------------------+------------------------------------+
| SDC               | one file per mode (``func``,       | one file per mode (``func``,       |
|                   | ``shift``)                         | ``shift``)                         |
+-------------------+------------------------------------+------------------------------------+
| long-life set-up  | derates and limits generated from  | the same set                       |
|                   | the installed kit                  |                                    |
+-------------------+------------------------------------+------------------------------------+
| LEF               | abstract of the block              | abstract read by the top           |
+-------------------+------------------------------------+------------------------------------+
| Liberty           | slow, typical and fast views       | slow, typical and fast views read  |
|                   |                                    | by the top                         |
+-------------------+------------------------------------+------------------------------------+
| SPEF              | routed parasitics                  | routed parasitics                  |
+-------------------+------------------------------------+------------------------------------+

The SDC must be read with the long-life set-up, which holds the aging derate,
the derates of the typical-only SRAM views and the transition limits. Without it
the block is timed as a standard-grade part. Each level has one SPEF, because
the kit has one set of extraction rules. Each Liberty view is written in a
session of its own corner, from constraints without a driving cell on the clock
port, so that no view carries another corner's delays or the driver's.

3 Placement
===========

3.1 Block
---------

The block is placed as drawn (``R0``), so that its pin sides face the engine
clusters in the west and the mesh in the east. It uses M1 to M7 for signals and
M8 and M9 for power. No SoC wire can cross it.

3.2 Partitions
--------------

The partitions stand in two columns of four at the positions given in the
Otley-RSR specification, section 7.1. They are placed as drawn (``R0``) and
never mirrored or rotated, because the wires between the columns rely on equal
pin heights on the west and east edges. No partition abuts another. A 10 um
channel lies between the columns and between the rows. Each lower left corner
lies on the pitch of the top's M8 straps, so that the M6 pin straps of each
partition meet an M8 strap along their whole length.

4 Pins
======

The sides of the block pins are listed below. Each engine channel and mesh
port stands at the height of the row that serves it.

+-------+--------------------------------------------------------------------+
| edge  | ports                                                              |
+=======+====================================================================+
| west  | ``engN_*`` at the height of row N div 2, ``dsp_*``                 |
+-------+--------------------------------------------------------------------+
| east  | ``mshP_*`` at the height of row P                                  |
+-------+--------------------------------------------------------------------+
| north | ``ahb_*``, ``fab_irq``, ``fab_clk``, ``fab_rst_n``, above the      |
|       | north end of the crossbar strip                                    |
+-------+--------------------------------------------------------------------+
| south | ``clk`` and ``rst_n`` at the centre, ``test_mode``, ``scan_en``,   |
|       | ``scan_in[32:0]``, ``scan_out[32:0]``                              |
+-------+--------------------------------------------------------------------+

A partition takes its own inputs on the upper half of its west edge and sends
its own outputs from the lower half of its east edge. The feedthrough enters
the lower half of the west edge and leaves the upper half of the east edge. The
clock, reset, configuration bus and scan ports are on its south edge, with
``clk`` at the centre.

5 Wiring between the columns
============================

Each row r joins the partition of channel 2r in column A and that of channel
2r+1 in column B. All connections between them are straight horizontal wires
across the channel, from a pin on one edge to the pin at the same height on the
other. The connections of one row are listed below. The bit order of the
feedthrough is given in the Otley-RSR interface specification, section 9.

+----------------------------------------+-------------------------------------------+
| from                                   | to                                        |
+========================================+===========================================+
| engine slice 2r, dispatcher queue 2r   | own inputs of column A                    |
+----------------------------------------+-------------------------------------------+
| engine slice 2r+1, dispatcher queue    | ``thru_fwd_in`` of column A, whose        |
| 2r+1                                   | ``thru_fwd_out`` feeds the own inputs of  |
|                                        | column B                                  |
+----------------------------------------+-------------------------------------------+
| ``eng_tready`` and ``job_ready`` of    | ``thru_bwd_in`` of column A, whose        |
| column B                               | ``thru_bwd_out`` feeds engine slice 2r+1  |
|                                        | and the dispatcher                        |
+----------------------------------------+-------------------------------------------+
| own outputs of column A                | ``thru_fwd_in`` of column B, whose        |
|                                        | ``thru_fwd_out`` feeds crossbar lane 2r   |
+----------------------------------------+-------------------------------------------+
| own outputs of column B                | crossbar lane 2r+1                        |
+----------------------------------------+-------------------------------------------+
| lane credits of crossbar lane 2r       | ``thru_bwd_in`` of column B, whose        |
|                                        | ``thru_bwd_out`` feeds the credit inputs  |
|                                        | of column A                               |
+----------------------------------------+-------------------------------------------+
| lane credits of crossbar lane 2r+1     | credit inputs of column B                 |
+----------------------------------------+-------------------------------------------+

Bits 379 to 364 of ``thru_fwd_in`` in column A are tied to zero. The
configuration bus, the synchronized reset, the clock and the scan chains reach
each partition through the channel below its row.

6 Power
=======

The block estimates 0.47 to 0.56 W at the slow corner, about 2.0 to 2.3 W/mm2,
as the Otley-RSR specification, section 11, derives. Its static IR drop limit of
3% per rail is measured from the bumps and is shared as 0.6% in the partitions
and 2.4% at the top. The SoC's own drop up to the bumps comes on top of it.

The 2.4% at the top assumes a bump plan in which the bumps of each rail stand
40 um apart over the block. The top feeds each rail along the M9 strap segment
under each of its bumps, so the bumps of a rail must stand over M9 straps of
that rail. A wider bump pitch, or bumps off the straps, voids the IR figure of
the block.

7 Clocks and resets
===================

The block needs the clocks and resets below from the SoC.

+----------------------------+----------------------------------------------------------+
| signal                     | requirement                                              |
+============================+==========================================================+
| ``clk``                    | 1.45 GHz, 100 MHz in scan shift, running while any reset |
|                            | is asserted                                              |
+----------------------------+----------------------------------------------------------+
| ``fab_clk``                | 800 MHz, asynchronous to ``clk``, 100 MHz in scan shift, |
|                            | running while any reset is asserted                      |
+----------------------------+----------------------------------------------------------+
| ``rst_n``                  | asynchronous to ``clk``, asserted and released at any    |
|                            | time, low for at least two cycles of ``clk``             |
+----------------------------+----------------------------------------------------------+
| ``fab_rst_n``              | asserted at any time and released synchronously to       |
|                            | ``fab_clk``                                              |
+----------------------------+----------------------------------------------------------+
| ``test_mode``, ``scan_en`` | 0 in functional use                                      |
+----------------------------+----------------------------------------------------------+

``rst_n`` passes through a synchronizer that takes both of its edges as data.
A low pulse must therefore last long enough to be sampled, and its effect
appears a few cycles later, as the Otley-RSR interface specification, section
8, states. ``fab_rst_n`` is used without a synchronizer, because the AHB
subordinate must take an address phase in the first cycle after release. The
SoC must therefore time its release like any other ``fab_clk`` input. The
port budgets count from the mean clock arrival at the port registers, which the
Liberty view of the block includes.

8 Obligations of the neighbours
===============================

8.1 Mesh
--------

The mesh must keep the rules below on each port.

- It grants credits only while ``mshP_link_up`` is high.
- It keeps at most 31 credits outstanding per lane.
- When ``link_up`` falls it takes back every credit and drops each transaction
  that has not sent both DAT flits.
- It accepts DAT flits of other transactions between the two DAT flits of one
  transaction.

The link is described in the Otley-RSR interface specification, section 6.

8.2 Dispatcher and engine clusters
----------------------------------

The dispatcher and the engine clusters must keep the rules below.

- Each job is opened on ``dsp_`` no later than its first beat on the engine
  channel. A later open makes the beat wait and can get the job discarded.
- At most 32 jobs are outstanding in each channel queue, from their open until
  their record is written.
- The jobs of a channel queue carry consecutive sequence numbers, modulo 256,
  starting at 0 after each ``rst_n``. A missing number stops the queue.
- At most ``STREAM_CONTEXTS`` jobs are in progress on each engine channel at
  once. The value is read from ``CH_ID``.
- A tag is opened again only after the last beat of its previous job, because
  a held open also holds all later opens of the channel.
- Bits 95 to 68 of ``dsp_data`` are driven to zero.

8.3 Software
------------

Software must keep the rules below.

- It sets up the ring of each queue (``Q_BASE``, ``Q_SIZE``, ``Q_HEAD``) before
  the first job of that queue is opened, and again after each ``rst_n``, which
  clears the main-domain registers.
- It writes ``PORT_MAP0`` to 3 before it opens jobs for the cores that they
  map.
- It moves ``Q_HEAD`` forward over the entries that it has read, never past
  ``Q_TAIL``.
- It never writes ``Q_BASE`` or ``Q_SIZE`` while records of that queue are
  outstanding.

The rings and registers are described in the Otley-RSR interface
specification, section 7.
