.. ======================================================================
.. R16-whole-signoff.rst
.. Whole sign-off of both levels and flat timing
.. ======================================================================

=============================================
R16 Whole sign-off of both levels, flat timing
=============================================

1 Runs
======

Sign-off ran whole with --record, 4 threads each, one level after the
other: the partition on the finished layout and GDS of run R13 from the
tree of commit 58151c2, then the top on the layout and GDS of run R15 from
the tree of commit 342c853. Both trees hold the RTL of commit 4465788,
the same as the layouts'. The flat timing check then read both runs'
netlists and parasitics.

2 Partition
===========

The run took 1 hour 55 minutes and ended:

::

    SIGNOFF FAIL rsr_channel (not signed off): 25 passed; failed: record;
    open: slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults

``record`` failed only because its pending row stood while the run wrote
runs/signoff.csv, so the row was removed. DRC ran on all its windows. The
open checks:

::

    setup/func/SS         -0.21624 ns, job_valid to u_ingress.ready_q$_DFF_P_/D;
                          872 of 51342 endpoints miss
    output_setup/func/SS  -0.04128 ns, thru_fwd_in[59] to thru_fwd_out[59];
                          377 of 802 endpoints miss
    setup/func/TT         -0.092089 ns     setup/func/FF  -0.030638 ns
    slew/func/SS          1630 pins over; worst u_staging.u_bank1.g_entry[0].
                          u_gate.u_icg_part4/SE 0.4431 ns
    slew/func/TT (clock)  65.5 ps, u_assembly.s5_bytes[12]$_DFF_P_/CLK;
                          107 of 25108 pins over

Hold met at every corner (+4.6 ps at the fast corner). Equivalence to the
RTL rests for 386 of 76,918 points (SRAM write data) on random cycles.
Run R18 later addressed the clocks and electrical misses.

3 Top
=====

The whole run was stopped after 2 hours 17 minutes in DRC, whose cutting
of the top's GDS into windows held 39 GB of the machine's 47 and left 3 GB
while CI ran beside it. The checks that had ended:

::

    PASS lock, size, design, bench, coverage, gatesim, mutants, grid, macros
    FAIL structure  32 scan lockup latches and 38 unread inputs not listed
    FAIL equiv      32 of 6384 macro inputs differ: u_chan7/scan_in[0] ...
    FAIL crossings  running_q to u_sync_running.stage1 unlisted; entries for
                    reset_q and for rst_n in shift mode match nothing
    FAIL rtl        the same 32 partition scan_in pins

These were gaps in the sign-off configuration, not in the design. With
the latches and unread inputs listed with their reasons, the status
crossing named by ``running_q``, the shift-mode reset entry removed and the
partitions' scan inputs held low, structure (7 of 7), crossings (9 of 9)
and equiv (6 of 6) passed in runs of their own on the same layout. The
rtl check was not run again.

The placement, routing, power, IR, timing and constraint checks then ran
alone with 2 threads. Power passed (4 of 4). Its timing sessions in
function mode read:

::

    func/SS  setup -258.2 ps  eng3_tid[6] to u_chan3     hold +28.7 ps
    func/TT  setup -105.2 ps                             hold +14.4 ps
    func/FF  setup  -25.1 ps                             hold  +6.0 ps

with 3,549 lines of transition misses at the slow corner, nearly all
behind the partitions' feedthrough outputs. Placement passed (4 of 4); its clocks, electrical, routing, IR and
constraint checks had not ended when these records were written. DRC, LVS and
record were not run at the top. The levels check needs the partition's
whole run to pass, which it does not.

4 Flat timing
=============

The top's netlist with the eight partitions' netlists and parasitics, from
the two runs above, at both corners in both modes (``make flat-timing``):

::

    FAIL flat-slow-func-setup  wns -290.8 ps tns -715585.5 ps
    PASS flat-slow-func-hold   wns 10.8 ps tns 0.0 ps
    PASS flat-slow-shift-setup wns -0.0 ps tns 0.0 ps
    PASS flat-slow-shift-hold  wns 10.8 ps tns 0.0 ps
    FAIL flat-fast-func-setup  wns -43.8 ps tns -3820.3 ps
    FAIL flat-fast-func-hold   wns -9.6 ps tns -228.0 ps
    PASS flat-fast-shift-setup wns -0.0 ps tns 0.0 ps
    FAIL flat-fast-shift-hold  wns -9.6 ps tns -228.0 ps

The worst setup paths are a scan lockup latch into ``u_chan0`` at the main
period (-290.8 ps) and the engine ports' ``tid`` bits through the
feedthrough into the column B partitions (-285.4 ps). The fast hold misses
are mesh flit outputs, whose budget counts in the flat session from the
mean arrival over every register of the block, the partitions' included,
where sign-off at the top counts only the top's registers. The first run of
the check read the constraints before the tree was marked built, so the
budgets counted from an ideal clock and read hold -486.7 ps; the script
now reads them after the parasitics. Each session took under two minutes
and 6 GB. The check's case, a register path in shift mode slowed by 20 ns,
failed as it must (``wns -20838.5 ps``).
