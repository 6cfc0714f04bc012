.. ======================================================================
.. R04-partition-feedthrough.rst
.. Partition feedthrough repeaters and ingress check at placement
.. ======================================================================

==================================================
R04 Partition feedthrough and ingress check paths
==================================================

1 Cause
=======

In R02 the feedthrough missed its 200 ps bound by 102 ps. The placement
estimate took the general signal wire value of 32 ohm/um, where M6 has 11.9,
and the eight repeaters of a bit stood about 40 um apart, so each one cost
more than the wire that it saved. Two of them stood at the same x to make the
climb to the output height, and the east-to-west bits had no repeater near
their input pin, so the outside driver saw 69 um of wire (77 ps transition).

The ingress check path built the double-error flag from the 57-column decode,
and the word register also drove the descriptor across the partition, which
added three buffers (about 90 ps).

2 Fix
=====

Each feedthrough bit gets a repeater at its input pin, then one every 120 um
or less (100 um for the stretch that climbs on M5), on nets held to M5 and M6
so that the estimate and the router see the same layers. Longer stretches
were faster but broke the 60 ps transition limit (140 um gave 82 ps). The
ingress tells single from double errors by the syndrome's parity, which was
compared with the old decode over every syndrome of the 57/7 and 65/8 codes
with no difference. The route and frame have their own registers, and the
ready outputs have pin-only copies beside their valid pins. The staging
bank's forward hit and the assembly's read of the record fields are split by
load. A last sizing-only repair follows the final design repair, because one
slow buffer that the design repair put on a failing path cost 55 ps.

3 Results
=========

The figures below are from ``make THREADS=4 rsr_channel-place`` before and
after, the latter on the RTL and flow of commit a0a2e01.

==========================  ===========  ===========
figure                      R02          R04
==========================  ===========  ===========
WNS (ps)                    -102.2       -61.8
TNS (ns)                    -52.2        -1.74
worst feedthrough path      302 ps       167 ps
failing register groups     103          25
synthesized cells           87,110       86,254
placed cells                153,629      153,771
buffers                     48,761       41,435
SLVT share                  15.4%        13.1%
utilization                 78.2%        76.4%
overflow                    0            0
transition violations       5            0
==========================  ===========  ===========

The worst path left is the assembly's record select (135 bits, 16 to 1)
into the staging check bits, at -61.8 ps. Two trial placements failed and
are not in the commit: setting the repair price before global placement made
the placer rebuild the feedthrough nets, which the repeater plan then
refused, and a full timing repair after the last design repair lost 9 ps to
legalization. The partition bench passes on this RTL. The routed delay of the
feedthrough is not yet known, because the flow stops at placement.
