.. ======================================================================
.. R32-top-signoff-and-bench-survivors.rst
.. Top sign-off on run R31's layouts, and runs for bench survivors
.. ======================================================================

==================================================================
R32 Top sign-off on run R31's layouts, and runs for bench survivors
==================================================================

1 What was run
==============

No layout was built. The top's whole sign-off ran with ``--record`` and
``-j 8`` on the layouts of run R31 (commit 23e4421), the RTL, constraints
and flow being those of run R31. The partition's bench gained two runs and
one case, and sign-off's bench, coverage, mutants and gatesim checks ran on
the partition with ``--only`` at commit 043741c. Trials of the
partition's placement looked for the cause of its lost setup slack.

2 Partition bench
=================

Three of the partition's mutant survivors of run R31 needed a run that
no run of the bench made. Each new run was seen to fail on a copy of the
RTL with the survivor's change in it, and passes on the RTL.

=====================================  ================================  ===========================
survivor of run R31                    run                               on the changed copy
=====================================  ================================  ===========================
bit 75 of a rebuilt REQ inverted in    ``fix_stall``: 12 rounds, each    REQ opcode 5 at port 1,
the sixth place of the REQ queue       with a corrected job-table bit    cycle 1,783
                                       behind 0 to 2 queued line REQs
                                       during a REQ credit stall
the record queue's hold kept from      ``empty_jobs``: 96 one-beat       64 records lost, the
the ingress                            jobs, three of four without a     assertion on the queue's
                                       byte, one beat a cycle            count fails
the age of one ingress queue entry     ``interleave``: one-beat jobs     the job after the
loaded in every cycle                  never opened, alone in each       unopened beat never
                                       entry of the queue in turn        drains
=====================================  ================================  ===========================

The rebuilt REQs of ``fix_stall`` take the places 0, 3, 7, 9, 2, 6, 8, 1,
5, 7, 0 and 4 of the queue, as counted in a simulation with a probe that is
not part of the bench.

Sign-off on the partition with ``--only`` (lock, design, bench, coverage,
mutants and gatesim, 4 threads, commit 043741c):

::

    PASS  bench        14 of 14 items passed (11 runs)
    PASS  coverage     lines 100 % (1154 of 1154), branches 99.608 % (508 of 510)
    PASS  mutants      all: 90 % (at least 85), 27 of 30; control: 95 %, 19 of 20
    PASS  gatesim      22 of 22 items passed (11 runs on the synthesized and final netlists)

Three survivors in all and one in control logic stay:

- ``u_staging.u_bank1.forward_entry[0]`` stuck at 1: the second staging
  bank's write-queue forwarding. A probe counted no forwarded read in
  either bank in any of the eleven runs, and the two forwarding branches
  are the only ones that coverage misses. No run reaches it.
- ``u_staging.u_check1.u_flags1`` double-error detect: the error
  injection reaches only the first staging bank.
- ``u_staging.next_turn`` with the record bank's turn stuck: bodies then
  keep to the second bank. ``empty_jobs`` drained 31 cycles later and
  ``req_stall`` 22 cycles later on the changed copy, with every record
  right, so only a throughput bound would catch it.
- In control logic, ``u_injector.u_offer.not_empty`` stuck at 1: the
  16-slot reserve keeps the offer queue from running empty.

3 Top sign-off
==============

The top's whole sign-off ran on the layouts of run R31, with the
partition's whole run of run R31 beside it for its levels check. It took
8 hours 19 minutes and held up to 40.8 GB of memory. Two CI runs started
beside it lost layout steps when memory ran short; see section 5.

::

    SIGNOFF FAIL otley_rsr (not signed off): 24 passed; failed: clocks;
    open: slack, electrical, levels, goals; not applicable: frozen,
    antenna, rebuilt, faults, record

    FAIL  clocks  port_skew/func/SS/clk 43.1 ps (at most 34.5),
                  g_slice[5].u_slice.spare_valid at 454.5 ps, mean 497.6;
                  816 of 6446 port registers over; TT 34.8 ps, 19 over

The slack check gives setup -176.8 ps at the slow corner on 5,781 of
57,010 endpoints (TNS -409.4 ns), against -150.4 ps in sign-off's slack
check on run R30's layouts. The worst path leaves ``u_chan6`` at
``out_dat_valid`` and crosses ``u_chan7``'s feedthrough into a clock gate
enable of the crossbar's DAT lane, as in the flow. The typical corner
misses by 12.0 ps on 23 endpoints (``dsp_data`` into ``u_dispatch``), and
the fast corner meets setup. Hold misses by 9.5 ps at the fast corner on
537 endpoints (TNS -2.65 ns), engine data into the slices' spare beat
registers. The minimum period at the eight partitions' clock pins misses
by 142.2 ps, against 1.3 ps in run R30; the partition's timing view takes
it from the partition's own setup miss of run R31.

::

    OPEN  slack  setup/func/SS -0.17684 ns, u_chan6/out_dat_valid to
                 u_xbar.u_dat_lane.g_queue[6].u_queue.g_entry[1].u_gate.u_icg_part13/ENA;
                 5781 of 57010 endpoints miss, by 409.4 ns in all
                 output_setup/func/SS -0.01349 ns, u_chan1/scan_out[1] to scan_out[5]; 4 of 1609
                 min_period/func/SS -0.14215 ns, u_chan0/clk; 8 of 8
                 setup/func/TT -0.012012 ns, dsp_data[0] to u_dispatch.input_push[4]; 23 of 57010
                 hold/func/FF -0.009505 ns, eng5_tdata[62] to g_slice[5].u_slice.spare_beat[62]; 537
    OPEN  electrical  slew/func/SS 18 pins over; worst rebuffer102731/A 0.06526 ns (at most 0.06)
                 port_buffers: ahb_haddr[11], ahb_haddr[13], ahb_haddr[14], ahb_haddr[15],
                 ahb_htrans[1] meet logic with no buffer
    PASS  ir     VDD 1.06 % (7.42 mV), VSS 0.78 % (5.44 mV), at most 2.4 %

The electrical check's transition misses fell from 2,630 pins on run R30
to 18, after the ECO round of run R31 routed. The IR check set 866 mW on
the grid, which is the top's 132.7 mW and 91.7 mW for each partition from
the partition's own run, so the partitions are no longer taken at 0 W as
in run R24.

The clocks check fails on the spread of the port registers' clock
arrivals: the engine slices' registers in the west strip arrive up to
43.1 ps before the mean at the slow corner, against 34.5 ps. It was not
listed, since the top's clocks check had not run since run R22.

Passed: lock, size, structure, design, equivalence, bench (16 of 16),
coverage, crossings, placement, rtl, gatesim (24 of 24), grid, mutants
(27 of 30, 18 of 20), macros, LVS, power (866.3 mW, each partition at the
91.7 mW of its own run), parasitics, corners, IR, DRC (848 of 4,240
windows), exceptions, constrained, sdc and routing.

Flat timing (``make flat-timing``) on both levels' sign-off outputs gave
the figures below, and its case with one path slowed by 20 ns failed as
it must.

::

    FAIL flat-slow-func-setup wns -214.2 ps tns -819869.4 ps
    FAIL flat-slow-func-hold  wns -3.1 ps tns -13.0 ps
    PASS flat-slow-shift-setup wns 183.8 ps
    FAIL flat-fast-func-hold  wns -29.3 ps tns -7718.2 ps
    PASS flat-fast-func-setup wns 18.1 ps

The worst setup path runs from ``dsp_data[0]`` into
``u_dispatch.input_push[4]``, and the worst fast hold paths from the
register rows' configuration flip-flops to ``scan_out``. Flat hold at the
slow corner went from -15.5 ps in run R30 to -3.1 ps, on the mesh flit
outputs.

4 Partition placement trials
============================

The partition of run R31 ended the ECO stage at -142.2 ps, where the same
flow on the RTL before the port mends had ended at -12.6 ps. Trials from
its floorplan, with 4 threads, looked for the cause. Placement and the
clock tree at 4 threads gave databases equal byte for byte to run R31's
at 8, so run R31's figures stand as the trials' base.

The scan chains were stitched on an untimed first placement, before the
timed one. Their 25,473 scan nets then held each flip-flop near the place
that the untimed placement gave it, so that units sat far from what they
talk to: the ingress's keep count at x 18 um and the injector's offer
queue at x 288 um (a path of 303 um), the injector's ready queue of 5,376
cells in the free rows at the west end, about 230 um from its write
pointer and its reader, and the ingress's descriptor registers 240 um
from the job table's pins. The offer queue's early capture clock follows
from the same placement: launch at the tree's deepest corner (12 levels,
322.7 ps), capture one level shallower (257.8 ps), with about 45 ps of
the 52 ps skew from the long-life and OCV derates on the ten unshared
levels.

The setup repair on global routes sized about 50,000 cells, most of them
on paths that met. The incremental global route after it started from an
overflow of 5,679 and took nets round the congestion at the first staging
pair, whose channel holds the two 256x128 macros' pin edges, the
feedthrough on M6 and the clock trunks.

The table gives each trial at the slow corner with the long-life derates,
hold at the fast corner.

=========================  ==============  ==============  ==========================  ======================  =====
trial                      placement       clock tree      end of global route         after the ECO stage     DRC
                           WNS / TNS       WNS / TNS       WNS / TNS / ends / overflow WNS / TNS / hold
=========================  ==============  ==============  ==========================  ======================  =====
base (run R31)             -57.4 / -3.23   -79.1 / -5.58   -136.6 / -18.58 / -- / 24   -142.2 / -30.45 / +5.4  0
A ready queue held to      -220.3 / -14.0  not run         --                          --                      --
the east half
B chains stitched after    +9.5 / 0        -8.7 / -0.10    -148.3 / -4.50 / 158 / 4    not routed              --
the timed placement
C B, with the setup        as B            as B            -43.2 / -7.67 / 616 / 5     -21.1 / -1.36 / +6.8    1
repair on failing paths
D B, with a second repair  as B            as B            -54.6 / -2.26 / 114 / 1     not routed              --
of failing paths
E C, with a second repair  as B            as B            -38.5 / -7.17 / 595 / 1     -14.5 / -0.79 / +6.3    26
of failing paths
=========================  ==============  ==============  ==========================  ======================  =====

Trial A spread the ready queue over rows that the east half does not
have (81.2% utilization, a congestion estimate of 696%). Trial B's clock
tree took 10 minutes against 21 and 57 mm of clock wire against 80 mm,
and its later loss at the end of global route is wire detours of the
incremental route (178 ps of wire against 34 ps at best on its worst
path). Trial C changed 136 cells in the repair, the incremental route
started from an overflow of 935, the feedthrough bound went from -38.4
to -0.7 ps and the clock trunk's wire off M5 and M6 from 153 um to 1.2 um.
Its one router DRC marker is a V5 cut spacing on a feedthrough repeater
net at (136.08, 75.49). Trial E, 21 cells more than C, left 26 such
markers on the feedthrough repeater nets near the first staging pair.

After trial C's ECO stage 213 registers miss, 88 in the assembly and 86
in staging, and 1,506 pins are over the transition limit. The worst path
reads the job table into ``u_ingress.desc_port`` (-21.1 ps, the macro's
clock at 305.1 ps against 238.5 ps at the capture). The path from the
keep count through the slot take to the offer queue's pop stays one
cycle, which only the RTL can shorten.

Trials B and C are kept as patches, runs/R32-partition-flow-trial.patch
for the flow and the router hook's patch in tools/, both for commit
4f70182. They are not in the flow, because neither level has been built
and signed off with them; the next layout run starts from them, with the
V5 cut spacing on the feedthrough repeaters to clear.

5 What was not run
==================

CI on a clean clone of commit ce256fe passed 41 of 45 steps. The four
that failed (both levels' routing, the partition's route check and the
top's ECO stage) were killed by a memory guard of this run that stopped
layout steps while the top's sign-off held its peak; they are the steps
that passed in CI at commit b595b59, with the same flow. CI was not run
again whole after that.

No layout was built in this run, and neither level's final layout
changed, so the design reports, trunk reports, scan shift and routed
proofs of run R31 stand. The partition's whole sign-off was not run
again; its bench, coverage, mutants and gatesim checks ran with
``--only``, and its other figures are those of run R31. The hand-off
views were not written from run R31's layouts. The trials were judged in
the flow's own reports only: no sign-off check ran on a trial layout, the
top was not built on a trial partition, and trial C's router DRC marker
was not cleared.
