.. ======================================================================
.. R03-stream-contexts.rst
.. Partition cell count against STREAM_CONTEXTS
.. ======================================================================

==========================================
R03 Partition size against STREAM_CONTEXTS
==========================================

1 What was run
==============

The partition was synthesized at commit 9c84bef with ``STREAM_CONTEXTS`` set
to 1, 2, 3 and 4, each time at the slow corner with the project's synthesis
script and constraints. Only the parameter's default in a copy of
``rsr_channel.v`` was changed for the runs at 1, 2 and 4. Layout was not run
for these.

2 Results
=========

The counts below are those of the cell count report of each synthesis.

===================  ============  ============  ============  ============
``STREAM_CONTEXTS``  1             2             3             4
===================  ============  ============  ============  ============
kit cells            80,827        83,970        87,110        89,075
flip-flops           24,340        24,784        25,228        25,672
buffers              1,371         1,587         1,711         1,571
SLVT share           6.1%          6.3%          6.9%          6.0%
===================  ============  ============  ============  ============

One stream context costs about 3,000 cells and 444 flip-flops. Going from 3 to
1 takes 7% off the partition, not the third that the estimate assumed, because
the rest of the partition is far larger than planned. The largest register
groups at 3 contexts are the injector's ready queue of completed lines (5,120
flip-flops, 256 entries of 20 bits), the assembly's CRC and line information
tables (2,136 and 2,160), the injector's DAT queue (1,878) and the wide
pipeline registers of the assembly and the injector (about 3,000).

3 Decision
==========

``STREAM_CONTEXTS`` stays at 3. No value from 1 to 4 comes near the planned
37,000 cells, and 1 would save 6,300 cells while dropping interleave from
three jobs to one. The partition is 2.4 times the estimate at every setting.
The size bar of the specification (1.5 times its setting of 74,000, so
111,000 cells) is met at every setting.
