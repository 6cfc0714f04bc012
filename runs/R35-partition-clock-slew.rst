.. ======================================================================
.. R35-partition-clock-slew.rst
.. Partition clock pin slew and its sign-off record
.. ======================================================================

====================================================
R35 Partition clock pin slew and its sign-off record
====================================================

1 What was run
==============

``make signoff`` on commit 60d5631 failed on three items of the
partition that signoff/pending did not list:

::

    rsr_channel:clocks:slew/func/TT: 43.035 ps (at most 40),
        u_assembly.g_info_entry[8].info_q[3]$_DFF_P_/CLK; 11 of 25486 pins over
    rsr_channel:clocks:slew/shift/TT: the same
    rsr_channel:record:setup_slack_ns: -0.21314, recorded as -0.13442
        (within 0.0138)

The partition was built again from commit 60d5631 with 4 threads, as
``make signoff`` builds it, and its ECO stage then gained a step that
splits clock leaf nets whose far sinks slew over the limit (commits
71a0635, 0f7cd06, 35167fc, 9a4399f and 6fcd783). The floorplan, placement,
clock tree and routing stages were not built again after those commits,
whose procedures these stages define but never call; their input stamps
were renewed by hand. CI rebuilt them from a clean clone (section 6).
The partition's sign-off then ran with ``--only`` and ``--record`` on the
final layout of commit 6fcd783 (section 5). The top was not built again.

2 Cause
=======

The flow times the slow and fast corners, and the clock slew limit of
40 ps is judged at the typical corner, where the flow never looked. The
flow's own extraction, read at the typical corner, gives the sign-off
figure on the routed database: 43.4 ps at the same pin and 11 pins over.
All 11 lie on four leaf nets whose far sinks stand 20 to 35 um from
their buffer:

=============================  ===============  ======  ==================================
leaf net                       driver           sinks   far sinks over 40 ps (typical)
=============================  ===============  ======  ==================================
``clknet_0__026262_``          BUFx24 behind    20      5 of ``u_injector.g_ready[10]``,
                               a clock gate             up to 41.8 ps
``clknet_leaf_0__026218_``     BUFx12f          21      3 of ``g_info_entry[8].info_q``,
                                                        up to 43.4 ps
``clknet_leaf_232_clk``        BUFx12f          34      2 of the assembly's ``s4_bytes``
                                                        and ``head_info``, 41.2 ps
``clknet_leaf_1__026213_``     BUFx12f          17      1 of ``g_info_entry[3].info_q``,
                                                        40.6 ps
=============================  ===============  ======  ==================================

At the slow corner the clock slews are about 1.18 times the typical
ones; 83 clock pins on 10 nets were over 40 ps there, the worst 51.1 ps.

The record's setup figure was that of run R31's whole sign-off
(-134.4 ps). Run R33's layouts, of the RTL after the port mends, give
-213.1 ps in sign-off, and the record had not been renewed with them.

3 Trials on the routed database
===============================

Each trial started from the routed database of this run (setup -227.9 ps,
hold +3.6 ps at the fast corner):

- Larger drivers (each driving buffer or gate one size up, three rounds,
  BUFx24 and ICGx5 at most): the typical worst went only from 43.4 to
  42.0 ps, and a ready queue entry's pins to 45.3 ps, since the wire to the
  far sinks sets the slew. Not taken.
- The router's own repair of a standing tree with a slew aim of 40 ps:
  its one round was undone (setup -246.1 ps, hold -5.3 ps), and the slew
  stayed 51.1 ps at the slow corner. Not taken.
- Splits, two rounds, each copy fed beside its buffer: the slow corner
  went from 83 pins over 40 ps to one macro clock pin (41.4 ps), the
  typical worst to 35.6 ps. But the second round split the net under the
  CRC clock gate of ``g_info_entry[5]``: the copy loaded the gate, its 32
  registers came about 42 ps later, hold fell to -15.7 ps on a scan input
  that the ECO stage's repair left, and the final layout's skew rose from
  58.2 to 83.6 ps.
- The same with the hold misses repaired in each mode after the splits:
  hold +6.1 ps with 19 hold buffers, the skew as before.
- The same with a copy under a clock gate fed from the split net itself,
  one stage further: skew 88.9 ps, the latest register 47 ps later.
- One round of splits (the flow as committed): sections 4 and 5. It takes
  the 11 pins of run R33's layout under the limit and leaves 9 others
  over it.

4 Layout
========

The ECO stage of commit 6fcd783 split 10 leaf nets in one round, nine
with the copy beside the buffer and the ready queue entry's behind it;
a macro clock net of one sink was left. Its summary::

    mode   corner figures   setup_ps setup_tns_ns    hold_ps hold_tns_ns
    func   slow   before      -227.9    -23.677       15.2      0.000
    func   slow   after       -227.5    -24.347       14.7      0.000
    func   fast   before        -6.8     -0.007        3.6      0.000
    func   fast   after         -9.7     -0.010        6.0      0.000
    shift  slow   before       -64.0     -0.177       15.2      0.000
    shift  slow   after        -67.0     -0.191       14.7      0.000
    shift  fast   before        -6.8     -0.007        3.6      0.000
    shift  fast   after         -9.7     -0.010        6.0      0.000

    mode                              before    after
    func   pins over slew limit         1835     1816
    shift  pins over slew limit         1833     1814
           cells                      167815   167868
           clock pins over 40.0 ps        83       13
           clock nets split                        10

Thirteen clock pins stay over 40 ps at the slow corner, among them those
under the CRC clock gate of ``g_info_entry[5]`` and the macro clock pin.
Read at the typical corner with the flow's extraction of the ECO
database, 9 clock pins stay over the limit (3 in sign-off, section 5), all on that gate's net
``clknet_0__026241_`` (32 registers behind one BUFx24), the worst
``crc_q[0]`` at 41.3 ps. Before the splits none of them was over 40 ps
at the typical corner; what took them over in the first round's
placement and routing of the splits was not traced. The one round leaves
them, since the second round's split of this net costs the skew
(section 3), and they are listed as ``rsr_channel:clocks``.

The design report on the final layout gives clock skew 56.6 ps over
25,494 sinks (292.4 to 349.0 ps, latest ``u_injector.g_ready[10]``'s
entry, earliest ``u_assembly.s3_lines_before[3]``), against 58.2 ps on
the routed database, SLVT 22.6% of 167,868 cells, and 50.63 um of clock
trunk off M5 and M6 (86.22 um on run R33's final layout).
The final netlist was proved equal to the placed one (exit 0), and the
scan shift passed through its 4 chains (6,436 cycles). Router markers: 0.

5 Sign-off
==========

The partition's sign-off ran with ``--only lock, design, size, placement,
macros, grid, routing, parasitics, slack, electrical, clocks`` and
``--record``, 4 threads, on the final layout, beside CI::

    PASS  lock, size, placement, design, grid, macros, routing, parasitics
    OPEN  slack   setup/func/SS -0.21377 ns, u_assembly.info_ready[2] to
                  u_assembly.head_info[21]; 551 of 52118 endpoints miss,
                  by 20.63 ns in all
                  setup/func/TT -0.037638 ns; 4 of 52118
                  output_setup/func/SS -0.074005 ns, thru_fwd_in[100] to
                  thru_fwd_out[100]; 50 of 802
                  output_setup/func/TT -0.038077 ns; output_setup/func/FF
                  -0.016865 ns; 1 of 802 each
    OPEN  electrical  slew/func/SS 1899 pins over; worst
                  u_assembly.g_info_entry[3].info_q[15]/SE 0.5662 ns
                  port_buffers: eng_tuser[2], job_tag[0], job_tag[1],
                  job_tag[3] meet logic with no buffer
    FAIL  clocks  8 of 10 items passed, 3880 s
                  slew/func/TT: 40.226 ps (at most 40),
                  u_assembly.g_info_entry[5].crc_q[0]$_DFF_P_/CLK;
                  3 of 25486 pins over; slew/shift/TT the same
    figures: synth_cells=88258 die_area_um2=39107 core_area_um2=38650
             cell_area_um2=23557 wire_length_um=1.1845e+06
             period_ns=0.68966 setup_slack_ns=-0.21377
             hold_slack_ns=0.004951

Hold is met. The clocks check gave clock latency 286.9 ps, skew 51.5 ps
and port skew 23.3 ps, and failed only the clock slew, on 3 pins under
the CRC clock gate of ``g_info_entry[5]``, which signoff/pending did not
list when the run started; it now lists them as ``rsr_channel:clocks``.
The 11 pins of run R33's layout are under 40 ps. The run wrote the eight
figures above to runs/signoff.csv; a run with ``--only parasitics,slack``
and ``--record`` beside it had written the same slack figures. Power,
the bench figures, endpoints and exceptions in the record stay those of
run R31's whole sign-off.

6 CI
====

CI ran on a clean clone of commit 6fcd783 with 4 threads, beside the
partition's ECO stage and sign-off of this run, in about 1 hour 14
minutes: 48 passed, 0 failed. CI builds the partition through routing
and does not run its ECO stage. Coverage gave the figures of CI on commit
bf8dac7 (partition 100% of lines and 98.5% of branches, top 99.9% and
99.5%).

7 What was not run
==================

The partition's whole sign-off was not run on this layout: DRC, LVS, IR
drop, power, gate-level simulation, crossings, mutants and coverage have
their figures of run R31 (whole run) or CI. The figures of the record
that the runs above do not renew stay those of run R31; ``make signoff``
on commit 60d5631 flagged only the setup figure among them. The top was
not built again on this
partition's views, and its record stays that of run R32.
