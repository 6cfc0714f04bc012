.. ======================================================================
.. R19-frozen-rtl-input-minimum.rst
.. Both levels on the frozen RTL, the partition's input minimum, top vias
.. ======================================================================

===========================================================
R19 Frozen RTL at both levels, input minimum and grid vias
===========================================================

1 Cause
=======

The routed layouts of runs R13 to R18 were of the RTL before the freeze.
CI at commit e69ec5e had taken the frozen RTL's partition (commit 38aa6e7)
through detailed routing with the committed flow, 4 threads. Its finished
database, read at the slow corner with the long-life derates, missed by
-165.3 ps from ``job_valid`` into ``u_ingress.ready_q``:

::

    313.4  reference pin u_injector.g_ready[253].entry_q[2]/CLK (the mean)
    515.0  input external delay
     90.9  hold396846/Y (HB3xp67_ASAP7_75t_R)
     26.1  input112326/Y (BUFx6f_ASAP7_75t_SL)
     17.1  remap196990, remap196991
     67.6  hold415955/Y (HB2xp67_ASAP7_75t_R)
     18.0  _146435_/Y (XNOR2x1_ASAP7_75t_SL)
    251.6  capture u_ingress.ready_q/CLK; -20.0 uncertainty; -35.6 setup
   -165.3  slack

Two hold cells took 158.5 ps of the 174.7 ps that the 515 ps budget
leaves. At the fast corner the same input needed them: the reference pin
arrives early at 162.8 ps and the capturing clock late at 202.2 ps, and
with 8.0 ps of uncertainty and 5.7 ps of hold time the input, whose
minimum delay was 0 ps, needed about 50 ps of delay. That was the
structural miss of run R18's record, and the repair of it at the tree
stage had also crowded that flow's partition on the frozen RTL (CI at
263255d: 80.5% utilization, 23.7% SLVT, overflow 224).

The top's sign-off DRC of run R16 had stopped after 13 of its 848
windows. Each of the first nine held 560 to 592 ``V6.S.1-2-3`` markers
(V6 cuts 34 nm apart against 45), in columns 2.7 um apart under the M8
straps: the core grid's via stacks from M5 to M8.

2 Fix
=====

- The partition's own inputs (``eng_*``, ``job_*``) change 50 ps after
  the mean clock arrival at the earliest, in its constraints and in its
  sign-off port budgets (commit ca70f98). The top gives those 50 ps: for
  column B the column A feedthrough, for column A delay in the west
  strip. The top's ports keep their 0 ps minimum.
- With the hold delay gone from the partition, the flow changes of run
  R18 came back: test-control trees rebuilt after repair and on the
  global routes, a buffer for each SRAM clock pin, SRAMs 0.072 um apart,
  and functional hold repair that may take setup.
- The top grid's M5 to M8 stacks take a cut pitch of 0.08 um (commit
  dc2ecdf); a floorplan built with it draws the V6 cuts 48 nm apart.
- The top's hold repair takes the hold cells that the partition uses
  (commit 1172fa0), after the first top of this run met column A's hold
  with chains of up to seven buffers and overflowed the 8 um west strip
  by 99 (M3, x 0 to 8.6 um).
- The routed netlists are proved against the placed ones of the same
  build (commit 544257d), whose own proofs carry the RTL over.

3 Results
=========

The partition was built with 8 threads; the same stages with 4 threads
gave an identical routed DEF. Flow figures at the slow corner with the
long-life derates, hold at the fast corner.

===============================================  ===============  ===============
partition figure                                 before (CI       R19
                                                 e69ec5e)
===============================================  ===============  ===============
WNS after the tree, flow (ps)                    -164.3           -51.4
WNS / TNS finished, flow (ps / ns)               -157.4 / -85.9   -64.6 / -18.8
hold finished, flow (ps)                         +2.5             -0.3
hold cells                                       3,075            2,064
register latency finished, min/mean/max (ps)     293.1 / 312.1 /  287.0 / 303.0 /
                                                 352.7            330.2
register spread finished (ps)                    59.6             43.2
port registers over 30 ps from their mean        1                0
global-route overflow                            0                0
router DRC                                       4                0
SLVT share                                       14.8%            14.2%
utilization finished                             78.4%            78.7%
===============================================  ===============  ===============

The partition's whole sign-off on this layout (``signoff run`` with
``-j 4 --record``, about two hours, at commit e7d9b9c) ended SIGNOFF FAIL
only because the pending row of its clocks check had nothing left to
fail; slack and electrical were open and listed, and the other 25 checks
passed, DRC, LVS, equivalence, rtl, crossings, gate-level simulation,
mutants, coverage, bench, IR, power, routing and clocks among them. Its
report lines:

::

    setup/func/slow    -52.4 ps  eng_tvalid -> u_ingress.queue_count[1], 544 endpoints
    max_delay (feedthrough bound)  -68.8 ps  thru_fwd_in[46], 375 of 802 endpoints
    setup/func/typical -34.3 ps   setup/func/fast -15.3 ps
    hold/func/fast     -2.0 ps    two scan inputs in u_staging (entry_word QN -> SI), both modes
    slew/slow          1,502 pins over 60 ps: 1,015 behind the feedthrough (680 repeater
                       inputs, 331 output ports, 4 backward), 111 clock-gate test enables
                       behind two inverters at up to 359 ps, 283 repair buffers, 22 scan inputs
    power              93.1 mW

runs/signoff.csv holds that run's figures (setup -0.0688 ns, the
feedthrough bound, and hold -0.0020 ns).

The top was built with 8 threads on those views:

===============================================  ===============  ===============
top figure                                       R15 (on R13)     R19
===============================================  ===============  ===============
WNS placed, flow (ps)                            -160.5           -71.1
WNS / TNS finished, flow (ps / ns)               -275.3 / -284.5  -285.6 / -220.6
hold finished, flow (ps)                         +4.7             +1.6
global-route overflow / router DRC               4 / 0            1 / 0
register latency finished, mean (ps)             --               602.2
partition clock pins, mean (ps)                  --               330.7
partition insertion from its view (ps)           --               284.8
spread over registers and partitions (ps)        84.5             75.2
port registers over 30 ps from their mean        28               155
SLVT share                                       17.3%            16.7%
cells finished                                   150,918 placed   154,361
===============================================  ===============  ===============

The flow's worst top path, -285.6 ps, is a scan lockup latch into a
partition, which the flow times at the main period because scan_en is
free there (sign-off times it in shift mode). The functional misses are in
``u_dispatch`` (76 registers, worst -171.8 ps) and ``u_xbar`` (609
registers, worst -152.7 ps), on paths to and from the partitions' pins,
and on the engine ports into column B through the column A feedthrough.
Column A's engine path kept its total (-183.6 ps in R15 with 5 top hold
buffers, -184.4 ps with 7), as the 50 ps that the partition no longer
takes are now the top's. The clock trunk has 11.0 um on M4 and 1.9 um on
M5 away from pins.

The top's sign-off without DRC (``--only``, -j 4) passed lock, size,
structure (7 of 7), equivalence (6 of 6), design, rtl (6 of 6), power (4
of 4), placement (4 of 4) and, for the first time, LVS (7 of 7). Its
gate-level simulation failed every test on both netlists at every seed:
``rsr_assembly.v:704: Assertion failed in otley_rsr_tb.dut.u_u_chan1.u_assembly``.
Run R20 gives the cause and the fix. The rest of that run was stopped
unfinished; its results are not used. The top's DRC was not
started (run R16's had been stopped after 13 of its windows, at 39 GB).

4 What is left
==============

- Setup at both levels, through port budgets from a deep tree under the
  derates, and the feedthrough's bound; transition on the feedthrough.
- The clock-gate test enables' transition (fixed in run R20).
- The top's gate-level simulation, DRC and the rest of its sign-off.
