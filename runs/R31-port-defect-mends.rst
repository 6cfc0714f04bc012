.. ======================================================================
.. R31-port-defect-mends.rst
.. Five RTL mends at the ports, with both levels built again
.. ======================================================================

==========================================================
R31 Five RTL mends at the ports, both levels built again
==========================================================

1 Cause and fix
===============

Five faults were found by driving the block at its pins with legal input.
Each was mended at its cause, and each has a run of its own that fails on
the RTL before the mend and passes after it.

=======================  ==============================================  ==================  =======================
fault                    cause and mend                                  run                 before the mend
=======================  ==============================================  ==================  =======================
REQ queue overflow       eight entries held at three, with up to seven   ``rsr_channel``     a REQ left twice, 43
                         requests still in flight behind the            ``req_stall``       transactions never
                         registered hold; now ten entries held at                            drained
                         three (commit 9ad91a0)
early LIMIT record       the limit token reached the record queue at     ``rsr_channel``     the record offered at
                         the first beat; the job table is now read for   ``limit_record``    cycle 447, before the
                         the record at the job's ``tlast`` (9bec24f)                         tlast; the next job
                                                                                             lost as UNOPENED
first-beat wait          the 16-cycle wait counted only at the head of   ``otley_rsr``       the unopened beat took
                         the ingress queue; each beat now carries its    ``unopened_hold``   a later open and sent
                         age from the pins through the slice's hold                          32 bytes for 1
                         (a8278e6, b78d5d8)
header lead              an open took 6 cycles to the job table; now 4   ``otley_rsr``       11 cycles at a lead of
                         (a23ea28)                                       ``header``          4 and 5, 15 at 0
read at a main reset     the crossing's answer was cleared while its     ``otley_rsr``       14 of 52 reads OKAY
                         acknowledge was crossing; it is now held until  ``reset_read``      with 0x00000000
                         the request falls (0ac5ed2)
=======================  ==============================================  ==================  =======================

The header figure over all eight channels is given below for each lead of
the open before the first beat, without and with a corrected job-table
bit.

==========  ==========  ===============  ===============
lead        bound       before           after
==========  ==========  ===============  ===============
6 to 8      10          9 / 10           9 / 10
4 and 5     10          11 / 12          9 / 10
3           11          12 / 13          10 / 11
0           14          15 / 16          13 / 14
-1 to -8    14 - lead   15 - lead / 16   13 - lead / 14
                        - lead           - lead
==========  ==========  ===============  ===============

The main reset run's credit stall drew 4 to 43 beats for each of four jobs
a channel, and with the faster open path one channel drew fewer beats than
the credits already granted, so its tready never fell. The run now offers
each channel at least 160 beats there (commit 894d3d8). The partition's
placement stopped on the ingress's new registers selected by eng_tvalid
and job_valid, which now join the pin regions (commit 23e4421).

The acceptance runs were restored to the crossbar's six-cycle credit loop
and to bursts of up to 240 slots. Their figures on this RTL are in section
4.

2 Flow
======

Both levels were built from synthesis with 8 threads at commit 23e4421.
The table gives the flow's figures at the slow corner with the long-life
derates, hold at the fast corner, on extracted wires after the ECO stage.

======================================  =====================  =====================
figure                                  R30                    R31
======================================  =====================  =====================
partition cells, synthesis              88,029                 88,664
partition setup WNS / TNS               -6.9 ps / -0.026 ns    -142.2 ps / -30.4 ns
partition hold                          +6.1 ps                +5.4 ps
partition feedthrough bound             -6.9 ps                -38.4 ps
partition registers after the pin       286.6 to 350.6 ps      296.1 to 351.6 ps
partition skew, design report           64.0 ps                55.4 ps
partition trunk wire off M5-M6          65.62 um               183.73 um
partition global-route overflow         11                     24
top setup WNS / TNS                     -148.4 ps / -288 ns    -186.3 ps / -386 ns
top hold                                -11.7 ps               -10.2 ps
top pins over the slew limit, flow      3,393                  77
top partition clock pins                285.0 to 290.4 ps      283.6 to 290.8 ps
top flip-flops and latches              484.3 to 587.6 ps      493.4 to 575.3 ps
block skew, every register              156.6 ps               149.0 ps
top trunk wire off M6-M7                0.37 um                1.23 um
top global-route overflow               89                     61
router DRC, both levels                 0                      0
======================================  =====================  =====================

The partition lost most of its slack. Its setup repair on the global
routes ended at -86.4 ps on 552 endpoints (-37.6 ps before its hold
rounds), and the incremental global route after it, with 18% of the die
asking for more tracks than it can fill near the first staging pair, took
it to -136.6 ps before detailed routing. The ECO stage then undid its
third round, whose cells did not route, and kept -142.2 ps. The worst paths run from the ingress's keep count
(``u_ingress.beat_count``) through the assembly's slot logic into the
injector's offer queue (``u_injector.u_offer.read_pointer``), whose clock
arrives 60 ps before the launching register's, and from the first staging
bank's check macro, whose output drives a small inverter through 12 fF
(129.5 ps of slew), into its syndrome registers. The same flow on the RTL
before these mends, built on this machine, finished at -12.6 ps.

::

    u_ingress.beat_count[3] -> u_injector.u_offer.read_pointer[2]      -142.2
    u_staging.u_bank0.u_check.u_macro -> u_staging.u_check0.flag_syndrome_q[22]  -120.7
    thru_fwd_in[80] -> thru_fwd_out[80] (bound 250 ps)                  -38.4

The top's ECO round routed this time and took its slew misses from 797 to
77. Its worst paths are partition outputs through a neighbour's
feedthrough (282.9 ps in the view, against the 250 ps bound) into the
crossbar's clock gates, and the port paths of run R28.

3 Project checks
================

The scan shift passed through the 4 chains of the partition's final
netlist (6,433 cycles) and the 33 of the top's (8,549 cycles). Both final
netlists were proved equal to their placed ones; the partition's proof,
undecided in run R30, passed.

4 Sign-off
==========

The partition's whole sign-off ran with 6 threads beside the top's
checks and CI, in 6,535 s. LVS, DRC, gate-level simulation (18 of 18),
the rtl and equiv proofs, crossings, clocks (latency 289.3 ps, skew
49.2 ps, clock slew 36.8 ps), power (91.7 mW) and coverage passed. Hold
is met with +3.3 ps at the fast corner. Its figures are in
runs/signoff.csv. It missed the checks
below, of which ir and mutants were not yet listed when it ran.

::

    OPEN  slack   setup/func/SS -0.13442 ns, u_ingress.beat_count[3] to u_injector.u_offer.read_pointer[2]; 720 of 52092
                  output_setup/func/SS -0.045827 ns, thru_fwd_in[80] to thru_fwd_out[80]; 66 of 802
                  output_setup/func/TT -0.009222 ns; 1 of 802
    OPEN  electrical  slew/func/SS: 1690 pins over; worst rebuffer53861/A 0.2605 ns
    FAIL  ir      drop/VDD 0.613 % (at most 0.6); drop/VSS 0.62086 %
    FAIL  mutants all: 25 of 30 caught (at least 85 %); control 18 of 20
                  survivor 0: rtl/rsr_injector.v:326, bit 75 of the rebuilt REQ in u_injector.g_request[5]
    SIGNOFF FAIL rsr_channel (not signed off): 23 passed; failed: mutants, ir; open: slack, electrical, goals

The new mutant survivor lies in a REQ rebuilt after a corrected job-table
bit while five or more REQs wait in the deepened queue. No run corrects a
job-table bit during a REQ credit stall, which is the test it needs.

The top's sign-off ran with --only and passed lock, size, structure,
design, equiv, bench (16 of 16) and the placement and grid checks. It was
stopped in its timing checks after 90 minutes, when memory ran short with
the partition's run and CI beside it, so that CI could run again.

5 What was not run
==================

The top's timing, electrical, clocks, crossings, IR and DRC checks, flat
timing and the hand-off views were not run on run R31's layouts. No
second layout run was made to recover the partition's setup, which is the
next work.
