.. ======================================================================
.. R06-partition-record-head.rst
.. Partition record read, write-queue search and flag stage
.. ======================================================================

===================================================
R06 Partition record read and staging write queue
===================================================

1 Cause
=======

After R04 the partition missed by 61.8 ps. The worst path read a finished
record through a 16-to-1 select of 135 bits in the assembly and then built
the staging check bits in the same cycle, with a slow buffer from the last
design repair on it. The staging bank's write-queue search drove a select
of 290 bits straight from the hit. The context number of a beat fanned out
to the injector's offer count across about 206 um, and bank 0's check flags
decoded the syndrome and crossed to the injector in one cycle.

2 Fix
=====

The assembly keeps a register copy of the record queue's head, reloaded in
every cycle from the next entry when the head leaves, and a CRC written in
the same cycle goes straight into it, so record timing is unchanged. The
write-queue search registers only the hit and which entry held it, and the
word is read from that entry a cycle later. This is safe because a read is
issued only while the queue holds at most one entry, and it removes 290
flip-flops. Bank 0's flags get a second syndrome register and one more
stage, the injector's head read pointer is kept in four copies, and the
FIFO count has its next values ready so that a late push or pop only picks
one. The feedthrough had taken 166 ps against its 200 ps bound, so 15 ps of
the bound moved to the own inputs and ready outputs (185 ps and 515 ps).

3 Results
=========

The figures below are from ``make THREADS=4 rsr_channel-place``. R06a to
R06c are trial placements in the course of the change, and R06c is the RTL,
constraints and flow of commit 93c7b63.

==========================  ========  ========  ========  ========
figure                      R04       R06a      R06b      R06c
==========================  ========  ========  ========  ========
WNS (ps)                    -61.8     -41.3     -53.3     +10.0
TNS (ns)                    -1.74     -1.29     -5.25     0
synthesized cells           86,254    84,507    --        84,583
placed cells                153,771   152,637   155,721   146,623
buffers                     41,435    42,576    42,051    45,903
SLVT share                  13.1%     16.5%     14.5%     15.0%
overflow                    0         0         0         0
worst feedthrough (ps)      166.8     174.2     182.9     165.9
==========================  ========  ========  ========  ========

R06a split the budgets at 175 ps and 505 ps and made the head copy wait a
cycle for the CRC, which dropped the bench's acceptance to 973 beats per
1,000 cycles, so the CRC bypass replaced it. R06b kept even and odd head
copies and lost 46 ps at the staging write queue, so it was dropped. Its
feedthrough took 182.9 ps, which is why only 15 ps of the bound moved.

R06c meets timing at placement with its worst path at +10.0 ps (``job_ready``
to its pin). R06a and R06b, on nearly the same RTL, ended at -41.3 and
-53.3 ps, and R06c passed because the repair's last phase closed 175 failing
endpoints from -36.4 ps. The result therefore varies by about 30 ps between
runs and is not yet a reliable pass. The input paths from ``eng_tvalid``
moved by about 25 ps as the ingress registers landed 50 to 90 um from their
pins. Hold and every stage after placement were not run.

The equivalence job on the R06c placement ended without an answer after
1,200 s (exit 2). It named ``u_assembly.request_flit[40]``, a register whose
data is a constant 0 in the RTL, which synthesis had fed from a logic net
and the layout repair from a tie cell, and left 176 reference registers
unpaired.
