=====================================================
Run 13: cycles lost on the reply path of one section
=====================================================

In release 1.0, 256-byte blocks that start inside a host line reach
393.4 Gb/s in ``test=types``, below the line rate. Each such block is one
read of five beats, so one host write a cycle would allow 409.6 Gb/s, and
400 Gb/s needs the 10,000 beats within 10,240 cycles. The run took 10,413.

``make reply-loss`` builds the testbench, unchanged, under a probe top
(``scripts/reply_loss_probe.sv``) that writes the reply path's state once a
cycle. ``scripts/reply_loss.py`` then classifies every cycle of the two
vector layouts of ``test=types`` from the first read to the last host write.
A cycle with a host write is useful. Every other cycle is traced back along
the direct path, five edges to its lookup and one more to the port, and is
charged to one cause: the transport (no read outstanding, or no beat due yet),
a drop, a crossing bubble, the reply buffer, or ``reply_ready`` low with the
term of the ready flop that was false. The script fails when a write has no
beat behind it, a cycle cannot be charged, the counts do not add up to the
interval, or its rate differs from the testbench's figure. It was seen to fail
on a cut trace, on a log edited to BENCH FAIL, on a trace with one write
removed, with that write's output register cleared as well, and with one
``reply_valid`` cleared.

Cause
=====

The counts over the whole interval of each layout on the release 1.0 RTL are
given below in cycles.

=======================================  =================  =================
Cause                                    Unaligned 5 beats  Aligned 4 beats
=======================================  =================  =================
interval, first read to last write       10,413             8,583
host writes                              10,000             8,000
pipeline fill before the first read      6                  6
first read's round trip                  28                 19
transport idle, no beat due yet          0                  5
``reply_ready`` low, release entries     379 (182 stalls)   553 (267 stalls)
=======================================  =================  =================

No cycle was lost to the reply buffer, the skid register, the lookup slot,
a crossing beat, credits or a refused release. The buffer stayed empty,
credits never fell below 42 of the 64, ``release_ready`` was never low while
a release was offered, and the transport always had a beat due while
``reply_ready`` was low. The request side ran ahead: up to all 512 tags were
outstanding, and the last read left 2,600 cycles before the last write.

A last beat reserves a release entry when it is accepted, at edge 0, and the
entry is returned when its release transfers, at edge 7 at the earliest. The
ready flop counts the reserved entries without the transfer at the same
edge. Each last beat therefore holds one of the four entries over eight
edges, which cover the whole pipeline and not only the queue, and
``reply_ready`` falls whenever four last beats are accepted within about
eight cycles. The transport interleaves the due reads at random, so this
happens at a last beat in every four or five beats. The queue itself never
held more than one release. A stall costs one to three cycles, and stalls
that follow each other run together into losses of up to five cycles.

The trace below, from ``make reply-loss`` with ``--show``, has the last beats
of tags 271, 0, 275 and 7 accepted in six cycles. ``reply_ready`` (rr) is
then low for three cycles while the beat of tag 9 waits, and the three
missing host writes (hw) follow six cycles later. The column resv is the
count of reserved entries and relv the release offered.

.. code-block:: text

   cycle   rv   rr  tag  off   by   la   hw cred resv room relq relv relr  lost to
   160158   1    1  271  242   14    1    1   42    0    1    0    0    1
   160159   1    1   14  178   64    0    1   42    1    1    0    0    1
   160160   1    1    0  242   14    1    1   42    1    1    0    0    1
   160161   1    1  275  242   14    1    1   42    2    1    0    0    1
   160162   1    1   15  178   64    0    1   42    3    1    0    0    1
   160163   1    1    7  242   14    1    1   42    3    0    0    0    1
   160164   1    0    9    0   50    0    1   42    4    0    0    0    1
   160165   1    0    9    0   50    0    1   44    4    0    1    1    1
   160166   1    0    9    0   50    0    1   46    3    1    0    0    1
   160167   1    1    9    0   50    0    1   47    3    1    1    1    1
   ...
   160170   1    1    3  242   14    1    0   45    1    1    1    1    1  ready low: release entries reserved
   160171   1    1   14  242   14    1    0   45    1    1    0    0    1  ready low: release entries reserved
   160172   1    1    1  242   14    1    0   45    2    1    0    0    1  ready low: release entries reserved

Fix
===

The release queue in ``scatter`` gets eight entries in place of four. With
at most one last beat accepted a cycle, eight entries cover the eight edges
of a reservation, so ``reply_ready`` falls for release entries only while
releases are refused. The change is the patch ``eco/release_queue.patch``,
applied to a copy of the RTL by the ECO (run 14). It adds four queue
entries of 38 flops and one bit to each of the reservation and queue counts.
An alternative was tried on a copy of the RTL. Counting the transfer at the
same edge with four entries recovered only 171 of the 379 cycles
(399.9 Gb/s), and it puts ``release_ready`` into the ready flop's input.

The counts of ``make reply-loss-eco`` on the patched copy are given below.

=======================================  =================  =================
Cause                                    Unaligned 5 beats  Aligned 4 beats
=======================================  =================  =================
interval, first read to last write       10,035              8,031
host writes                              10,000              8,000
pipeline fill before the first read      6                   6
first read's round trip                  28                  22
transport idle, no beat due yet          1                   3
``reply_ready`` low, release entries     0                   0
payload rate                             408.2 Gb/s          510.0 Gb/s
=======================================  =================  =================

All twelve runs of the testbench pass on the patched copy, under sign-off's
bench check. The workload run rose from 475.0 to 508.4 Gb/s, the 128-byte
layout on two sections from 372.3 to 496.2 Gb/s, and the 128-byte layout on
one section, which the iterator limits, stayed at 253.3 Gb/s (253.5 before).

A second loss
=============

The same script on ``test=descriptors``, whose host pool holds 16 credits,
shows an older loss of the reply buffer. Once a beat has gone to the buffer,
every beat accepted while it waits is buffered too, and each drain holds
``reply_ready`` low for a cycle. The path then takes one beat and drains one
beat in turn, at half a beat a cycle, until the input pauses. With eight
release entries the input pauses less often, so the trap lasts longer, and
the run took 10,141 cycles against 9,133 in release 1.0. A copy in which a
buffered beat at the head turns direct once the buffer is empty and two
credits and a release entry are free took 7,285 cycles, with all runs
passing. That change touches the lookup of the tag banks and the buffer's
write, so it is left to the next rebuild from RTL and is listed open
(review finding S7).

Not run
=======

The probe was built with the simulator's two-state build and run at the
testbench's default seed only. The protocol models were not rerun, because
the depth of the release queue is a constant of the reply model, which is
checked at its smallest size, and neither the reply handshake nor the window
pipeline changed.
