.. ======================================================================
.. R02-retimed-placement.rst
.. Placement of both levels after the per-row retiming
.. ======================================================================

=========================================
R02 Placement after the per-row retiming
=========================================

1 What was run
==============

Both levels were synthesized, floorplanned and placed at commit 9c84bef with
``make THREADS=4 rsr_channel-place otley_rsr-place``. The RTL is that of
commit 764a620 (partition) and 510f728 with 058393c's placement of the row
registers (top). Timing is at the slow corner with the long-life derates,
20 ps of setup uncertainty and the scan flip-flops in, with placement
parasitics. Clock trees, routing and sign-off were not run. The partition
figures agree exactly with an earlier placement of the same RTL.

2 Results
=========

The figures below are from the placement reports (``2_place.rpt``) of this
run, with R01 beside them.

==========================  ===========  ===========  ===========  ===========
figure                      partition    partition    top R01      top R02
                            R01          R02
==========================  ===========  ===========  ===========  ===========
die (um)                    330.0 x      324.9 x      858.6 x      793.8 x
                            129.6        118.8        572.4        529.2
synthesized cells           --           87,110       --           46,931
placed cells                180,914      153,629      120,862      128,915
buffers                     50,811       48,761       81,290       81,562
flip-flops                  26,359       25,228       16,798       19,553
utilization                 76.2%        78.2%        74.0%        78.9%
SLVT share                  21.3%        15.4%        25.0%        24.4%
WNS (ps)                    -2,268.6     -102.2       -1,977.7     -226.7
TNS (ns)                    -2,170       -52.2        -3,276       -280.9
global-route overflow       0            0            23,458       175
==========================  ===========  ===========  ===========  ===========

3 Paths
=======

In the partition the worst paths are the feedthrough bits. The two backward
bits run through eight repeaters of about 30 ps each and arrive at 302 ps
against the 200 ps bound:

::

    thru_bwd_in[1] -> thru_bwd_out[1]   arrival 302.2   required 200.0   slack -102.2

The forward bits miss by up to about 100 ps the same way. The first register
paths are the job-table check in the ingress (``u_ingress.desc_word`` to
``check_double_q``, -99.6 ps, the syndrome and the double-error detect in one
cycle), the context line counter from the beat's context number (-82.7 ps),
the injector's ready-queue read (-78.8 ps) and the ring-full compare of the
publisher (-74.4 ps). The 60 ps transition limit is broken on the two
backward feedthrough bits at their input pins (114 ps).

At the top the worst path is the crossbar's DAT queue read select to the
gather register (``u_xbar.u_dat_lane.g_queue[6].u_queue.read_select`` to
``gather_flit``, -226.7 ps), a select with a fanout of about 300. Next come
the column-B engine inputs through the column-A feedthrough (-218 ps), the
credit counters and the dispatcher's taken-to-ready path. The 175 overflow
sits on M7 over the partitions, on the clock net, where the M6 to M8 via
stacks along the whole overlap of the pin straps take the M7 tracks.

4 Outcome
=========

Against R01 the retiming took the partition from -2,269 ps to -102 ps and the
top from -1,978 ps to -227 ps, and the top's overflow from 23,458 to 175.
Neither level is within 35 ps of the period yet. The top carries 81,562
buffers for 46,931 synthesized cells, most of them on the 300-bit buses that
the 60 ps transition limit buffers along their length.
