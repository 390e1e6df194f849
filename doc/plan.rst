===============================================
rndv_engine Plan and Specification, Release 1.6
===============================================

1 Design
========

1.1 Function
------------

The rendezvous datatype engine (``rndv_engine``) pulls large messages for one
port of a dual-port 400 Gb/s NIC by receiver-driven remote reads. Software
loads datatype descriptors and posts a message through the register port. The
engine walks the receiver's datatype, cuts its contiguous runs into tagged
remote reads of at most 4 KiB, holds each peer to its window, and writes each
reply beat straight to its host address through a 512-bit byte rotator. When
all reads of a message have been written, its slot number is returned through
the register port.

The block is implemented flat as one level in ASAP7 at 1.0 GHz, with about
72,000 synthesized cells and eight SRAM macros. A hierarchy was not chosen
because all the wide buses enter and leave on the west edge, and a partition
boundary would only add budgets to the 512-bit paths. The ports, formats and
registers are given in the rndv_engine Interface Specification.

1.2 Size parameter
------------------

The parameter ``NUM_ITERATORS`` sets the number of parallel layout iterators
(N below). It may be set from 2 to 4, to the value whose cell count comes
nearest the planned size. One iterator is not allowed. A layout that carries
into level 1 on every run gives one run every 4 cycles (section 6.2), and at
128-byte blocks the ``test=types`` run measured 253.3 Gb/s for such a layout
on one section against 496.2 Gb/s on two. At 256-byte blocks one iterator
exceeds line rate on every layout measured, whether the blocks start on a
64-byte host line or inside one, so messages of outer count 1, which run on
one iterator, reach it too (section 6.2).
Iterators beyond two raise the rate for small blocks further, so they serve
the function.

The block was planned at about 50,000 cells. The first synthesis at N = 2 gave
71,874 cells and 19,064 flops, so N stays at 2 and the planned size is
corrected to 72,000 synthesized cells. After scan insertion, repair and
detailed placement the block holds 78,848 standard cells besides 5,461 tap
cells and the eight macros, within the sign-off ceiling of 100,000 placed
cells.

The size of each unit, synthesized alone at N = 2 with budgets of its own, is
given below. The counts include the unit's macros and are estimates.

===================================================  =======  ======
Units                                                Cells    Flops
===================================================  =======  ======
``scatter``, ``reply_buffer`` and ``tag_table``      25,512   7,471
``message_control``                                  14,131   3,414
``layout_iterator``, each of two                     8,148    1,794
``descriptor_fetch``                                 4,144    1,436
``request_generator``                                3,490    1,085
``flow_control``                                     3,238    479
===================================================  =======  ======

At N = 4 ``message_control`` grows to 39,499 cells, because the message bases
then move from the checkpoint store into flops (section 5.1).

2 Units and data flow
=====================

2.1 Units
---------

The engine is built from the units below. Each unit is one module in one
file, and the regions that clock them are given in section 8.3.

=====================  =====================================  ====================================================
Module                 Instance                               Function
=====================  =====================================  ====================================================
``scatter``            ``u_scatter``                          reply input and skid registers, host credits, tag
                                                              lookup, byte rotator, byte enables, host write
                                                              output, release queue
``reply_buffer``       ``u_reply_buffer``                     64 reply beats held while host credits are short
``tag_table``          ``u_tag_table``                        512 tags in two banks, map of available tags,
                                                              allocation, read request queue
``layout_iterator``    ``gen_iterator[i].u_layout_iterator``  walks one section of a message and yields runs (N
                                                              instances)
``request_generator``  ``u_request_generator``                cuts runs into reads, window check and take, park
                                                              and yield
``flow_control``       ``u_flow_control``                     window copies of active peers, merging release
                                                              queue, window table walk
``message_control``    ``u_message_control``                  64 message slots, sections, checkpoints, grants,
                                                              wake, completion
``descriptor_fetch``   ``u_descriptor_fetch``                 LOAD commands, landing FIFO, descriptor store and
                                                              its read ports
``csr_block``          ``u_csr_block``                        register port, command queue, completion queue and
                                                              DROPPED counter between the clocks
=====================  =====================================  ====================================================

``u_reply_buffer`` is instantiated at the top beside ``u_scatter``, on the
buffer clock. ``csr_block`` holds the modules ``command_queue``,
``completion_queue`` and ``drop_counter``. SRAMs, clock gates, clock muxes
and synchronizers are instantiated only through the wrappers
``sram_256x128``, ``sram_256x64``, ``sram_64x256``, ``clock_gate``,
``clock_mux``, ``sync_cell`` and ``reset_sync``. Inside each SRAM wrapper the
macro instance is ``u_macro``.

2.2 Data flow
-------------

A message passes through the units in the following steps.

1. A command is written through the register port and crosses into the core
   clock. LOAD goes to ``descriptor_fetch``, POST to ``message_control`` and
   WINDOW to ``flow_control``.
2. A LOAD fetches 32-byte descriptor entries from host memory on the
   descriptor interface and writes them into ``u_desc_store``.
3. A POST writes the message's base addresses, splits the message into N
   sections and writes each section's start checkpoint to ``u_ckpt_lo`` and
   ``u_ckpt_hi``. The sections enter the ready set.
4. An idle iterator is granted the next ready section. Its checkpoint is read,
   a window copy for the peer is acquired, and the iterator walks the datatype
   from the descriptor store.
5. The request generator takes runs from the iterators, cuts them into reads,
   takes the bytes from the peer's window copy and hands each read to
   ``tag_table``, which writes the tag entry and then sends the read request.
6. Reply beats enter ``scatter``, which looks up the tag, rotates the bytes to
   their host lanes and writes the host line. Beats wait in ``reply_buffer``
   while host credits are short.
7. When a tag's last beat has been written, the tag is released. The tag is
   freed, its length returns to the peer's window, the slot's outstanding
   count falls and parked sections of the peer are woken.
8. When all sections of a slot are done and no read is outstanding, the slot
   number is queued to the COMPLETION register and the slot becomes free.

3 Reply path
============

3.1 Input and path choice
-------------------------

The reply port feeds two ungated registers, the input register and the skid
register, which form a queue of two beats. A beat is accepted at the edge at
which ``reply_valid`` and ``reply_ready`` are both high, called edge 0, and
its path is chosen at that edge. The beat takes the direct path when the
reply buffer holds no beat, no beat bound for the buffer waits in the queue,
and at least two host credits are free. Both credits are then reserved.
Otherwise the beat is bound for the buffer, and its path is chosen again in
the cycle in which it is at the head of the queue. It then either turns
direct (section 3.5) or is written into the buffer at the next edge.

3.2 Pipeline
------------

A beat on the direct path passes the edges below.

====  ===========================================================================
Edge  Work
====  ===========================================================================
0     beat into the input register, path chosen, two credits reserved
1     tag bank read, addressed by ``lookup_tag`` in the cycle before, free bit
      registered, beat into stage 1. A beat bound for the buffer turns direct
      with two credits reserved, or is written into the buffer
2     entry registered, rotate amount (destination bits 5:0) and line end
      formed, one credit returned for a beat within one line and two for a
      dropped beat, ``drop_pulse`` raised, buffer macros read for a drained beat
3     rotation by 32, 16 and 8 bytes, host line address formed
4     rotation by 4, 2 and 1 bytes, byte enables of the first line
5     host write output register, first or only line
6     second line of a crossing beat, at the line address plus 64 with the same
      data and the remaining byte enables
====  ===========================================================================

The mapping of beat bytes to host lines and byte enables, and the order of
host writes, are given in the Interface Specification, section 4.2.

3.3 Host credits
----------------

The host credit counter is 8 bits wide and on the ungated clock, so the host
may hold at most 255 credits granted and not yet consumed. A
``hostwr_credit`` pulse is registered before it is counted. Two credits are
reserved for every beat that enters the write path, at its acceptance, when
it turns direct at the head of the queue, or when it is drained, because the
line split is known only after the table lookup. The spare credit is returned
at edge 2 when the beat stays within one line, and a beat dropped at its
lookup returns both. No beat is taken directly, turned direct or drained with
fewer than two free credits. At most one beat reserves credits at an edge,
because a beat is taken directly or turns direct only while the buffer is
empty, a drain needs a buffered beat, and a beat bound for the buffer at the
head keeps the beat behind it off the direct path.

3.4 Line-crossing beats
-----------------------

A beat whose bytes cross a 64-byte host line gives two host writes, the second
one cycle after the first. The crossing is found in the cycle after edge 1.
The beat behind it then stays in the lookup slot for one cycle, so a bubble
follows the crossing beat and the output register uses the bubble's cycle for
the second line. A beat already on its way goes into the skid register, and
``reply_ready`` is low for the next cycle. Because the transport splits beats
at the host lines that a read request names, crossing beats are rare in
normal traffic. Each crossing beat therefore costs one cycle of the path. In
the ``test=crossing`` run, 4 KiB reads of which every fifth starts 32 bytes
into a line gave 2,560 beats, 512 of them crossing, in 3,069 cycles at a pool
of 32 credits, which is 0.834 beats and one host write a cycle.

3.5 Reply buffer
----------------

The reply buffer holds 64 beats. Beat data is kept in ``u_rbuf_lo`` (data bits
255:0) and ``u_rbuf_hi`` (bits 511:256), and tag, offset, byte count and last
flag are kept in 64 x 29 flops without reset. The macros are single-ported,
so at each edge the buffer either writes one beat or reads one, never both.
While the buffer holds a beat, or a beat bound for it waits in the queue,
every accepted beat is bound for the buffer. Such a beat is written behind
the buffered beats unless it turns direct at the head of the queue.

A beat that was bound for the buffer turns direct at the head of the input
register at an edge at which all of the following hold:

- the buffer holds no beat (the drain slot may still hold the last one),
- at least two credits are free in the count registered at the edge that
  starts the beat's cycle, as for a drain,
- fewer than eight release entries are reserved before the turn, so that a
  last beat can turn with seven reserved and take the eighth.

The turn takes two credits and, for a last beat, a release entry, and sets
the beat's direct flag, so that the beat is turned once and then waits at
the head like any direct beat. A beat in the drain slot is older and is
looked up first, and a crossing beat in stage 1 holds the turned beat at the
head with its credits and release entry kept. Without the turn, one buffered
beat kept every later beat of a short credit pool on the buffer's path,
which alternates a fill and a drain at half a beat a cycle until the input
pauses (review finding S7).

A drain is decided at an edge when all of the following hold:

- the buffer holds a beat,
- at least two credits were free in the cycle before that edge,
- fewer than eight release entries are reserved (section 3.7).

The drain reserves two credits and moves the oldest beat's tag, offset, byte
count and last flag into the drain slot. The drain slot is looked up in the
next cycle, ahead of the input register, and its data is read from the buffer
at the edge that moves it into stage 2. Drains follow each other every cycle
while credits last. These rules keep every beat of a tag ahead of the tag's
last beat, because a later beat can neither pass the buffer nor take a
returned credit ahead of its head. A beat turns direct only at the head of the
queue with the buffer empty, so every beat taken before it has been looked
up or waits in the drain slot, which is looked up first.

3.6 Reply ready
---------------

``reply_ready`` is a flop, gated at the port by the core reset (section 9).
It is high in a cycle exactly when all of the following hold after the edge
that starts the cycle:

- ``core_open`` is high and the core is not in reset,
- the skid register is empty,
- the drain slot is empty,
- at most 62 buffer entries are in use or on their way,
- fewer than eight release entries are reserved, counting a last beat that
  may be accepted at that edge and a last beat that turns direct at that
  edge, and not counting a release that transfers at that edge.

3.7 Dropped beats and releases
------------------------------

Whether a tag is free is tested at the beat's lookup, which for a buffered
beat is when it leaves the buffer. A beat whose tag is free gives no host
write, returns both credits at edge 2 and raises ``drop_pulse`` for one
cycle, which increments DROPPED. A beat whose tag is allocated at its lookup
is written as data of the read that holds the tag. A beat for a tag freed by a
core reset is therefore dropped only if the tag has not been allocated again
by its lookup, and the integration rule that resets the transport with the
core keeps such beats away (rndv_engine Integration Notes, section 8).

A tag is released after the final host write of its last beat, which for a
crossing beat is the second write. The release enters a queue of eight entries
in ``scatter`` at the edge after the cycle that carried that write, and
``release_valid`` is high at the earliest in the following cycle. The release
carries the tag, peer, length, slot and section, and no unit uses the
section. On the transfer,
``tag_table`` frees the tag, ``flow_control`` adds the length to the peer's
window and ``message_control`` lowers the slot's outstanding count.
``tag_table`` and ``message_control`` always take a release, and
``flow_control`` can refuse one (section 5.6).

A release entry is reserved when a last beat is accepted on the direct path,
turns direct at the head of the queue or is drained, and is returned when its
release transfers or the beat is dropped. A beat enters the write path only
while an entry can be reserved for every last beat already in the path and
for this beat, so the queue never overflows while releases are refused. The
count of reserved entries equals the last beats past their reservation, in
the queue, the drain slot, stages 1 to 4 and the output register, plus the
queued releases, and an assertion checks it in every run.

An entry is held over eight edges, from the acceptance of its last beat at
edge 0 to the transfer of its release at edge 7 at the earliest. The ready
flop loaded at edge 7 counts the entry of a release that transfers at that
edge as free, so with one last beat accepted a cycle it counts the entries
of the beats taken at edges 1 to 6 and of the beat that may be taken at
edge 7, which makes seven. Eight entries therefore keep ``reply_ready`` high
at one last beat a cycle while releases are taken, and it falls for release
entries only while ``flow_control`` refuses releases (review findings S6
and W3). The turn and the drain test the entries reserved before their edge,
without the entry that they take, and do not count a transfer.

3.8 Latency
-----------

The latency from acceptance to ``hostwr_valid`` is given below. The limit
from the Statement of Work (Known risks) is 7 cycles without contention. The
testbench checks it in every run on each beat that is taken while every beat
ahead of it went by the direct path and the credits counted cover two for it
and two for each beat ahead (section 14.1). The figures are those seen in the
runs named, and the cases of beats bound for the buffer follow from the
pipeline and are not measured.

=============================================  ==================================================  =====================
Case                                           Edges from acceptance to ``hostwr_valid``           Seen in
=============================================  ==================================================  =====================
first or only write, no crossing beat ahead    5, checked to be exactly 5                          every run
first write behind crossing beats              up to 7                                             ``test=crossing``
second write of a line-crossing beat           6, and up to 8 behind other crossing beats          ``test=crossing``
beat bound for the buffer that turns direct    5 when it turns at edge 1 with the drain slot       not measured
                                               empty, later behind a drained beat
beat through the reply buffer                  d + 5, where d is the edge at which its drain is    not measured
                                               decided and is at least 2, so at least 7
=============================================  ==================================================  =====================

4 Walk
======

4.1 Datatypes
-------------

A datatype has one to four levels. Level 0 is the outermost and its elements
are the message's outer elements. Each element of a level is either an element
of the next level or, on the leaf level, a block of ``block bytes`` bytes. The
bit format of level words and index words is given in the Interface
Specification, section 4.4.

The offset of element i of a level, relative to the level's base, depends on
the kind of the level as shown below.

============  ===============================================
Kind          Offset of element i
============  ===============================================
contiguous    i x stride
vector        i x stride
indexed       displacement i of the level's index list
============  ===============================================

The base of level 0 is the message's local base address. The base of level
k + 1 is the address of the enclosing element of level k. A leaf block at
indices (i0, i1, i2, i3) therefore starts at the local base plus the sum of
the offsets of its indices. The count of level 0 is not read, and the
message's outer count is used instead. Strides are sign-extended from 32 bits,
displacements are signed, and all address arithmetic is modulo 2^64.

4.2 Packed order and runs
-------------------------

The packed stream is the concatenation of the leaf blocks in lexicographic
order of (i0, i1, i2, i3). The remote address of a byte is the message's
remote base address plus its offset in the packed stream, modulo 2^64, and
the packed offset of the first byte of outer element i0 is
i0 x ``element bytes``, as given by the POST.

Each leaf block is one run, with one exception. A leaf level of kind
contiguous yields all its remaining elements as one run, from the current
index to the end of the level, of (end - index) x ``block bytes`` bytes
starting at base + index x stride. Software sets stride equal to block bytes on
such a level, and the engine treats its elements as adjacent. On level 0 the
end of the level is the end of the section. Adjacent runs are not merged.

4.3 Sections and checkpoints
----------------------------

A POST with outer count C splits level 0 into N sections. Section s covers the
outer elements from floor(s x C / N) up to, but not including,
floor((s + 1) x C / N). Its start checkpoint has idx0 equal to the start,
the other indices 0, end0 equal to the end, run_done 0 and packed offset equal
to start x ``element bytes``. A section whose start equals its end
is done at the POST. Checkpoint words of sections N and above are not used
for checkpoints.

A checkpoint names the run at indices (idx0 to idx3) and states that the
first run_done bytes of that run have been issued. The next byte to issue has
packed offset packed + run_done. The packed offset has 44 bits, which hold
every offset of a message in the command ranges (below 4,095 x 2^32), and
run_done has 24 bits, which hold every run (at most 4,095 x 4,096 bytes). The
format and address of a checkpoint are given in the Interface Specification,
section 4.5.

4.4 Section start
-----------------

An iterator takes a grant only while ``iterator_idle`` is high. It captures
the grant fields and reads the type's level words from the descriptor store,
word k at store address (type address + k) mod 256. The first word with the
leaf bit set is the leaf level. When words 0 to 2 all have the leaf bit clear,
word 3 is the leaf whatever its leaf bit says. Up to two words past the leaf
may be read, and they are ignored. Level 0 takes end0 of the checkpoint as its
count. Kind 3 is walked as a vector, and so is a contiguous level that is not
the leaf.

4.5 Runs offered
----------------

Runs are offered in packed order. The section's last run is the one at which
every level is at its last index, that is idx0 = end0 - 1 and
idx_k = count_k - 1 on the inner levels. A contiguous leaf always counts as
being at its last index. The first run's packed offset is the checkpoint's
packed field, and each later run's packed offset is the previous one plus the
previous run's full length. The fields of an offered run are given below.

===================================  ====================================================================
Field                                Value
===================================  ====================================================================
``run_local``                        address of the run's first byte plus run_done
``run_remote``                       remote base + packed offset of the run + run_done
``run_bytes``                        run length - run_done
``run_last``                         high for the section's last run
``run_checkpoint``                   idx0 to idx3 of the run (0 below the leaf), end0 of the grant,
                                     run_done, packed offset of the run's first byte
``run_section_id``, ``run_peer``,    from the grant
``run_copy``
===================================  ====================================================================

run_done is the checkpoint's run_done for the first run after a grant and 0
for every later run. ``run_valid`` stays high with stable fields until
``run_ready``. While a run is offered the iterator computes the next one, so
a taken run is followed by the next in the following cycle whenever that run
is ready.

4.6 Resume, end and flush
-------------------------

A grant checkpoint names the run at (idx0 to idx3) whose first run_done bytes
are already issued. The iterator positions every level at the checkpoint's
index and offers that run less its first run_done bytes. A vector or
contiguous level is positioned by index x stride, formed by a serial
multiplier, and an indexed level reads its displacement. Any index from 0 to
4,095 is supported. A checkpoint must satisfy idx0 < end0, idx_k < count_k on
the inner levels, and run_done below the run's length. The runs of any other
checkpoint are undefined.

The iterator is idle in the cycle after its last run is taken, and it needs no
flush then. A flush in any other state discards the offered run, the run
computed ahead and any store read in flight, and the iterator is idle in the
next cycle. A flush while idle has no effect. ``flush`` and ``grant_valid``
are never high in the same cycle for one iterator. ``busy`` is the inverse of
``iterator_idle``.

The rule holds for a resumed run as well. Such a run is offered from the
cycle in which the ready state emits it, and where it is the section's last
run and is taken in that cycle, the section ends there and the iterator is
idle in the next cycle. Releases 1.1 and 1.2 left it idle one cycle later in
that case (review finding I4). Release 1.3 is the first to meet the rule,
and from release 1.4 on the fix is part of ``rtl/``.

4.7 Store reads
---------------

An iterator requests at most one store read a cycle, from flops, and takes
the data in the cycle after the grant. The leaf level keeps one 128-bit index
word. Each outer indexed level keeps the displacement of its element 0 and
that of its next element. After a level takes an element in a step or a
carry, the next element's displacement is requested in the following cycle,
unless the level already holds it. Where the request register is still
waiting for a grant, or another read of the iterator is due (an inner level's
index word or another level's next displacement), the displacement is
requested once the sweep has passed the level, or when the level is the next
to step. The iterator holds the level words, index words and displacements
for the whole section, so a LOAD must not rewrite the words of a type or its
index lists while a section of that type is granted.

A carry updates the levels inside the carried one from the carried level
inward, one level a cycle, until it reaches a level with no indexed level
inside it. That level and every level inside it are updated in the same
cycle, the inner ones at element 0 taking its new address, because a vector
or contiguous level adds nothing at element 0. The cycles per run are given
in section 6.2.

4.8 Descriptor loads
--------------------

A LOAD command is taken when ``load_cmd_ready`` is high, which is while
``load_busy`` is low and the unit is out of reset. ``load_busy`` is high from
the cycle after the command is taken until the cycle after the second word of
the last entry has been written into the store. A LOAD with 0 entries writes
nothing and leaves ``load_busy`` low. The addresses of the entries and store
words are given in the Interface Specification, section 6.

Entries are requested in order, at most one a cycle. A request is raised only
when fewer than four landing FIFO entries are held or reserved, and an entry
is reserved from the raise of its request until the FIFO drains it.
``descreq_valid`` stays low while ``core_open`` is low, and once raised it
stays high with a stable address until the transfer. Each response is
registered on the ungated clock and written into the landing FIFO of four
256-bit entries in the next cycle. A response that arrives while no request
is outstanding is dropped. The FIFO drains an entry into two store words in
two cycles, low word first. In the ``test=descriptors`` run a LOAD of 128
entries with each response one cycle after its request gave its 128 requests
and responses in 255 cycles at the descriptor port, from the first request to
the last response, which is the drain's two cycles an entry.

4.9 Store arbitration
---------------------

The descriptor store has one port, and each cycle it serves exactly one of
the following, in this order of priority:

1. the FIFO drain, when the FIFO holds four entries, or when it holds an entry
   and no response is outstanding,
2. an iterator read, with iterators served round-robin from the one after the
   last granted,
3. the FIFO drain, when it holds an entry.

The grant is combinational in the cycle of the request, and the read data and
``store_read_valid[i]`` come in the following cycle only. The FIFO never
overflows, because a request is raised only against a free entry and a full
FIFO wins the port. The drain waits for iterator reads only while responses
are outstanding and the FIFO is not full. Each read lost in arbitration costs
the iterator one cycle. No command is dispatched while a LOAD is busy.

5 Issue, windows, park and wake
===============================

5.1 Message slots and POST
--------------------------

``message_control`` holds, for each of the 64 slots, an active flag, the
peer, the type address, an outstanding-read count from 0 to 512 and the
state of each of its N sections, which is ready, parked, done, or running
when none of these is set. The message bases are kept in the checkpoint store
at word 4 x slot + 3, the local base in ``u_ckpt_lo`` and the remote base in
``u_ckpt_hi``, when N is 3 or less, and in flops when N is 4.

A POST is taken while ``message_control`` is idle (``post_ready`` high). A
POST to an active slot is taken and has no effect. Otherwise the slot becomes
active at once with no section ready, its bases are written, and the start
checkpoints of section 4.3 are written one section after another. The split
C = q x N + r is formed by a 12-step division and q x E by a 12-bit
multiplication, where E is the element bytes. The start of each section is
found by adding q for each section, plus one whenever the running sum of r
reaches N. When its checkpoint is written, a section whose start equals its
end is done and any other is ready. At N = 2 the state sequence gives an
estimate of 42 cycles from the POST being taken to the first checkpoint write
(one check cycle, 12 division steps, 24 multiplication cycles, the base write
and four cycles for the section). The second is written four cycles later,
or five when the grant read of the first section takes the store port first,
as it does when an iterator is idle, and a park write can add one more. No run
measures these times, because the ports do not show them.

The checkpoint store has one port. A park write goes first, then a grant
read, then a POST write.

5.2 Grants
----------

Grants are made one at a time. When a section is ready and an iterator is
idle, the lowest-numbered idle iterator is chosen, the slot is chosen
round-robin from the slot after the last one granted, and the lowest ready
section of that slot is taken. Its checkpoint and then its base word are
read, a window copy for the slot's peer is acquired from ``flow_control``
(section 5.6), and ``grant_valid`` is pulsed for that iterator with the
checkpoint, bases, peer, type and copy. The grant itself is not seen at the
ports. In the ``test=workload`` run the first read left 82 cycles after the
POST was acknowledged on the register port, a time that includes the command
crossing and the checkpoint writes of section 5.1, and the first reads of the
two sections left 14 cycles apart.

5.3 Reads
---------

The request generator takes runs from the iterators round-robin, starting
after the last iterator served, into a single take stage. It gives
``run_ready`` when the stage is empty or its entry leaves in that cycle, and a
run moves into the stage whole. An iterator flushed in the previous cycle is
skipped.

In the take stage the read length is the smallest of 4,096 bytes, the bytes
left in the run and the window of the run's copy. The compare and the take are
made in one cycle on the copy's flop value, and a take is made only while
fewer than two reads wait in the issue queue. The outcomes are given below.

=========================================  ===========================================================
Case                                       Action
=========================================  ===========================================================
window is 0                                park with kind window at the run's first unissued byte, no
                                           read
at most 4,096 bytes left, window covers    one read of the rest of the run, which is finished, and a
them                                       park with kind done if it was the section's last run
at most 4,096 bytes left, window is        read of the whole window, then park with kind window at the
above 0 and below the bytes left           byte after it
more than 4,096 bytes left, window at      read of 4,096 bytes, and the stage advances by 4,096 in the
least 4,096                                next cycle and keeps the run
more than 4,096 bytes left, window is      read of the whole window, then park with kind window at the
above 0 and below 4,096                    byte after it
=========================================  ===========================================================

Each read leaves to ``tag_table`` from a two-entry queue, with the tag set to
the offered tag and the alignment field set from bits 5:0 of the local
address. ``issue_count_valid`` follows each take by one cycle and
``park_valid`` follows its decision by two, so the last read of a section is
always counted before the section's done park. The sustained rate is one
read a cycle, and a run longer than 4 KiB gives one 4,096-byte read every two
cycles.

5.4 Park and yield
------------------

A section leaves an iterator in one of the three ways below.

====  ================  ===============================================================
Kind  Cause             Section becomes
====  ================  ===============================================================
0     window empty      parked until its peer is woken
1     quantum yield     ready
2     section done      done
====  ================  ===============================================================

A park's checkpoint is the run's checkpoint with run_done increased by the
bytes of this run already issued, so it names the first byte not yet issued.
``sections_waiting`` is high when a section is ready and no iterator is idle.
When an iterator has had 64 runs accepted since its grant and
``sections_waiting`` is high, its next run that is not its last is not
issued, and the section parks with kind yield at that run's checkpoint.

A window or yield park of a run that is not the section's last flushes the
iterator one cycle after the decision, and a run accepted from that iterator
in the decision cycle is discarded. After a section's last run no flush is
sent, because the iterator is idle by then.

5.5 Tags
--------

The 512 tags are held in two banks, ``u_tag_bank0`` and ``u_tag_bank1``. The
entry format and its address are given in the Interface Specification,
section 4.3. A 512-bit map in flops marks the available tags. The allocator
offers one free tag from a register, searched on a map that already excludes
the offered tag, and prefers the bank whose write queue is empty. On issue the
tag is marked allocated, written into the tag field of the read request, and
its entry is queued in the one-entry write queue of its bank. Lookups from
the reply path have priority on a bank, so an entry is written in an idle
cycle of its bank. Only after the entry has been written does the read move
into the two-entry read request queue that drives ``readreq_*``. Reads whose
entries go to different banks can therefore leave in an order other than
their issue order. A tag is freed only by its release or by a core reset.

``issue_ready`` is qualified by a flop that is high only when the tables
region is clocked at the next edge (section 8.3). It can therefore stay low
for up to two cycles after ``issue_valid`` rises in an idle region, and steady
issue is not affected. The one-entry write queue was sized for 4 KiB reads,
and its effect on the issue rate with runs of 64 bytes has not been measured.

5.6 Windows
-----------

The window of each peer is kept in ``u_window``, and the rules that it obeys
at the ports are given in the Interface Specification, section 4.1.
``flow_control`` holds N flop copies, each with a peer, a 32-bit window and a
count of users. A copy serves every section of its peer at once. One
sequencer owns ``u_window`` and runs one operation at a time. When it is idle
it chooses, in this order, an acquire for a peer that has a copy, the
write-back of a copy without users, a WINDOW command, an acquire that needs a
load, and a drain of the merging queue. The operations are given below.

====================  ======  ============================================================================
Operation             Cycles  Effect
====================  ======  ============================================================================
share                 1       the copy gains a user, and a copy waiting for write-back is taken back into
                              use, with ``acquire_done`` one cycle later
load                  4       a free copy is reserved for the peer, its ``u_window`` word is read, and the
                              copy becomes that word plus the peer's queued amount, whose entry is
                              removed, plus the releases that arrived meanwhile
write-back            2       the copy's value, with any release staged for it, is written to
                              ``u_window`` and the copy is freed
drain                 5       the entry's amount, with a release merged in that cycle, is taken, the word
                              is read, and the sum is written back
window command        3       the peer's window is set to the command's value
====================  ======  ============================================================================

The cycle counts include the decision. Because one operation runs at a time,
a load never meets a drain of the same peer. An acquire that finds no copy
free waits until a copy is written back.

A take reduces its copy by the smaller of ``take_bytes`` and the window at
the next edge. ``take_bytes`` is the read's cap, the smaller of 4,096 and the
bytes left in the run, so the reduction equals the read's length, and a take
on an empty window changes nothing. In the ``test=window`` run two sections of
one peer, with every reply held and a window of exactly 24 reads of 256 bytes,
issued the 24 reads in 24 consecutive cycles and then parked, so each check
and take saw the window left by the read before it in the same cycle. A release is routed when it is taken, to
the peer's copy if one exists, otherwise to the peer's queue entry, otherwise
to a free entry, and it is added at the next edge. The queue has four
entries, at most one for each peer, and drains take the entries in turn.
Every sum that adds released bytes to a window, in a copy, at a load, at a
write-back and at a drain, saturates at 0xFFFFFFFF. An entry holds released
bytes of a peer without a copy, at most the 2 MiB that 512 tags can have
outstanding, so its own sum never wraps.
``release_ready`` is low in the following cases:

- while the reset walk runs,
- in the data cycle of a load,
- during a window command, for two cycles,
- when the release's peer has no copy and no entry and all four entries are in
  use.

A WINDOW command sets the peer's copy if it has one, and otherwise writes the
peer's ``u_window`` word. A queued amount for the peer is discarded. Releases
of reads still outstanding add to the new value when they come. A take in the
cycle in which the command sets a copy is overridden by the command, and its
read adds its length to the new value when it is released.

After a core reset the sequencer writes DEFAULT_WINDOW into all 256 words of
``u_window``, one a cycle. ``core_open`` is low from the reset and rises at
the 257th clock edge after the registered reset falls. No release, command or
acquire is served before then, and the ports stay closed (section 9.1). In
every run of the testbench the port checker first sees ``reply_ready`` high
at the 262nd ``core_clk`` edge after ``core_rst_n`` rises, one edge after
``core_open`` at the 260th and the ``reply_ready`` flop. A register reset
during the walk restarts it (section 9.2), and ``test=resets`` then sees
``reply_ready`` 262 edges after the later of the two resets ends.

5.7 Wake and the park test
--------------------------

Every release and every WINDOW command gives one ``wake_valid`` pulse for its
peer in the cycle after it is applied. A wake makes every parked section of
every active slot with that peer ready, at the third clock edge after
``wake_valid``. Two wakes never come in one cycle, because ``release_ready``
is low in the cycle before a command is applied.

A park reaches ``message_control`` two cycles after its decision, is
registered and is processed in the next cycle. Kind done makes the section
done and kind yield makes it ready. Kind window makes it parked, unless the
section's copy shows a window above zero in the processing cycle, or a wake
for its peer came in any of the three cycles before it. The section then goes
straight back to the ready set, so a release or a command that meets the park
is never lost. Every park then drops one user of its copy, with
``drop_valid`` one cycle later.

5.8 Completion
--------------

The outstanding count of a slot rises by one for each issue count and falls
by one for each release of the slot. Both events are registered first, and
when they meet they apply at the same edge and leave the count unchanged. A
slot completes when all its sections are done and its count is zero. It is
offered on ``completion_valid`` two cycles later at the earliest, the lowest
such slot first, and is held until ``completion_ready``. The slot stays
active while it is offered and becomes inactive at the edge at which the
completion queue accepts it, so a POST to it meanwhile is ignored. The clear
needs the ``slot_active`` gate open at that edge, which the offered slot's
registered finished flag holds. Releases up to 1.4 cleared the slot when it
was offered, so that with the queue full a POST to it was taken as a new
message (review finding M2). The completion queue and the register that
reads it are given in the Interface Specification, section 6.

6 Throughput
============

6.1 Rate needed
---------------

The reply path must carry the line rate in 512-bit beats. The rate needed is
derived below.

==============================================================  ===================================
Step                                                            Figure
==============================================================  ===================================
payload at 400 Gb/s                                             50 bytes per ``core_clk`` cycle
full beats of 64 bytes                                          0.78 beats per cycle
one-eighth more beats for reply headers and split beats         0.88 beats per cycle (880 MHz)
scatter path capacity                                           1 beat per cycle (0.12 spare)
==============================================================  ===================================

The issue side must keep 0.88 beats a cycle of 64 bytes busy, that is 56 bytes
a cycle. An iterator must yield a run at least every 8 cycles, even when a
carry ripples through all four levels, so with blocks of B bytes N iterators
issue at least N x B / 8 bytes a cycle. The requirement is met for B of at
least 224 bytes with two iterators, and at 256-byte blocks two iterators give
at least 64 bytes a cycle. Smaller blocks run in proportion to block size and
iterator count. At 256-byte blocks the reads use 0.22 of the one read a cycle
that the request generator can issue.

The sizes of the tables follow from the same rate. The figures below are
derived at the rates above.

=============================  ================================================================
Resource                       Derivation
=============================  ================================================================
512 tags                       at 256-byte reads 128 KiB in flight, enough for a read round
                               trip of 2.6 us
default window of 64 KiB       one peer alone reaches line rate with a read round trip of up to
                               1.3 us
64-beat reply buffer           about 73 cycles of full credit starvation before ``reply_ready``
                               falls
host credit pool               at least 12 + R credits, where R is the number of cycles from
                               ``hostwr_valid`` to the write's credit pulse, carried one beat
                               a cycle in the runs of section 6.2, and the pool must not exceed
                               255 (section 3.3)
=============================  ================================================================

6.2 Rates as built
------------------

The cycles between runs of one iterator are given below, with ``run_ready``
always high and no store read lost in arbitration. They are measured at the
read request port by the pace cases of the ``test=types`` run, in which every
run is one read, and each case is checked against its bound there. The last
three rows are measured by the iterator's own testbench
(``make iterator-prefetch``), which checks each of them. Each store read
lost in arbitration adds one cycle.

========================================  ====================================  ======================================
Layout                                    Cycles per run                        Measured
========================================  ====================================  ======================================
innermost step, vector leaf               1                                     300 runs in 300 cycles
innermost step, indexed leaf              1 within an index word and 4 when     200 runs in 346 cycles
                                          the word changes, 1.75 on average
contiguous leaf, carry into the next      1                                     150 runs in 150 cycles
level
carry through four vector levels, both    1, and 2 while both iterators         60 runs in 104 cycles on each
iterators                                 share the request generator           iterator, largest gap 2
carry into an indexed level 0 over a      3, and up to 6 while the store is     60 runs in 181 cycles on each
vector, an indexed level and a vector     shared                                iterator, largest gap 6
leaf, both iterators
carry through four indexed levels, or     4, and 7 at most while an indexed     60 runs in 236 to 240 cycles on each
an inner indexed leaf, both iterators     displacement is not yet fetched       iterator, largest gap 7
sharing the store
carry over plain levels into a vector     1                                     59 carries of 1 cycle
level
carry over plain levels into an indexed   3, and 4 for its first carry          38 carries of 3 cycles, 1 of 4
level
carry into an indexed level whose         4                                     39 carries of 4 cycles
indexed leaf changes index word
grant to the first run                    16 in the iterator's own testbench    16 cycles, one layout
========================================  ====================================  ======================================

At 256-byte blocks one iterator therefore yields at least 64 bytes a cycle on
a four-level layout that carries on every run, within the 8 cycles a run
allowed above. The vector-leaf case issued one read a cycle, which is the
sustained rate of the request generator (section 5.3). The start of a
section costs about 16 to 60 cycles against a quantum of 64 runs, so when
sections wait and the layout gives a run every cycle, a yield costs about as
long as the quantum takes.

A message of outer count 1 has one section and runs on one iterator. The
``test=types`` run measures such messages one at a time, with the transport
and host of the workload run, from the first read to the last host write.
The layouts and their rates as built at 1.0 ns and seed 1 are listed below
(runs, record 26), with release 1.1's rates from record 13. Blocks are 256
bytes and start on a 64-byte host line unless stated otherwise.

====================================================  ======  ===========  ===========  ============  ============
Layout                                                Reads   Cycles to    Cycles to    Payload rate  Release 1.1
                                                              issue        write        (Gb/s)        (Gb/s)
====================================================  ======  ===========  ===========  ============  ============
level 1 a vector of 2,000 over two single-element     2,000   6,021        8,027        510.3         510.0
levels
level 1 a vector of 250, level 2 indexed of 8 over    2,000   6,036        8,037        509.6         509.5
two index words, single-element leaf
level 1 a vector of 400, indexed leaf of 5 over two   2,000   6,025        8,033        509.9         510.2
index words
four indexed levels, 900 elements on level 1, a       900     2,701        3,639        506.5         505.1
carry into level 1 on every run
the same with 128-byte blocks                         900     2,704        2,739        336.5         253.3
the same with 128-byte blocks and outer count 2, on   1,800   3,308        3,637        506.8         496.2
two sections
the first layout with its blocks 1 to 63 bytes into   2,000   7,527        10,030       408.4         408.2
a host line
====================================================  ======  ===========  ===========  ============  ============

The first reads leave one a cycle on the vector layout and one every 3
cycles on the layout with an indexed level of 8. In the trace of
the vector layout, ``issue_ready`` then lets about two reads in three cycles
pass, and near the end the reads wait for the 512 tags, which the writes
free at one read in four cycles. The runs are written at one beat a cycle once the first
reads return, so the reply path sets the rate of every 256-byte layout
measured here that starts on host lines. At 128-byte blocks a layout that
carries on every run is limited by the iterator on one section, at 3 cycles
a run, and by the reply path on two.

A 256-byte block that starts inside a host line spans five lines and arrives
as five beats. One beat a cycle then carries at most 409.6 Gb/s, and the
reply path carries 408.4 Gb/s, so the layout runs at line rate with little
margin to spare for a slower transport. In release 1.0, whose release queue
had four entries, the reply path lost about 0.2 cycles a read to release
entries, and the same layouts gave 477.2, 476.1 and 393.4 Gb/s (review
finding S6).

These figures depend on the transport model's random draws, which move
whenever the design takes a different number of cycles earlier in the run.
Over 500 seeds of ``test=types`` (``make rate-spread``, runs, record 26) the
first two layouts average 510.16 and 509.73 Gb/s, with a spread of about 0.2
Gb/s, as in release 1.6 (510.17 and 509.73), against 509.77 and 509.31 Gb/s before the
iterator's carry was folded (record 19). Most of the cycles still lost on
them are the first read's round trip, 22 cycles on the vector layout at
seed 1.

The reply path rate for 4 KiB reads cut into 64-byte beats depends on the host
credit pool and its return delay as below. The rates are measured in the
``test=crossing`` run, from the first beat taken to the last. The delay counts
cycles from the one in which ``hostwr_valid`` is high to the one of the credit
pulse. The rows of 16, 24 and 32 credits without crossing beats are checked
to carry at least 0.88 beats a cycle.

=======  =================  ==============  ===============
Credits  Delay (cycles)     Crossing beats  Beats per cycle
=======  =================  ==============  ===============
8        1                  none            0.501
12       1                  none            1.000
16       4                  none            1.000
24       10                 none            1.000
32       10                 none            1.000
32       10                 20%             0.834
=======  =================  ==============  ===============

The workload run of the testbench (section 14.1), one message of 1,024 runs of
256-byte blocks in a four-level layout, gives a payload rate of 508.4 Gb/s
over 4,125 cycles from the first read to the last host write in release 1.1
(475.0 Gb/s in release 1.0). The goal is 400 Gb/s.

7 Memories
==========

The eight SRAMs are ASAP7 kit macros, each behind a wrapper and each
single-ported. Their pins are on the macro's left edge on M4. The table gives
their size and use.

================================  ===================  ============  ========  =========================================
Instance                          Macro                Words x bits  Area um2  Contents
================================  ===================  ============  ========  =========================================
``u_desc_store``                  ``fakeram_256x128``  256 x 128     1,404.5   datatype level words and index words
``u_ckpt_lo``, ``u_ckpt_hi``      ``fakeram_256x64``   256 x 64      702.2     checkpoints and message bases, low and
                                                                               high halves
``u_tag_bank0``, ``u_tag_bank1``  ``fakeram_256x128``  256 x 128     1,404.5   tag entries, one bank each
``u_window``                      ``fakeram_256x64``   256 x 64      702.2     windows of the 256 peers
``u_rbuf_lo``, ``u_rbuf_hi``      ``fakeram7_64x256``  64 x 256      1,556.1   reply beat data, low and high halves
================================  ===================  ============  ========  =========================================

The area column gives one macro. The wrappers have the ports ``clk``, ``ce``,
``we``, ``addr``, ``wdata`` and ``rdata``, and the 256-word wrappers also
``test_enable`` for their memory gate (section 8.3). A write is ``ce`` and ``we`` high at
an edge. A read is ``ce`` high and ``we`` low at an edge, and ``rdata`` is
valid only in the following cycle. The macro drives unknown data after any
edge that is not a read, so a unit registers ``rdata`` in that cycle if it
needs it later. The project's simulation models in ``sim/`` store writes
exactly and behave the same way. The kit's model ORs writes into the stored
word, and its ``fakeram7_64x256`` model is empty, so neither is used.

The macros have typical timing only. Sign-off derates them by 10%, and figures
that rest on their timing are estimates.

8 Clocks and modes
==================

8.1 Clocks and modes
--------------------

The block has three clocks. Their names are used by the sign-off limits.

==============  ========  ==============================  =============================
Clock           Period    Source                          Use
==============  ========  ==============================  =============================
``core_clk``    1.0 ns    NIC PLL                         all datapath and control
``core_clk``    0.909 ns  NIC PLL, 1.1 GHz grade          the same (section 8.7)
``reg_clk``     8.0 ns    management block, asynchronous  register port
``scan_clk``    10.0 ns   tester                          scan shift only
==============  ========  ==============================  =============================

The block has two modes, selected by ``scan_mode``, as listed below.

=========  ===================================  ================  ===========================
Mode       Constraints                          ``scan_mode``     Clocks timed
=========  ===================================  ================  ===========================
func       ``constraints/func.sdc``             0                 ``core_clk``, ``reg_clk``
shift      ``constraints/shift.sdc``            1                 ``scan_clk``
=========  ===================================  ================  ===========================

In shift mode a clock mux at the root of each domain selects ``scan_clk``, and
every clock gate (regional, fine-grain and memory gates) is held open through
its test enable, which is driven by ``scan_en``. Each clock mux is built from kit cells in ``clock_mux``, and
each regional gate is a kit clock gate cell in ``clock_gate``.

8.2 Clock structure
-------------------

``core_clk`` enters at the middle of the east edge and passes its mux onto a
planned trunk on M6 and M7 with a wide rule. The trunk ends at the six
regional gates (the iterator region has one gate for each iterator beside its
own gate), each placed at the centroid of the registers it clocks, and at one
ungated branch. The scatter gate stands beside the host write output registers in the
west band. ``reg_clk`` and ``scan_clk`` enter beside ``core_clk``, and the
``reg_clk`` tree stays in the register region.

The insertion delay is budgeted at SS as shown below. The tree must meet these
figures at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Figure
     - Limit
     - Budget
   * - insertion delay, any flop or SRAM clock pin
     - 350 ps
     - mux 25 + trunk 130 + regional gate 40 + tree to the fine gates 50 + fine gate 35 + bank tree 50 = 330 ps
   * - spread of the mean leaf arrivals of the regions
     - about 25 ps
     - 80 ps less the 35 ps SRAM lead and a 20 ps spread within a region
   * - insertion delay, output flops of ``hostwr_*`` and ``readreq_*``
     - about 330 ps
     - 470 ps at the pin less about 140 ps for clock to output and the wire to the pin
   * - skew across the domain
     - 80 ps
     - gated and ungated branches balanced by the tree builder
   * - uncertainty
     - setup 30 ps, hold 8 ps
     - in the constraints

The 470 ps at the pin is the period less the 500 ps output budget of
``hostwr_*`` and the 30 ps setup uncertainty.

The tree is built as follows. The root mux is placed at the ``core_clk`` entry
and fixed there, with one root buffer between the port and the mux. Each
regional gate is an SLVT ``ICGx5p33DC`` placed at the centroid of the
registers it clocks (an ``ICGx4`` in releases 1.0 and 1.1). Each memory gate
drives an SRAM clock pin of about 25 fF directly, so it is a strong SLVT gate
(``ICGx8DC``, 27 ps of delay and 35 ps of transition into the pin at SS, where
an ``ICGx2`` would slew 118 ps) placed beside the macro's clock pin. The
scatter gate stands at the centroid of the 635 ``hostwr_*`` output registers.
Five trunk nets run from the mux west to the scatter gate through ``BUFx12f``
and ``BUFx8`` SLVT buffers, with a rule of double width and spacing. The
region trees use SLVT ``BUFx4``, ``BUFx8``, ``BUFx12f`` and, from release 1.2,
``BUFx16f`` buffers with a 40 ps skew bound, because LVT buffers gave 40 ps
more insertion and the latest register then arrived 363 ps late. Each SRAM is
clocked 35 ps before the region's mean register arrival. This covers most of
the 50 ps hold time of the SRAM inputs, and setup into the SRAMs keeps over
100 ps. In releases 1.0 and 1.1 the SRAM clock pins were taken off the tree
before it was built and hung afterwards on chains of one to four ``BUFx12f``
buffers, so the skew bound did not cover them. From release 1.2 each SRAM
clock pin is a sink of its region's tree. Before the tree is built, each macro
clock pin is given a clock latency of -35 ps, which the tree builder takes as
skew to build, so that the pin is clocked 35 ps ahead of the region under the
same 40 ps bound, and the latency is removed once the tree is built. A memory
gate stands 3 um from its macro's clock pin and is crossed by the tree builder
like a buffer. The layout flow stops if an SRAM pin arrives ahead of its
regional gate, which would show a latency left in place. Each fine-grain gate
is placed at the centroid of its bank and takes the regional gates' SLVT
``ICGx5p33DC``. With ``ICGx4`` gates and no ``BUFx16f`` the latest sink of
release 1.2 came at 359.1 ps at SS, because the fine-grain level adds a gate
and a bank tree below each regional gate, and the stronger cells took it to
338.5 ps. The tree builder estimates its wires on the router's clock layers,
M4 to M7, by the extraction rules. With a clock wire setting that its
estimate ignored, it saw the sinks 23 to 27 ps later than they were routed,
the wire-heavy regions most, and padded the other branches to them, so the
padded branches ended latest. The estimate now lies within 2.4 ps of the
extracted layout on average, and the latest sink fell by 18 to 22 ps
(runs, record 20).

Every clock path is held to a transition limit, set in both constraints files
and met at SS. Sign-off holds the slew at register and macro clock pins to
60 ps at TT, and its electrical check judges the constraints' limit at every
corner, where SS binds. The SS limit is therefore the 60 ps times the
smallest ratio of SS to TT slew that a clock pin can have. The kit's tables
give 1.34 to 1.49 for the SLVT clock buffers and gates, but wire resistance
is the same at every corner, so the ratio falls as the wire's share of an
edge grows. On the extracted layouts the smallest ratio at register clock
pins slower than 40 ps at SS was 1.26, which gives 75.6 ps. The limit is set
at 75 ps at SS, in the variable ``clock_transition`` of both constraints
files. The tree builder aims its slew at the limit, and the timing repair
does not buffer clock nets, so the tree alone keeps it. The project's clock-slew check
measures the slew at every pin of the tree on the final layout at each
corner and mode against the same limit. In shift mode ``scan_clk`` reaches the ``reg_clk`` tree through three
delay buffers, so that both trees are level within about 25 ps.

The figures of the routed layouts, from the project's clock-tree check on the
extracted final layouts of the release runs (runs, records 12, 15 and 20), are
given below. In shift mode ``scan_clk`` enters through a port buffer of the
root buffer's cell and gives the same tree within 1 ps. The ECO of release
1.1 gave its 146 new flops four leaf buffers of their own and upsized one
late leaf of the tables region (runs, record 14).

=========================================  ==========  ==========  ==========  ==========
Figure                                     func SS     func FF     shift SS    shift FF
=========================================  ==========  ==========  ==========  ==========
latest insertion, flop or SRAM, 1.0        315.5 ps    201.4 ps    316.4 ps    201.1 ps
skew across the domain, 1.0                74.7 ps     43.3 ps     74.7 ps     43.3 ps
latest insertion, flop or SRAM, 1.1        317.4 ps    216.1 ps    318.3 ps    215.8 ps
skew across the domain, 1.1                75.4 ps     57.4 ps     75.4 ps     57.4 ps
latest insertion, flop or SRAM, 1.2        335.9 ps    220.0 ps    336.8 ps    219.6 ps
skew across the domain, 1.2                59.3 ps     39.2 ps     59.3 ps     39.2 ps
=========================================  ==========  ==========  ==========  ==========

The region trees were built with the 40 ps skew bound given above, but the
spread of late arrivals within a region, SRAM clock pins included, came out
wider in the iterator and tables regions. The spreads as built, at SS in func
mode from the same report, are listed below against the setting.

==========  ===============  ===============  =====================================
Region      Skew bound set   Spread as built  Earliest and latest late arrival
==========  ===============  ===============  =====================================
iterator    40 ps            52.3 ps          240.8 and 293.1 ps
tables      40 ps            57.5 ps          258.0 and 315.5 ps
scatter     40 ps            15.8 ps          266.8 and 282.6 ps
buffer      40 ps            21.4 ps          280.4 and 301.9 ps
==========  ===============  ===============  =====================================

In release 1.1 the spreads are 53.2, 57.4, 46.5 and 21.5 ps in the same
order, and the scatter region's latest sinks are the 146 flops that the ECO
added on leaf buffers of their own (runs, record 14).

In release 1.2 the bound applies to each region with its SRAM pins taken at
their arrival plus the 35 ps lead, as the tree builder balances them. The
spreads of each regional gate's sinks at SS in func mode (runs, record 20)
are listed below, as built and with the lead counted.

=========================  ===========  ===============  ===============  ===================
Region or gate             Skew bound   Spread as built  With the lead    Latest late arrival
=========================  ===========  ===============  ===============  ===================
iterator, own gate         40 ps        57.3 ps          22.3 ps          334.0 ps
iterator, first iterator   40 ps        11.8 ps          11.8 ps          334.0 ps
iterator, second iterator  40 ps        16.7 ps          16.7 ps          335.9 ps
tables                     40 ps        42.2 ps          12.5 ps          332.4 ps
scatter                    40 ps        6.6 ps           6.6 ps           327.0 ps
buffer                     40 ps        42.7 ps          7.7 ps           326.3 ps
ungated                    40 ps        6.7 ps           6.7 ps           330.7 ps
=========================  ===========  ===============  ===============  ===================

Every region lies within the bound once the lead is counted, and the spread
as built is the lead itself where a region has SRAMs. Over the whole domain
the late arrivals spread over 59.3 ps, or 24.3 ps with the lead. On the
layout of record 17, hold into the SRAM inputs at FF was met by +14.0 ps at
worst (a write data pin of ``u_tag_bank0``) in a timing session under the
functional constraints. On every release layout sign-off's hold check passes
every path at FF.

The earliest sink of the iterator and tables regions is an SRAM clock pin,
which is hung 35 ps ahead of its region on purpose, and the latest is a
register. The worst setup path at SS runs inside the iterator region from a
late leaf (290.1 ps) to an early one (236.8 ps with the early derate), so
53.3 ps of skew falls against it. Release 1.2 rebuilds the
tree from RTL in three ways. Each iterator has a gate of its own, so that
each gate drives one compact group of about 1,800 sinks. The SRAM branches
are built as sinks of the region's tree with their lead as an insertion
offset, so that the skew bound covers them. A clock-path transition limit of
75 ps is set in the constraints. Spare cells for a later metal-only ECO are
placed in every region (section 11.2).

8.3 Regional gates
------------------

Six regional gates divide the gated part of ``core_clk`` into four regions.
The iterator region has a gate for ``message_control``,
``request_generator`` and ``descriptor_fetch`` and one gate for each layout
iterator. The regions are listed below.

==========  =====================================================================================
Region      Contents
==========  =====================================================================================
iterator    ``message_control``, ``request_generator``, the layout iterators, ``descriptor_fetch``
            except its response register
tables      ``tag_table``, ``flow_control``
scatter     the scatter pipeline and the host write output register
buffer      ``reply_buffer``
ungated     gate enable flops, reply input and skid registers, descriptor response register,
            host credit counter, release reservations, core side of ``csr_block``,
            synchronizers, reset flops
==========  =====================================================================================

Each unit exports ``busy``. The enable of region R is registered in an
ungated flop as the OR of the ``busy`` outputs of R's units, ORed with the
core reset. The gate passes the clock at edge t + 1 only if ``busy`` was high
before edge t. A unit must therefore hold ``busy`` high whenever one of its
flops could change at the edge after next, and whenever an input that is not
a held valid and ready handshake could arrive in the next cycle. A held
handshake is taken one cycle after its valid raises ``busy``. Releases and
wakes arrive only while the receiving unit is already busy, because
``tag_table`` and ``flow_control`` are busy while any tag is allocated and
``message_control`` is busy while any slot is active. The enable of the
scatter region also includes ``reply_valid`` and ``reply_ready`` of the port,
because the ungated input register takes the beat at edge 0 and the gated
stages start at edge 1.

A ready that a gated unit forms from its own flops can be high while the
unit's clock is stopped, and the sender would then see a transfer that the
unit never takes. Every such ready is qualified by a flop that is high only
when the next edge is clocked. ``tag_table`` qualifies ``issue_ready`` with a
flop set from its ``busy``. The command dispatcher on the ungated clock sees
``load_cmd_ready`` and ``post_ready`` qualified by the enable flop of the
iterator region and ``window_cmd_ready`` by that of the tables region. In the
other direction, ``completion_valid`` and ``drop_pulse`` are qualified by the
enable flops of their regions before the ungated ``csr_block`` counts them,
so a held valid or a pulse held while its gate is closed counts once.

The ungated branch was planned at about 8% of the ``core_clk`` flops,
against a limit of at most 15%. The integration synthesis of the top level
(73,097 cells) had 15,988 of its 17,686 ``core_clk`` flops behind the four
gates, which is 90.4%, as listed below. On the final netlists the project's
gating check measured 90.5% of 17,899 flops in release 1.0, 90.6% of
18,045 in release 1.1 and 92.0% of 18,047 in release 1.2 (runs, records 12,
15 and 17). In release 1.2, 8,994 of the gated flops are also behind a
fine-grain gate, and the 256 flops of the descriptor response register
count as gated by their own gate on the ungated clock.

==========  ======
Region      Flops
==========  ======
iterator    9,214
scatter     3,371
buffer      1,856
tables      1,547
ungated     1,698
==========  ======

The ungated flops are 1,101 in ``scatter``, 327 in ``csr_block``, 257 in
``descriptor_fetch`` and 13 reset and enable flops. ``reg_clk`` clocks a
further 1,229 flops.

Each iterator's gate has an enable flop of its own, set from the iterator's
``busy`` and from every input that can reach an idle iterator. A grant is a
one-cycle pulse, so ``message_control`` announces it with ``grant_soon`` in
the cycle before the pulse and in the pulse cycle, and the iterator's clock
runs at the edge that takes the grant and at the next one. A store answer
follows the iterator's own request by exactly one cycle and may arrive in the
first idle cycle after a flush, so the iterator's store request is part of
the enable too. A flush reaches only an iterator that has offered a run that
is not its last, which is busy. The enable is therefore

``enable_q <= busy | grant_soon | store_read_req | core_reset``

and assertions in the RTL fire if a grant, flush, run ready or store answer
meets an iterator whose enable flop is low.

Below the regional gates, fine-grain gates clock register banks that load
at some edges and hold at the others. Each is a ``clock_gate`` instance
whose clock is its region's gated clock and whose test enable is
``scan_en``. The enable of a gate is exactly the condition under which any
flop of its bank would load a new value, formed in the same cycle, including
the valid or ready of another unit where a transfer loads the bank. Where the
gate replaces the bank's hold mux, the enable must equal the load condition,
because a wider enable would load the bank's next value in a cycle in which
it should hold. Where a gate serves a group of banks (a group of eight
message slots), each flop keeps its own load select and the enable is the OR
of the group's load conditions. Where a bank has a synchronous reset, the
unit's reset is part of the enable. A bank of counters or state, such as a
slot's outstanding count or section state, is gated only with every term
that changes it in its enable (for the section state: POST, grant, park,
wake and reset). Valid bits and handshake flops stay on the regional clock.
Flops that load in almost every cycle are left there too, because a gate
would save nothing. The enables are checked against release 1.1's RTL by an
equivalence check with the gates taken as enables, which proves each gated
unit equal to its release 1.1 RTL but did not close for the whole design,
and by the testbench (section 14.3). The banks are listed
below.

=========================  ================================================================  =====  =======
Unit                       Banks behind fine gates                                           Gates  Flops
=========================  ================================================================  =====  =======
``message_control``        slot fields, outstanding counts and section state, in groups of   28     2,417
                           8 slots; active flags; POST arithmetic; grant checkpoint and
                           bases
``layout_iterator``, each  section and level registers, level addresses, offered run, run    13     1,728
                           state, index words and displacements, serial multiplier, level
                           word
``descriptor_fetch``       the landing entries, and the response register under its own      2      1,280
                           gate on the ungated clock
``request_generator``      take registers, queue head and tail, park stage and output        6      943
``tag_table``              the two halves of the free map, pending allocations               3      898
=========================  ================================================================  =====  =======

``flow_control`` has no fine gate. Its banks are small (360 flops, about
0.3 mW on the workload), and the equivalence check of section 14.3 found its
gated window write data different from release 1.1's at the window SRAM's
data pins, which a bench run does not see. The difference was not traced
within this release, so the unit keeps release 1.1's clocking, and as built
it is proved equal to release 1.1's unit.

The descriptor response register stays on the ungated clock, because a
response has no ready and may arrive while the iterator region is closed.
Its gate is opened by the qualified ``descrsp_valid`` itself, so every edge
that offers a response is clocked.

A ready or status that is formed from flops behind a closed fine gate keeps
its value, because those flops hold. A pop of a queue is part of the enable
of every bank that the pop loads, so the bank loads at the edge at which the
pop is taken and at no other. The enable of the ``message_control`` gate of
the iterator region is formed from the busy flags of ``message_control``,
``request_generator`` and ``descriptor_fetch``, and ``load_cmd_ready`` and
``post_ready`` are qualified by its enable flop.

The six SRAMs of the iterator and tables regions are clocked through a
memory gate inside their wrapper, opened by the macro's chip enable, so the
macro sees an edge only in a cycle with an access. The macros do nothing at
an edge with the chip enable low apart from leaving their read data
undefined, and read data is used only in the cycle after a read (section 7),
so the function is unchanged. The reply buffer's two macros are not gated
separately, because the buffer region's gate already stops them while the
buffer is empty, and on the workload they draw 0.03 mW each.

8.4 Gate enable timing
----------------------

Each regional enable flop is clocked with the leaves, while its gate is
clocked earlier by the delay below the gate. The fine-grain and memory gates
sit one level lower, and their enables are formed from flops of their own
region. The enable paths are budgeted at SS as follows.

====================================================================  ==========  ==========  ==========
Item                                                                  Regional    Fine-grain  Memory
====================================================================  ==========  ==========  ==========
period                                                                1,000       1,000       1,000
clock delay below the gate (gate clock pin to leaves)                 -135        -95         -65
gate enable setup, with slew                                          -110        -110        -110
setup uncertainty                                                     -30         -30         -30
skew between the launching flop and the leaves, at the domain limit   -80         -80         -80
launching flop clock to output                                        -80         -80         -80
derate of 5% on the launch and capture clock paths                    -20         -20         -20
left for the wire, buffers and logic to the gate                      about 545   about 585   about 615
====================================================================  ==========  ==========  ==========

The delay below a regional gate follows the budget of section 8.2: the tree
to the fine gates (50 ps), a fine gate (35 ps) and the bank tree (50 ps).
Below a fine-grain gate it is the gate itself and the bank tree. A memory
gate drives its macro's clock pin directly, and is clocked 35 ps ahead of the
region's leaves, so its 65 ps is the lead and the gate's own delay.

Hold at a gate needs the enable to change no earlier than the gate's edge.
A launching flop in the gate's own region is clocked after the gate by the
delay below it. One in another region can be early by up to the domain skew,
which at FF was 57.4 ps in release 1.1 against about 60 ps below a
fine-grain gate at FF, so hold at the gates is judged at FF by the project's
gating check, which times the enable of every gate. On the final layout of
release 1.2 (runs, record 20) the worst enables are listed below.

============  =====  ==================  =================
Class         Gates  Setup slack at SS   Hold slack at FF
============  =====  ==================  =================
regional      4      +459.0 ps           +170.7 ps
iterator      2      +454.0 ps           +202.2 ps
fine-grain    65     +99.2 ps            +83.5 ps
memory        6      +199.5 ps           +116.2 ps
============  =====  ==================  =================

In release 1.1 the worst regional enable had +502.6 ps of setup slack at SS
and +134.7 ps of hold slack at FF.

8.5 Clock-domain crossings
--------------------------

The crossings between ``reg_clk`` and ``core_clk`` are listed below.
Synchronizers are ``sync_cell`` instances of two flops for each bit, and every
path between the clocks is bounded to one ``core_clk`` period of the grade
(1 ns or 0.909 ns) in the functional constraints.

===============================================  ===========================================  =============================================  ========================
Crossing                                         From                                         To                                             Scheme
===============================================  ===========================================  =============================================  ========================
``core_rst_n``                                   port                                         ``u_core_reset_sync`` (core),                  reset synchronizer
                                                                                              ``u_core_reset_to_reg`` (reg)
``reg_rst_n``                                    port                                         ``u_reg_reset_sync`` (reg),                    reset synchronizer
                                                                                              ``u_reg_reset_to_core`` (core)
command write pointer, 3-bit Gray                ``u_command_queue.write_gray_q`` (reg)       ``u_write_pointer_sync`` (core)                two-flop synchronizer
command read pointer, 3-bit Gray                 ``u_command_queue.read_gray_q`` (core)       ``u_read_pointer_sync`` (reg)                  two-flop synchronizer
command words, 4 x 224 bits                      ``u_command_queue.entry_q`` (reg)            command output register (core)                 qualified by the write
                                                                                                                                             pointer
completion write pointer, 4-bit Gray             ``u_completion_queue.write_gray_q`` (core)   ``u_write_pointer_sync`` (reg)                 two-flop synchronizer
completion read pointer, 4-bit Gray              ``u_completion_queue.read_gray_q`` (reg)     ``u_read_pointer_sync`` (core)                 two-flop synchronizer
completion slots, 8 x 6 bits                     ``u_completion_queue.entry_q`` (core)        ``csr_rdata`` (reg)                            qualified by the write
                                                                                                                                             pointer
DROPPED count, 16-bit Gray                       ``u_drop_counter.gray_q`` (core)             ``u_count_sync`` (reg)                         two-flop synchronizer
DEFAULT_WINDOW, 32 bits                          ``u_csr_block.default_window`` (reg)         walk in ``u_flow_control`` (core)              static
===============================================  ===========================================  =============================================  ========================

All synchronizer stages and both sides of each queue are cleared by the
crossing resets. The core side is reset by the core reset or the register
reset as seen in the core, and the register side by the register reset or the
core reset as seen in the register domain. DEFAULT_WINDOW is read by the core
only during its window walk, while software must not write it.

8.6 Clock power
---------------

On the workload (``test=workload``) sign-off gave release 1.1 70.4 mW at TT.
Of this, 24.0 mW is the 3 mW that the specification assumes for each SRAM,
15.2 mW comes from the SRAMs' own views, 19.5 mW from flops, 7.2 mW from the
clock tree and 4.5 mW from combinational cells. The standard cells
leak about 0.07 mW, so a change of threshold voltage saves nothing. Most flop power is clock-pin
energy in units whose flops hardly change on the workload, because a
regional gate stays open while any message slot is active. Each SRAM's
typical view charges about 2.3 pJ at every clock edge whatever its chip
enable. The power record of release 1.1 (runs, record 16) gives the power by
region, unit and kind, the share of cycles in which each bank is clocked and
changes, and the chip-enable share of each SRAM.

The savings expected from the changes of release 1.2 are estimated below from
that record. They scale each bank's or macro's clock power by the share of
its clocked cycles that the new gate removes, and they are estimates, not
measurements. The macro figure rests on the macros' typical view.

==================================================================  ===========
Change                                                              Saving, mW
==================================================================  ===========
memory gates on the checkpoint SRAMs (chip enable in 0.14% of       4.6
cycles)
memory gate on the descriptor store (1.8%)                          2.2
memory gate on the window SRAM (17.6%)                              1.9
memory gates on the tag banks (50%)                                 2.0
fine-grain gates on the message slots' context                      1.5
fine-grain gates on the iterators' level and checkpoint registers   2.2
fine-grain gates on the descriptor fetch buffers                    1.4
fine-grain gates on the staging registers of ``tag_table`` and      0.8
``request_generator``
one gate for each iterator, beyond the fine-grain gates             1.4
clock pins of the new gates, about 0.005 mW each                    -0.5
==================================================================  ===========

The sum is about 17.5 mW, so release 1.2 should draw about 53 mW against
the target of at most 59.5 mW, which is 15% below release 1.1. The tree's
leaf nets below closed gates stop switching too, which the figures do not
credit.

An iterator's own gate would clock it in about 41% of the cycles on the
workload, against 85% for the iterator region, and it serves messages that
use one iterator too.

Sign-off gave release 1.2 48.3 mW on the same workload (runs, record 17),
22.1 mW or 31% below release 1.1, against the 17.5 mW estimated. Its figures
are compared below in mW. The flops lost 8.8 mW against about 7 mW
estimated, and the clock tree 2.4 mW, which the estimate did not credit. The
SRAMs' own views lost 10.8 mW, as estimated.

==============================  ===========  ===========
Figure                          Release 1.1  Release 1.2
==============================  ===========  ===========
power                           70.4         48.3
clock tree                      7.2          4.8
sequential                      19.5         10.7
combinational                   4.5          4.3
SRAMs, own views                15.2         4.4
SRAMs, 3 mW each                24.0         24.0
workload energy (nJ)            358.2        245.6
==============================  ===========  ===========

The profile of release 1.2 (runs, record 18) adds up to the same 48.3 mW.
The layout rebuilt with the folded iterator sweep (runs, record 20) draws
48.4 mW on the workload (246.3 nJ), and its profile differs from record 18's
by 0.2 mW of clock tree and less elsewhere.
The banks that the fine-grain gates cover keep 0.044 mW of clock on cycles
in which they hold, against 5.8 mW estimated for them in release 1.1, and
the SRAM clock pins draw 3.3 mW, against 14.0 mW. The clock still reaching
banks that hold costs 3.2 mW in all, most of it in ``message_control``,
``flow_control``, the queues of ``csr_block`` and the release queue of
``scatter``.

8.7 Speed grades
----------------

The RTL is built in two speed grades, each with its own layout from
synthesis to GDS and its own sign-off configuration. They differ only in the
``core_clk`` period, which the constraints read from the build's setting
(``GRADE``, which gives ``CORE_PERIOD_PS``). The bound of one core period on
the crossings and on the reset paths follows it. ``reg_clk``, ``scan_clk``,
the uncertainty, the port budgets in ps, the outline, the pins and their
order are the same in both grades. The grades are listed below.

==================  =====================  ======================  ==========================================  ==========
Grade               Configuration          ``core_clk``            Rate goals, payload / vector / indexed /    Power goal
                                                                   unaligned vector (Gb/s)
==================  =====================  ======================  ==========================================  ==========
1.0 GHz (``1g0``)   ``rndv_engine``        1.000 ns                508.4 / 510.0 / 509.5 / 408.2               59.5 mW
1.1 GHz (``1g1``)   ``rndv_engine-1g1``    0.909 ns                558.5 / 561.3 / 560.7 / 449.3               63.0 mW
==================  =====================  ======================  ==========================================  ==========

The rate goals of the 1.1 GHz grade are release 1.3's RTL in the testbench at
0.909 ns. ``reg_clk`` stays at 8 ns, so the transport model's draws at
another period are a new draw and not a scaled one. The power goal is the
24.0 mW assumed for the SRAMs plus the other 35.5 mW of the 1.0 GHz goal
scaled by 1.1. The testbench fails below about 0.85 ns, so a grade faster
than about 1.15 GHz needs the testbench fixed first (section 14.1).

The 0.909 ns budget is taken from release 1.3's routed layout timed at
0.909 ns with no new layout (``runs/timing_classes_1g3_909.rpt``, runs,
record 22). Every setup path loses 91 ps and hold is unchanged. Because the
port budgets are fixed in ps, an input or output path loses the whole 91 ps
inside the block: the reply inputs keep 509 ps of the cycle, the descriptor
response inputs and read request outputs 459 ps, and the host write outputs
409 ps. The classes that fail at SS, and the closest of those that pass, are
listed below. Every class passes at TT and FF and in shift mode.

==============================  ==========  =======  ===================
Class at SS, func               Endpoints   Failing  Worst setup slack
==============================  ==========  =======  ===================
register to register            34,908      99       -53.5 ps
input ports ``readreq_ready``   203         46       -20.5 ps
input ports ``descreq_ready``,  328         18       -22.4 ps
``descrsp_*``
input ports ``reply_*``         1,096       3        -15.0 ps
fine-grain gate enables         64          0        +8.2 ps
host write and descriptor       700         0        +20.3 ps
request outputs
SRAM reads                      716         0        +39.1 ps
SRAM writes                     1,094       0        +56.2 ps
crossings                       286         0        +416.8 ps
resets                          1,209       0        +130.9 ps
==============================  ==========  =======  ===================

The register misses lie in ``tag_table`` (46), the two iterators (35 and 21),
``flow_control`` (26, down to -38.3 ps from the window SRAM's read data to
its write data), ``message_control`` (15, the worst, from a slot's down
count to its outstanding count) and ``scatter`` (5). No class misses by more
than the 91 ps lost. Each failing path was synthesized and repaired for 1 ns
in the 1.0 GHz layout, so the 1.1 GHz grade is synthesized against 0.909 ns
and repaired against it at every stage, before any change of structure is
considered. That closed every class (runs, record 22). No pipeline or enable
of the RTL is changed for the grade, so the two latencies that the
specification fixes (a reply beat at the host write port in at most 7
cycles, the window check and decrement in one cycle) are kept, and the cycle
counts of every testbench run equal release 1.3's at both periods.

The binding gate enables at 0.909 ns are the fine-grain ones, as their own
class. Each equals its bank's load condition in the same cycle (section
8.3), so it can't be formed a cycle early. With the period of 909 ps the
budget of section 8.4 leaves about 454 ps for the wire, buffers and logic to
a regional gate, 494 ps to a fine-grain gate and 524 ps to a memory gate. A
bank whose enable could not meet its gate would keep a per-flop load select
under a wider registered enable, get a shorter tree below its gate, or lose
its gate with its power counted. In the 1.1 GHz layout none needs to. Its
gating check gives the request generator's park stage gate, the worst of
release 1.3 at 0.909 ns with +8.2 ps, +154.2 ps at SS, and the worst
fine-grain enable is the descriptor response gate's on the ungated clock,
+92.9 ps (+87.3 ps in release 1.3 at 0.909 ns). The hold of every enable at
FF is at least +86.7 ps (runs, record 22).

9 Resets
========

Each domain has an active-low reset, ``core_rst_n`` and ``reg_rst_n``. Each is
asserted asynchronously into a two-flop ``reset_sync`` in its domain and into
a second one in the other domain, and released synchronously through them.
The synchronized reset is registered and fanned out as synchronous data to the
flops that need one, because no ASAP7 scan flop has an asynchronous reset.
Only the eight flops of the four reset synchronizers are asynchronous.
Datapath registers have no reset.

The output of each domain's own synchronizer (``core_reset`` of
``u_core_reset_sync``, ``reg_reset`` of ``u_reg_reset_sync``) rises through
the asynchronous clear of its flops as soon as the pin falls, and it closes
the ports of its domain without waiting for a clock edge. Each handshake
output is its flop ANDed with the inverted synchronizer output, and each
input that starts a transfer on its own is ANDed in the same way before any
unit sees it. The signals are listed below.

==========  ========================================================  ======================================
Domain      Handshake outputs forced low                              Inputs ignored
==========  ========================================================  ======================================
core        ``reply_ready``, ``readreq_valid``, ``descreq_valid``,    ``descrsp_valid``, ``hostwr_credit``
            ``hostwr_valid``
register    ``csr_ack``                                               ``csr_req``
==========  ========================================================  ======================================

Every handshake output is low at its port at most 500 ps after its reset pin
falls, pin to pin at SS, so no transfer completes at a port at an edge that
comes later than that. A valid and ready pair transfers only with both high
at the port, so ``reply_valid``, ``readreq_ready`` and ``descreq_ready`` need
no gate of their own. The functional constraints bound the paths to the four
core outputs to 500 ps. The 3.6 ns output delay of ``csr_ack`` cannot be
added back within the 1 ns limit on asynchronous paths, so the sign-off
constraints leave that one path without a setup bound, and the project's own
reset-port check times all five pin to pin at SS on the final layout against
500 ps (section 14.3). Every other path from a reset pin, those to the capture
flops of the inputs included, is bounded to 1 ns, so an input is ignored at
every edge that comes 1 ns or more after the fall. What an input does at an
earlier edge is cleared by the reset (sections 9.1 to 9.3). The synchronizer
output is released on a clock edge, so a handshake output never rises between
edges.

Edge 1 of a reset is the first edge of a clock at which the registered
fan-out takes the synchronizer output, and it is at the latest the first edge
that comes 1 ns or more after the fall. Every flop that needs a reset is
cleared at edge 2. Edge 1 loads the registered reset fan-out and the regional
gate enables, and the gates stay open for the whole core reset, so the gated
flops see the reset at edge 2. The SRAM contents are never cleared. What each
port does during each reset is given in the Interface Specification,
section 7.

9.1 Core reset alone
--------------------

A core reset with ``reg_rst_n`` high clears the state below and keeps the
register domain running.

- Message slots and sections, iterators, the request generator, the window
  copies and the merging queue are cleared, and every tag is free.
- The tag write queues, the read request queue, the scatter pipeline, the
  release queue, the credit count and the reply buffer state are cleared.
- The descriptor fetch, its landing FIFO and the command dispatch are cleared.
- Both sides of both queues are cleared, so queued commands and queued
  completions are discarded, and DROPPED returns to 0.
- CMD0 to CMD6, DEFAULT_WINDOW, STATUS bit 1 and STATUS bit 4 keep their
  values.

At the ports no beat, read request, descriptor request or host write is
transferred at an edge that comes more than 500 ps after ``core_rst_n``
falls, and a request or host write that was offered is withdrawn. A transfer
at an edge less than 500 ps after the fall may still take place, and the
engine then clears it with the rest of its state. A response or a credit at an
edge before edge 1 may be taken, and it is cleared in the same way.

The descriptor store, the checkpoint macros and the tag banks are not
cleared. Words of the descriptor store keep their values, except those of a
LOAD in progress, which may be partly written, also by a response taken
before edge 1.

After the release the window walk writes DEFAULT_WINDOW to all 256 peers.
``core_open`` rises at the 257th ``core_clk`` edge after the registered reset
falls (section 5.6), which by the table of section 9.4 is the 260th edge
after ``core_rst_n`` rises, or the 261st inside the synchronizer's recovery
window. ``reply_ready``, ``readreq_valid`` and ``descreq_valid`` stay low and
no command is dispatched until the walk has ended. Commands pushed after
STATUS bit 0 falls wait in the queue. A register reset during the walk
restarts it (section 9.2).

9.2 Register reset alone
------------------------

A register reset with ``core_rst_n`` high has the effects below.

- ``csr_ack`` is low at most 500 ps after ``reg_rst_n`` falls, and no access
  is taken from edge 1 on (section 9.3).
- CMD0 to CMD6 return to 0, DEFAULT_WINDOW to 0x00010000, and STATUS bits 1
  and 4 to 0. The new DEFAULT_WINDOW takes effect at the next window walk.
- Both sides of both queues are cleared, so queued commands are discarded,
  including one that the core side holds and no unit has taken, and queued
  completions are discarded. DROPPED returns to 0 and does not count beats
  dropped while the register reset is seen in the core.
- ``completion_ready`` is low while the register reset is seen in the core, so
  completions produced then wait in ``message_control`` and are queued after
  the reset.
- The core is not reset, and messages, reads, replies and host writes go on.
  The window walk is the exception given below.

A register reset restarts a window walk that has not ended. The core crossing
reset ``rst_core_cross_q``, which registers the register reset as seen in the
core once, holds the walk at peer 0 with no word written. It is set at
``core_clk`` edge 1, so the hold takes effect at most three ``core_clk``
cycles after ``reg_rst_n`` falls. DEFAULT_WINDOW changes only at ``reg_clk``
edge 2, at least one ``reg_clk`` period (8 ns) after the fall, so every word
written before the hold holds the old value in full. The walk starts again from peer
0 when ``rst_core_cross_q`` falls, at the third ``core_clk`` edge after
``reg_rst_n`` rises (the fourth), and ``core_open`` rises 257 edges later, at
the 260th edge after the rise (the 261st). Every window then holds
0x00010000. Until then ``reply_ready``, ``readreq_valid`` and
``descreq_valid`` stay low and no command is dispatched.

A walk does not start while the hold is set, so a core reset that ends
during a register reset walks once, after the register reset, with the same
figures. A register reset that reaches the core after the walk has ended
leaves every window as it is.

9.3 Register port after a reset
-------------------------------

``csr_ack`` is low at the port at most 500 ps after ``reg_rst_n`` falls, and
``csr_req`` is ignored from ``reg_clk`` edge 1. An access that is taken
before edge 1, and whose acknowledge would be sampled at an edge more than
500 ps after the fall, is not acknowledged. The requester still holds
``csr_req``, so the access is taken again after the reset. What its first
taking did is cleared by the reset, with one exception. A CMD_PUSH taken a
few ``core_clk`` cycles before the fall may already have been dispatched and
executed, and its repetition pushes CMD0 to CMD6 as reset, a command with
opcode 0, which is ignored.

After ``reg_rst_n`` rises, the first access is taken at the fourth
``reg_clk`` edge, or the fifth if the rise falls in the synchronizer's
recovery window. After ``core_rst_n`` rises, STATUS bit 0 reads 0 from the
fourth ``reg_clk`` edge (the fifth), and core logic runs normally from the
fourth ``core_clk`` edge (the fifth).

9.4 Minimum lengths
-------------------

Each reset must be long enough for the synchronizers of both domains, the
registered fan-out, the opening of the gates and the crossings that it
clears. Both clocks must run while either reset is asserted. The minimum
lengths are given below.

===============  =======================  =======================  ===========================
Reset            ``core_clk`` cycles      ``reg_clk`` cycles       At the nominal clocks
===============  =======================  =======================  ===========================
``core_rst_n``   at least 4               at least 4               32 ns
``reg_rst_n``    at least 4               at least 4               32 ns
===============  =======================  =======================  ===========================

The steps of a reset are counted below in edges of each clock, with edge 1
as defined in section 9 and the figure inside the synchronizer's recovery
window in parentheses.

==========================================================  ==================  ==================
Step                                                        ``core_clk`` edge   ``reg_clk`` edge
==========================================================  ==================  ==================
synchronizer outputs asserted, handshake outputs low        none, 500 ps        none, 500 ps
registered fan-out and gate enables set, inputs ignored     1                   1
logic and the domain's side of every crossing cleared       2                   2
synchronizer output released after the reset input rises    2 (3)               2 (3)
registered fan-out released                                 3 (4)               3 (4)
first normal edge                                           4 (5)               4 (5)
==========================================================  ==================  ==================

A side of a crossing must not leave reset before the other side has been
cleared, or it reads stale pointers (Design Review, finding R3). The faster
side leaves reset no earlier than 3 of its edges after the release. The
slower side is cleared by its edge 2, which comes at most 1 ns and two of its
periods after the fall, so the reset must be low for at least
2 T_slow + 1 ns - 3 T_fast. That is 14 ns at the nominal clocks, and 2
``reg_clk`` periods and 1 ns in the limit. Four cycles of each clock give
more than twice that and cover the synchronizers' recovery window.

10 Scan
=======

All flops but those of the synchronizers are replaced by scan flops after the
floorplan. The synchronizer flops are identified by their instances inside
``sync_cell`` and ``reset_sync``. The flops are stitched by location after
the first global placement into 16 chains on ``scan_in`` and ``scan_out``. A
chain holds flops of one clock domain only. The RTL ties ``scan_out`` to zero,
and the flow connects the chains. The chains as built are given below
(placement flow).

==========  ======  ========================
Domain      Chains  Flops in each chain
==========  ======  ========================
core_clk    15      1,192 or 1,193
reg_clk     1       1,179
==========  ======  ========================

In all 19,060 flops were replaced, and the 60 flops of the nine synchronizer
instances stay plain, as do the 8 asynchronous flops of the reset
synchronizers. ``scan_en`` drives a buffer tree of three levels, a
root buffer, one buffer for each chain and a buffer for each group of 24
flops. The test enables of all 77 clock gates hang on the root net, which
the design repair splits over buffers of its own by load and slew.
Each ``scan_out`` is driven by a buffer from its chain's last flop, which is
the flop of the chain's domain nearest to that pin, so that the scan outputs
meet their budgets. The ``reg_clk`` chain is the last one (``scan_in[15]`` to
``scan_out[15]``), so that the functional constraints time its ports against
``reg_clk``, and the stitching fails if it is not. The scan flops keep the RTL
flop names, and the order of each chain is read from the placed layout.

ASAP7 scan flops have only an inverted output, so every stage of a chain
inverts, and the scan shift simulation allows for it. Shift runs at 100 MHz
with 4.0 ns port budgets. The project's scan shift simulation shifts a
pattern through all 16 chains of the final netlist and passes.

11 Floorplan
============

11.1 Outline
------------

The outline is a 1.2:1 rectangle with its long side west, taller than it is
wide. It was sized once from the synthesis of the frozen RTL as shown below,
and is fixed from then on.

===================================================  ==========================================
Item                                                 Figure
===================================================  ==========================================
standard cells, synthesis of the frozen RTL          9,966 um2
macros, 3 x 1,404.5 + 3 x 702.2 + 2 x 1,556.1        9,432 um2
core at 53% starting utilization                     19,398 / 0.53 = 36,600 um2
core, width x height                                 174.26 x 210.06 um
die, width x height                                  178.58 x 214.38 um
===================================================  ==========================================

The core is inset by 2.16 um on each side of the die. The floorplan takes
the die and core as fixed boxes, so a netlist that grows is placed in the same
outline. The starting utilization (cells of the synthesized netlist and macro
outlines over the core) is measured in every build, and the floorplan check
requires it to lie within 1 point of 53%. The floorplan stage stops above 60%,
since at about 61% the cells, with the 19% of area that scan and placement
repair add, would exceed the global placement density of 62% of the free
core. A netlist that no longer fits is recorded as a finding, and the outline
is not changed. The frozen netlist measures 53.0%, and on the final layout the
utilization is 60.0% (cells and taps with the macros, no fill).
The compact derivative has an outline of its own and the starting
utilization that it gives, 62.2% (section 16.1).

11.2 Regions
------------

The regions follow the data flow from west to east, as listed below. The
positions are distances from the core's west edge. The placer is given no
region constraints, so the contents are the arrangement that the pins and
macros are placed for.

==================  ================  ===================================================================
Band                From, to (um)     Contents
==================  ================  ===================================================================
west band           0 to 45.0         port registers, reply input and buffer control (north), request
                                      issue, rotator and host write output (middle), descriptor fetch
                                      (south)
macro column A      45.0 to 78.2      ``u_rbuf_lo`` and ``u_rbuf_hi`` beside the reply inputs and
                                      rotator, ``u_desc_store`` beside the descriptor fetch
table channel       78.2 to 102.2     tag lookup, tag allocation, flow control
macro column B      102.2 to 118.9    ``u_tag_bank0`` and ``u_tag_bank1``, pins facing west into the
                                      table channel
east region         118.9 to 174.1    iterators and message control, ``u_ckpt_lo``, ``u_ckpt_hi`` and
                                      ``u_window`` at the east edge, register block and crossings
==================  ================  ===================================================================

Spare cells for a later metal-only ECO are placed after global placement,
in a stage of their own ahead of legalization. In release 1.3 the banks
stood at the centroids of their regions, 20 to 50 um from the logic that the
change needed, and four mappings onto them missed setup at SS by 73 to
126 ps (runs, record 21). There a branch of about 35 um and 6.8 fF to a
bank took an xp33 driver from 80 to 167 ps, about 0.19 fF and 2.5 ps a
micron. At SS the kit's tables give an xp33 NOR2 19 ps a femtofarad of load,
against 4.3 for NOR2x1p5, 3.9 for NAND2x1p5, 2.1 for INVx3 and 6.3 for
AOI22x1, so a spare of these drives adds 0.8 to 1.2 ps a micron. A change
taken out to a bank at a distance d and back then adds about 3.3 to 3.7 ps a
micron of d. The state flops that such a change meets have 44 to 145 ps of
slack at 0.909 ns (135 to 236 ps at 1 ns, less 91), so a detour of at most
about 40 ps, and a bank within 12 um of every control flop, is needed.

A control flop is one of a register of at most 16 bits (state, valid, count
and pointer registers, 1,733 flops), where an ECO lands, rather than a wide
data or address bank. In each clock region, and in the ``reg_clk`` domain,
bank sites are put among the region's control flops until each lies within
12 um of one (``SPARE_REACH``), and each site then moves to the control flop
nearest the centroid of those it serves. A bank holds 13 cells in four
columns around its site: two flops on the region's clock with their data
tied low, a clock gate with its inputs tied low, two each of NAND2x1p5,
NOR2x1p5 and INVx3, and one each of AOI22x1, OAI22x1, AO22x2 and BUFx4. Each
spare's inputs share one tie cell of its own, so an ECO frees its pins one
at a time. The gates and ties are held from repair, and the flops are left
free for the tree builder and out of the gated share. Once legalized, every
cell of a bank lies within 6 um of its site, so every control flop must lie
within 18 um of a spare of each kind, which the own spare check measures on
the final layout. The banks of the two grades are listed below (runs,
record 22).

=================================================  =================  =================
Spare cells                                        1.0 GHz grade      1.1 GHz grade
=================================================  =================  =================
banks                                              112                117
spare cells and their ties                         1,456 and 1,456    1,521 and 1,521
share of cells without fill and taps               3.25%              3.40%
largest distance from a control flop, by kind      9.8 to 12.9 um     9.2 to 13.9 um
=================================================  =================  =================

The rule serves a change of a narrow register. Release 1.5 changes the 64
``slot_active`` flops and seven ``csr_rdata`` bits, neither of them control
registers, and the mappings give each ``slot_active`` bit a spare cell of its
own. One bank lies within 12 um of the flops' centre and six within 25 um, and
a mapping of the change takes 110 to 186 spares, so half of them lie more than
50 um, and up to 123 um, from where they are needed. Each of three metal-only
mappings missed setup at SS by 272 ps or more, on the old logic's weak last
gates driving out to the banks (runs, record 23).

The rule covers the same flops in each configuration: the 1,733 flops of
registers of at most 16 bits, in every clock region and in the ``reg_clk``
domain. It does not cover the wide registers, among them the 64
``slot_active`` flops, ``csr_rdata`` and the data and address banks, whose
changes must reach a bank of the nearby regions or be placed as new cells
beside the logic, as in release 1.5. The banks of release 1.8 are listed
below (runs, record 26).

=================================================  ===============  ===============  ===============
Spare cells, release 1.8                           1.0 GHz grade    1.1 GHz grade    compact
=================================================  ===============  ===============  ===============
banks                                              117              110              115
spare cells and their ties                         1,521 and 1,521  1,430 and 1,430  1,495 and 1,495
share of cells without fill and taps               3.40%            3.22%            3.37%
largest distance from a control flop, by kind      7.8 to 14.4 um   10.9 to 14.1 um  10.4 to 14.3 um
=================================================  ===============  ===============  ===============

Reply, table and buffer traffic leaves the west pins, crosses to the macros
and returns to the same edge, so the macros that it uses sit in the first two
columns. The loop from the tag lookup in ``scatter`` to the banks in column B
and back crosses column A twice. It had at most about 30 ps of margin before
wire in the reply path synthesis, and if the routed layout misses it, the spare credit
can be returned at edge 3 instead of edge 2.

11.3 Macros
-----------

Every macro is placed on the placement grid in orientation R0, so that its
M4 pins keep their direction and face west. The positions of their lower left
corners, measured from the core's lower left corner, are listed below. The
macros step by 2.16 um vertically, eight rows and 45 M4 tracks, because
their pins sit 0.060 um above the macro origin and must lie on the M4 tracks
at 0.012 + 0.048k um for the router to reach them.

==================  ======  ========  =========  ============================
Macro               Column  x (um)    y (um)     Neighbour gap north (um)
==================  ======  ========  =========  ============================
``u_rbuf_lo``       A       44.98     162.00     1.26 to the core edge
``u_rbuf_hi``       A       44.98     112.32     2.88
``u_desc_store``    A       44.98     0.00       28.32
``u_tag_bank0``     B       102.22    125.28     0.78 to the core edge
``u_tag_bank1``     B       102.22    0.00       41.28
``u_ckpt_lo``       east    157.52    166.32     1.74 to the core edge
``u_ckpt_hi``       east    157.52    120.96     3.36
``u_window``        east    157.52    0.00       78.96
==================  ======  ========  =========  ============================

Column A holds 46.8 + 46.8 + 84.0 = 177.6 um of macros in the 210.06 um core,
which leaves 32.5 um. The rows are cut 2 um around every macro, whereas the
kit's default halo of 10 um would take 60 um in column A. Every gap under
10 um between two macros, or between a macro and the core edge, is covered by
a hard placement blockage, and the tap and end cap cells under the blockages
are removed.

11.4 Pins
---------

All four wide interfaces sit on the west edge, from north to south in the
transport engine's order: reply, read request, host write, then descriptor.
Each bus runs from its low bit in the north to its high bit in the south,
alternating between M4 and M6. The pin counts below are taken from the port
list.

==============================================  ======
Interface                                       Pins
==============================================  ======
reply (``reply_*``)                             543
read request (``readreq_*``)                    130
host write (``hostwr_*``)                       642
descriptor (``descreq_*`` and ``descrsp_*``)    323
total                                           1,638
==============================================  ======

As placed, the west pins span 169.7 um of the 210.06 um edge at 9.6 pins a
micron. Each of M4 and M6 carries a pin about every 0.21 um, about one in four
M4 tracks (0.048 um pitch) and one in three M6 tracks (0.064 um pitch). The
pins are snapped to their layer tracks, so single spacings vary between about
0.06 and 0.13 um around the mean. The final layout routes with no overflow
and no router violation at the west edge.

The register port (83 pins), the three clocks, the two resets and the scan
ports (34 pins), 122 pins in all, sit on the east edge at a 0.2 um pitch.
``core_clk`` is at the middle of the edge, the register port and ``reg_clk``
are north of it, and ``scan_clk``, the resets and the scan ports are south of
it. The order of the pins within each interface is written by the project's
pin script.

12 Power grid and IR drop
=========================

The grid as built is listed below.

================================  =========================================================
Layer                             Use
================================  =========================================================
M1, M2                            rails along the rows
M5, M6                            straps at a 5.4 um pitch
M5 over the macros                straps over the macros' M4 supply rails
M7                                straps 0.544 um wide at a 21.6 um pitch, so that M6 can
                                  reach M8
M8, M9                            straps 1.6 um wide at a 21.6 um pitch, with the block's
                                  supply pins on M9
================================  =========================================================

Signals route on M1 to M7, and M8 and M9 carry only power. The grid check of
the placement flow passes on VDD and VSS, and no supply pin is unconnected.
Sign-off's DRC passes with the via cut pitches of the upper stacks as built.

Static IR drop must stay within 3% on each rail, which is 18.9 mV at the SS
supply of 0.63 V. The block is flat, so the whole figure applies to it. The drop
is planned as below, and only the total is a limit.

=========================================  =============
Part of the grid                           Share of drop
=========================================  =============
M8 and M9 straps from the supply pins      1.0%
M5 to M7 straps and their via stacks       1.0%
M1 and M2 rails and the macro grids        1.0%
=========================================  =============

Each SRAM is taken at 3 mW, so the eight macros draw 24 mW, or 38 mA. On the
workload activity sign-off gave release 1.0 70.0 mW in all and a static drop
of 2.43% (17.0 mV), within the 3% limit, so the strap pitch of 21.6 um on M7
to M9 is kept. Release 1.2 draws 48.4 mW and drops 1.56% (10.9 mV) on
``VSS``. The power record gives no reason to change the grid, which is kept
as it was.
The compact derivative of section 16 is built by the same script on its
smaller core with the same pitches, and drops 1.07% in release 1.8
(section 16.3).

13 Budgets
==========

The budgets are recomputed at each synthesis and placement. The table gives
each limit, its plan and the figure as built in release 1.2, with release
1.1's in parentheses where it differs.

===============================  ============================  =========================  ==================================================
Budget                           Limit                         Plan                       As built
===============================  ============================  =========================  ==================================================
synthesized cells                                              72,000 (corrected)         70,361 (72,942)
placed cells                     100,000 (sign-off ceiling)                               87,297 with taps and spares, no fill (89,165)
macro area                                                     9,432 um2                  9,432 um2 (from the macro LEF)
starting utilization             53%                           core 174.26 x 210.06 um    52.6% (53.2%), fixed outline
placed utilization                                                                        60.4% (60.6%), no fill
west-edge pins                                                 1,638 in 170 um            1,638 in 169.7 um (floorplan)
SLVT cells                       at most 28%                                              7.3% (7.3%)
gated ``core_clk`` flops         at least 85%                  about 92%                  92.0% of 18,047 (90.6% of 18,045), final netlist
setup slack at SS                0 ps                                                     +48.0 ps func, +436.8 ps shift (+26.1, +351.5), sign-off
hold slack at FF                 0 ps                                                     +14.6 ps func, +14.1 ps shift (+16.4), sign-off
insertion delay                  350 ps                        330 ps                     336.8 ps at SS, 220.0 ps at FF, both modes (318.3, 216.1)
skew                             80 ps                                                    59.3 ps at SS, 39.2 ps at FF (75.4, 57.4)
clock-path transition            75 ps                                                    64.4 ps at SS, 58.2 ps at TT (not limited)
gate enable path                                               545 to 615 ps left         +99.2 ps setup at SS, +83.5 ps hold at FF, all gates (+502.6, +134.7 regional)
power on the workload            59.5 mW (release goal)        about 53 mW                48.4 mW (70.4 mW), sign-off
reply latency                    7 cycles                      5 cycles                   5 on an empty path (every testbench run), at most
                                                                                          7 behind crossing beats (``test=crossing``)
reply throughput                 0.88 beats per cycle          1 beat per cycle           1.000 beats per cycle at 16 credits
                                                                                          (``test=crossing``)
issue rate at 256-byte blocks    56 bytes per cycle            64 bytes per cycle         one read a cycle from the request generator, 64
                                                                                          bytes per cycle per iterator on four levels
                                                                                          (``test=types``)
payload rate                     400 Gb/s                                                 508.4 Gb/s, testbench workload run
static IR drop                   3% per rail                   1% a layer pair            1.56%, 10.9 mV (2.42%, 16.9 mV), sign-off
===============================  ============================  =========================  ==================================================

The reply latency, reply throughput and issue rate come from the testbench
runs named (section 14.1). The figures of the final layouts come from the
release runs (runs, records 15 and 17) and the project's checks on the
extracted layout of the same runs.

Release 1.4 rebuilds the layout in two grades (section 8.7), and each meets
every budget above (runs, record 22). The 1.0 GHz grade has 89,603 placed
cells, +48.6 ps of setup slack at SS, 330.4 ps of insertion and 48.5 mW,
and the 1.1 GHz grade 89,540 cells, +29.7 ps, 338.3 ps and 50.8 mW against
its own goal of 63.0 mW. The spare banks of section 11.2 add about 2,900
cells to each.

14 Verification
===============

14.1 Reference model and testbench
----------------------------------

The reference model (``model/rndv_model.py``) gives, for a set of descriptors,
posts, windows and remote memory, the expected runs of each section in packed
order, the reads under the window limit and the host memory image. A
generator (``model/make_cases.py``) writes test inputs and expected results
into ``tests/cases/``, with equal runs at a constant stride stored as groups
so that layouts with counts of 4,095 stay small.

The testbench (``tb/rndv_engine_tb.sv``) is self-checking and is written from
this specification, independently of the RTL. Its models are listed below.

=============================  ===================================================================================
Model                          Behaviour
=============================  ===================================================================================
transport                      takes reads with ``readreq_ready`` at random, returns beats after a latency per
                               read or per peer, interleaves tags, shuffles the beats of a tag and sends the last
                               beat last, cuts beats at the host lines given by the alignment field, at 64-byte
                               chunks from offset 0, at random sizes or at lines with random sub-cuts, holds and
                               bursts the replies of a peer, sends stray beats, and drops all at a core reset,
                               where it can offer a read request and a beat at the first four edges
host                           a resizable credit pool with a return latency, starvation and a minimum gap
                               between returns, cancels all at a core reset, where it can offer a credit at
                               every edge, and grants again when ``reply_ready`` first rises
descriptor source              answers in order after a delay, back to back where possible, with
                               ``descreq_ready`` at random, and drops pending responses at a core reset, where
                               it can offer a request and a response at the first four edges
register driver                accesses through the register port, with ``reg_clk`` at 8.014 ns in the reset and
                               register runs so that the phases drift
=============================  ===================================================================================

The checks below are made in every run.

- Each read belongs to a live message and has its peer, lies inside one run
  without repeating a byte, has a length of 1 to 4,096 with bits 127:100 zero,
  and carries the alignment of its first host byte. With a window of 1 MiB or
  more its length is the smaller of 4,096 and the rest of the run. The bytes
  outstanding to a peer stay within its window, whose releases saturate at
  0xFFFFFFFF as in section 5.6, and a tag is not sent again
  before every byte of its previous read has been written.
- Each enabled host byte belongs to an open read, carries the right remote
  byte and is written once. Host writes never outnumber the credits granted,
  and their number equals the beats plus the beats that cross a line.
- Each completion comes after every byte of its message has been written and
  every section covered. A completion for an empty slot, a second completion
  and a completion for a lost post are errors, and every posted message
  completes unless a core reset aborts it.
- Valid is held with stable data on ``readreq_*`` and ``descreq_*``, host and
  descriptor addresses are aligned, and ``hostwr_be`` is never 0.
- At every ``core_clk`` edge that comes more than 500 ps after ``core_rst_n``
  fell and before it rises, ``reply_ready``, ``readreq_valid``,
  ``descreq_valid`` and ``hostwr_valid`` are low. After the reset the first
  three stay low through the 261st edge, counted from the later of the two
  resets' ends while the walk has not ended, and ``reply_ready`` rises within
  1,000.
- No handshake output is unknown out of reset in four-state runs.
- ``csr_ack`` is a one-cycle pulse exactly one cycle after a taken access, and
  is low at every ``reg_clk`` edge that comes more than 500 ps after
  ``reg_rst_n`` fell and before it rises.
- Host writes leave in the order of their beats. A beat taken while every
  beat ahead of it went by the direct path and the credits counted cover two
  for it and two for each beat ahead reaches ``hostwr_valid`` at edge 5 when
  no crossing beat is ahead, and by edge 7 in any case (section 3.8).

The runs are listed below. Every run starts with both resets at their minimum
length.

===============================  ==========================================================================================
Run                              Checks
===============================  ==========================================================================================
``test=workload``                one message of 1,024 runs of 256-byte blocks in a four-level layout, 256 KiB, both
                                 sections read side by side, prints the payload rate and cycle count and fails below
                                 400 Gb/s
``test=reorder``                 16 mixed messages at once with quantum yields, shuffled beats with sub-line cuts, then
                                 10 messages at 30% ``readreq_ready``, then 4 messages each after 300 idle cycles with
                                 a pool of 2 and credits returned 100 to 300 cycles late
``test=crossing``                beats cut at 64 bytes from offset 0 back to back, at pools of 2 and 3, then random
                                 sizes at a pool of 2, with at least 20 crossing beats back to back and 20 at one
                                 credit or less, then the reply rate of 4 KiB reads at six pools and return delays,
                                 with 20% crossing beats in one, printed as ``reply_beats_per_cycle_16`` and
                                 ``reply_beats_per_cycle_crossing`` and held to 0.88 beats a cycle where the pool
                                 is at least 12 credits more than the delay
``test=starve``                  18 messages of small interleaved reads, credits starved for 300 cycles and returned
                                 one at a time 15 to 40 cycles apart, pools of 4 and 2, the reply buffer filled
``test=window``                  windows of 0, 1, 2,048, 4,095 and 4,096 bytes with replies held, exact bytes before and
                                 after a park, wakes by WINDOW commands, a peer at 256 bytes woken by commands 0 to 12
                                 cycles after each read, window probes afterwards, then two sections on one peer with
                                 a window of exactly 24 reads of 256 bytes, which must leave in 24 consecutive cycles
``test=release``                 8 peers with reply latencies of 0 to 14 cycles, last beats of parked peers sent in
                                 consecutive cycles at least 20 times, all windows probed afterwards, then 32 WINDOW
                                 commands aimed at the release of a parked peer, 16 to that peer and 16 to another
                                 parked peer, with the release swept over 16 consecutive cycles, after which every
                                 parked section must complete, then a message that parks on an empty window while
                                 the last read of its peer is released, with the release swept over 12 consecutive
                                 cycles from before the take to after the park and no later wake, which must complete
``test=descriptors``             a 64-entry LOAD with back-to-back responses during a long indexed walk, a LOAD that
                                 wraps past store word 255 at 50% ``descreq_ready``, a full 128-entry LOAD, timed at
                                 the descriptor port
``test=types``                   all kinds at one to four levels, negative strides and displacements, kind 3, 1-byte and
                                 4,096-byte blocks, counts of 0, 1 and 4,095, an indexed level of 960, bases near 2^64,
                                 at least one run per 8 cycles per iterator, the pace cases of section 6.2, parks and
                                 yields, then seven messages measured alone, most of them on one section, each printed
                                 as a ``FIGURE`` line, the two of 2,000 line-aligned 256-byte blocks held to 400 Gb/s
``test=stray``                   a core reset with at least 20 reads outstanding, stray beats for every such tag and 12
                                 more, DROPPED grows by exactly that and no host write, all 256 windows equal the new
                                 default, then exactly 512 tags in use with all replies held
``test=registers``               reset values, address decoding, staging words, DEFAULT_WINDOW, 10 completions against
                                 the 8-entry queue, a full command queue, STATUS bits 2 and 4, a POST to an active
                                 slot, accesses during a core reset, a register reset and a new POST
``test=resets``                  each reset alone and both together in mid-traffic at minimum length, a core reset while
                                 a LOAD waits, 120 resets swept 0 to 39 cycles after a CMD_PUSH, 40 swept after a
                                 message's last host write, and accesses, a stray beat and a credit in the first cycle
                                 after each reset, then 22 resets falling 0.1 to 0.9 ns before a ``core_clk`` edge or
                                 0.1 to 6.5 ns before a ``reg_clk`` edge, alone and together, with reads, descriptor
                                 requests and host writes pending and a transfer offered on every port at the first
                                 four edges, after each core reset exactly 3 writes on the 4 credits granted and after
                                 each register reset DEFAULT_WINDOW at its reset value, then register resets 1, 100,
                                 200 and 250 cycles into the window walk, inside a core reset and from a core reset
                                 into the walk, and a walk without one, each followed by a probe of all 256 windows
``test=resets +sweep=8``         the resets run from a random start state with a shorter sweep and two of the walk
                                 checks
===============================  ==========================================================================================

The testbench also holds four directed runs, each of which builds its own
messages and reads no case files. Sign-off's bench check holds twelve runs,
so they are the extra bench of every configuration.

=========================  ==========================================================================================
Run                        Cases
=========================  ==========================================================================================
``test=completion``        review findings M1 and M2: accesses that need the core at each ``reg_clk`` edge around a
                           core reset, its release and the end of the walk, and POSTs to a slot whose completion
                           waits in a full queue. In every run it refuses a COMPLETION read with bit 31 set at an
                           edge where STATUS bit 0 must be set.
``test=packed_width``      review finding W1: 4,095 outer elements of 4,290,772,992 bytes, each read checked against
                           the host layout at its full packed offset, and the reads of each section one stream from
                           0x0 and 0x7FD00400000 after a park with replies held, a resume and the return of 1,024
                           reads
``test=window_limit``      review finding W2: WINDOW 0xFFFF0000 and then 0xFFFFFFFF with 16 reads outstanding, and
                           the peer's next 256 KiB message with its replies held sending all its bytes after the
                           192 releases, then 512 releases into a running section's copy after WINDOW 0xFFFFFFFF
                           and a 2 MiB message sending all its bytes
``test=last_beats``        review finding W3: 400 one-beat replies back to back under 32 credits returned 2 cycles
                           after each write, all accepted in 400 consecutive cycles
=========================  ==========================================================================================

``make completion-bench-release`` runs the completion run on release 1.4's
RTL, and ``make defect-bench-release`` the other three on release 1.6's
RTL, each taken from its commit. Each must fail at 1.0 and 0.909 ns with
its own errors alone. ``make defect-bench`` runs the three on ``rtl/``.
``make bench-cycles`` runs every bench run and the completion run on
release 1.6 and on ``tb/`` with ``rtl/`` at both periods, fails on a run
that breaks or fails, and lists the runs whose cycle count differs, which
are a new schedule of the transport model's draws (section 6.2; runs,
records 25 and 26). ``make completion-accept-proof`` proves by induction on ``rtl/`` that the
``slot_active`` gate is open and the offered slot still active at every
accept, and that the slot is inactive after it, and ``-bad`` finds both
faults from reset on release 1.4's unit, taken from its commit, and on a
mutant gate enable. The proof's model holds the 64-bit subtraction of the
slot round-robin mask, on which Yices can pass a false property, so the
induction runs on SymbiYosys's SMT engine with Z3, and the runs that must
fail with a trace run on ABC's PDR, whose traces Z3 replays from reset.
Together they take about 17 minutes, so ``make signoff`` runs them beside
the builds and CI does not. ``make window-sums`` drives each of ``flow_control``'s
five window sums (section 5.6) past 0xFFFFFFFF on the unit alone, and
``-bad`` restores a wrapping sum at one place at a time, which must fail at
that sum alone.

The workload run prints the payload rate and the cycle count for the
sign-off figures. In the release run (runs, record 12) the sign-off bench
check passed with the twelve runs, 17 of 17 items, and gave 475 Gb/s and 4,415
cycles, and its gate-level check passed every run on the synthesized and the
final netlist from random start states and from all ones. The coverage was
99.6% of lines and 99.3% of branches against a bar of 90%, and
the benches caught 28 of 30 mutants and 19 of 20 in control logic, against
bars of 26 and 14. On the patched RTL of release 1.1 (runs, record 15) the
bench check gave 508.4 Gb/s and 4,125 cycles, the gate-level check passed on
the patched netlist and the ECO's final netlist, and coverage and mutants
gave the same figures. On the RTL of release 1.2 (runs, record 17) the bench
gave the same workload figures, coverage was 99.58% of lines and 99.17% of
branches, and the benches caught 29 of 30 mutants and 18 of 20 in control
logic. The draw of mutants follows the RTL, so it differs from release 1.1's.
Three survive: the SRAM chip enable held high (the second case below), the
run-length register (the third), and in ``request_generator`` the quantum
pick of a read stuck at 0 for one of the picks, a line that release 1.2 did
not change. With it no section parks with kind yield after its quantum. The
testbench's yields case counts open sections, which window parks and slow
descriptor fetches also raise, so it does not tell the mutant apart, and the
testbench is locked. A testbench of the request generator alone
(``make quantum-yield``, in CI) checks the yield rule of section 5.4 and
fails on this mutant (``make quantum-yield-bad``, runs, record 19). Sign-off
runs its mutants on the project testbench only, so the mutant still counts
as a survivor there. Sign-off set one more aside.

With the folded sweep (runs, record 20) the benches catch 29 of 30 mutants
and 17 of 20 in control logic, with one more proved equivalent. The fourth
survivor holds off the prefetch of an outer displacement while the inner
levels are updated, which the lead fetch of section 4.7 now mostly does. The
iterator's own testbench (``make iterator-prefetch``, in CI) fails on it with
20 carries of 6 cycles against 4, and also on a sweep that never folds and
on a missing lead fetch (``make iterator-prefetch-bad``). It too counts as a
survivor in sign-off.

The end of a section is checked by two more testbenches of the iterator
alone, both in CI. ``make iterator-idle`` drives 462 sections, 270 of them
resumed with their last run, at three run_done values on each leaf kind,
with ``run_ready`` in the first offered cycle or up to four cycles later, a
flush before, at or after the take, and a grant in the first idle cycle. It
checks the cycle in which ``iterator_idle`` rises against section 4.6.
``make iterator-end-review`` runs the iterator behind a model of its own
gate beside a copy on the free clock, over 36 directed and 4,000 random
sections, and checks that both copies hold the same state in every cycle and
that no input meets a closed gate. Both assert in every cycle that
``iterator_idle`` is set only in the idle state. On release 1.2's iterator,
taken from its commit, the first finds 36 late idles and the second 1,133,
and on ``rtl/`` none (``make iterator-idle-release`` and ``make
iterator-end-review-release`` succeed only on those failures). ``make
iterator-idle-proof`` proves that an idle iterator changes none of its flops
at the edges that its registered gate enable takes away, once the inputs
that may not meet a closed gate are low, with that state condition proved
from reset, and ``-bad`` shows it refusing a mutant that reloads an address
while idle.

The testbench runs at the period that ``+period_ns`` gives, and it passes
every run at 1.0 and 0.909 ns. It rounds its half period to its 1 ps
precision, so 0.909 ns runs as 0.910 ns, and its rates divide the cycles by
the period given. Below about 0.85 ns it fails: ``test=release`` finds its
last-wake sweep short, and ``test=resets`` stops with the simulator's
scheduling error, so a grade faster than about 1.15 GHz needs the testbench
fixed first. The reference model gives
the runs of a message and their order, not their cycles, so the idle cycle
is checked by these testbenches alone.

In release 1.1 three mutants survived, and an assertion in a wrapper cannot
catch any of them.
The mutant runs simulate a flattened netlist of the design that keeps neither
the wrappers nor any assertion, and the first two mutants act on a cell pin
inside a wrapper, behind its ports.

The first inverts the test enable pin of the buffer gate, which holds that
gate open. The gate's enable is formed a cycle ahead from every source of a
buffer write or read, so the gate is already open at every access and the
extra edges clock the SRAMs only while idle. The second holds the chip enable
pin of ``u_rbuf_lo`` high, which adds a read at every edge of the buffer clock
without an access. Both change only the SRAM's read data after an edge
without an access. A beat drained from the buffer uses the read data only in
the cycle after its own read, so at most ``hostwr_data`` can differ, and only
in cycles when ``hostwr_valid`` is low, where it is undefined (Interface
Specification, section 3.2).

The third holds the run-length register of ``gen_iterator[0]`` at the first
run's length. A contiguous leaf below level 0 always starts at index 0,
because a POST starts the inner levels at 0 and a park saves the run's own
index, so the first run and the later runs of such a leaf have equal length.
A contiguous level 0 gives one run for each grant. No stimulus can therefore
show the difference at a port. These reasons rest on reasoning, not on a
proof.

The bench does not cover the following:

- DROPPED wrapping at 16 bits,
- scan mode, because ``scan_mode`` and ``scan_en`` are tied to 0 and
  ``scan_clk`` does not toggle,
- a write of DEFAULT_WINDOW during a core reset, which is forbidden,
- level or index words that wrap past store word 255,
- a stray beat while reads are outstanding, because it cannot be told apart
  from a real beat,
- WINDOW commands with reads outstanding beyond an upper bound of the new
  value plus the reads outstanding and recently finished,
- the rate at block sizes other than 256 and 128 bytes, beyond one run per 8
  cycles,
- the latency of a beat through the reply buffer, because no beat that may
  have been buffered is timed,
- the cycle in which a WINDOW command is applied, which the ports do not
  show, so the sweep of ``test=release`` covers the meeting with a release
  only while the command path keeps its latency,
- transfers at an edge less than 500 ps after a reset pin falls, which the
  specification allows either way.

The bench constant for the number of sections is 2. If ``NUM_ITERATORS``
changes, the constant in ``tb/rndv_tb_pkg.sv`` and the cases from
``model/make_cases.py --iterators N`` change with it.

14.2 Protocol models
--------------------

The reply, read and window protocol is model-checked in Murphi. ``make
model`` runs the two models outside CI and fails on an error, a time-out or a
missing verdict. The models and their runs are listed below.

==================================  ========  ============  ========  ==========  ======================================
Model                               States    Rules fired   Time      State size  Result
==================================  ========  ============  ========  ==========  ======================================
``protocol/reply_protocol.m``       90,252    194,032       1 s       138 bits    no error, 4 invariants, liveness, no
                                                                                  stuck state
``protocol/window_pipeline.m``      324,783   8,128,344     70 s      107 bits    no error, 6 invariants, liveness
==================================  ========  ============  ========  ==========  ======================================

The reply model holds 2 tags and 2 peers as symmetric sets, reads of 1 or 2
beats, windows of 2 beats a peer, a reply buffer of depth 2, a write path of 2
beats under 2 credits, a release queue of depth 1, and a transport that
answers each read with beats in any order, may cross any line and may send
one stray beat for a free tag. Every beat carries the generation of its read,
so a write to another read shows. It checks that credits and windows are
conserved, that the transport answers only live reads and that every beat in
flight belongs to the live read of its tag. It treats as errors a read sent
for a tag still answered, a live beat with a free tag, a stray beat with an
allocated tag, a write without a credit, a release of a free tag or before
every beat is written, a beat written twice, to another read or after its
release, and an overflow of the release queue. Its liveness property is that
from every state a state with every read complete and everything empty can be
reached. Larger runs with 3 tags, a buffer of 3, 3 beats a read, 1 peer or a
buffer of 1 also found no error, the largest at 2,190,948 states in 32 s.

The window model takes one rule firing as one clock edge, with every flop
formed from the previous cycle. It holds ``u_window`` with one access a cycle,
2 flop copies, a one-entry merging queue, a drain of read, add and write, a
registered wake, the sections of message control with one acquire at a time,
a park path of one cycle and 2 iterators. Every take and release is one unit,
the default window is 1, and software keeps window plus outstanding at 2 or
less. It starts either with 2 sections of 2 reads on peers 0 and 1 and up to
2 commands, or with 3 sections of 1 read on any of 3 peers and 1 command. It
checks that a peer has at most one copy, that a copy's users match the
sections that hold it, that no queue entry or drain stands beside a copy in
use, that no load runs under a drain of its peer, that each peer's window
plus outstanding is conserved, and that a parked section whose peer has a
window above zero has a wake in flight. Its liveness property is that from
every state every section can be done, or parked on a peer whose window and
outstanding are both zero, with no read outstanding.

The models leave out the following:

- cycle timing of the reply path, that is the pipeline edges, the skid
  register, held stages, drain scheduling and ``reply_ready``,
- byte lanes, offsets and data, the tag banks, their write queues and the read
  request queue,
- the 4 KiB cut, byte amounts, 256 peers and the full queue depths,
- quantum yields, checkpoints, flushes, slots, completion, core reset and the
  window walk,
- park paths longer than one cycle, more than one acquire in flight and
  overlapping drains.

The window model's timing, a park path of one cycle, a load of two cycles and
a drain of three, is shorter than that of the design (section 5.6). The
design runs one sequencer operation at a time, so it keeps the rules below
with fewer interleavings than the model allows, and the model checks the
rules rather than the RTL.

The reply rules RR1 to RR4 and the window rules W1 to W8 were adopted from the
models. How the design keeps each is given below.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Rule
     - Statement
     - Kept in section
   * - RR1
     - a beat goes straight to the write path only when the buffer is empty
       and two credits are free, a buffered beat leaves only when two credits
       are free, two credits are reserved for every beat entering the write
       path, the spare returns at lookup for a one-line beat, and a dropped
       beat returns both
     - 3.1, 3.3, 3.5
   * - RR2
     - the free test is made at the beat's lookup, for a buffered beat when
       it leaves the buffer, and a beat with an allocated tag is written as
       that read's data
     - 3.7
   * - RR3
     - a beat enters the write path only while the release queue can take the
       release of every last beat in the path and of this beat
     - 3.7
   * - RR4
     - a tag is released after the final host write of its last beat, and the
       release frees the tag, returns the length and lowers the count in one
       transfer
     - 3.7
   * - W1
     - ``u_window`` makes one access a cycle
     - 5.6, one operation at a time
   * - W2
     - one drain runs at a time, its entry leaves the queue when it is read
       with any release merged in that cycle, and no drain starts for a peer
       with a copy
     - 5.6
   * - W3
     - a load gives the word read plus the queued amount plus releases during
       the load, and waits while a drain of the peer is between read and
       write
     - 5.6
   * - W4
     - a write-back includes a release of the same cycle, and an acquire
       before the write shares the copy and cancels the write-back
     - 5.6, share
   * - W5
     - a take and a release on one copy in one cycle both apply at the next
       edge
     - 5.6
   * - W6
     - a command sets the copy after any take of that cycle, or writes
       ``u_window`` and discards the queued amount, waits while the peer's
       copy loads or is written back or the peer drains, and
       ``release_ready`` is low in the cycle a command is applied
     - 5.6, 5.7
   * - W7
     - ``wake_valid`` follows a release or command by one cycle, and a
       parking section returns to ready if its copy is above zero or a wake
       for its peer came from the decision cycle on
     - 5.7, wakes of three cycles kept
   * - W8
     - an acquire with no copy waits for a free copy, and write-backs rank
       above loads
     - 5.6

The models were checked against mutations, each of which takes a rule out or
breaks it. Every mutation fails as listed below, so the checks bite. The
findings named are those of the rndv_engine Design Review.

=======  =========================================================  ====================================================  ========
Model    Mutation                                                   Check that fails                                      Trace
=======  =========================================================  ====================================================  ========
reply    a beat may pass the buffer, finding R2                     tag released before all its beats were written        16 steps
reply    one credit reserved for each beat, finding R1              credits conserved                                     8 steps
reply    a stray beat's tag may be allocated before its lookup      stray beat finds its tag allocated to a new read      4 steps
reply    a dropped beat keeps its two credits                       credits conserved
reply    the host grants one credit                                 no stuck state
window   no second window test at the park, finding S1              parked section with an open window is woken           6 cycles
window   a load may run under a drain of its peer, finding S2       no load under a drain, then window conserved          11 cycles
window   a write-back ignores a release of its cycle                window conserved
window   a load ignores the queued amount                           window conserved
window   a load ignores a release of its cycle                      window conserved
window   a command keeps the queued amount                          window conserved
window   a release merged into the entry being drained is lost      window conserved
window   an acquire shares a copy in its write cycle                copy users match sections
window   wakes ignored                                              parked section with an open window is woken
window   no write-back                                              liveness
=======  =========================================================  ====================================================  ========

Two alternatives also pass in full, an acquire that waits for the write-back
and then loads (332,535 states) and a drain that may start for a peer whose
copy is loading (335,270 states). The design keeps the stricter rules.

The models gave two findings on the plan. The first (F1) is that the
free-tag drop protects a stray beat only if its tag is still free at the
beat's lookup. A stray beat for a free tag T that waits at the port or in the
buffer while T is allocated to a new read is then written into that read's
buffer at its offset and, flagged last, releases T early. The integration
rule that resets the transport with the core excludes this, and rule RR2 now
states what protects and what does not. Sampling the free bit when a beat is
written into the buffer would only narrow the window, because a stray beat
can also wait at the port, and was not adopted. The second (F2) is that the
plan lacked three rules: a dropped beat returning both credits, the exact
admission rule of the release queue (RR3), and the collision rules of WINDOW
commands (W6). Without ``release_ready`` low in a command cycle, two wakes
would meet on the single wake interface.

14.3 Sign-off
-------------

Sign-off is the ``signoff`` command configured in ``signoff/``. CI runs its
lock, design, bench, coverage and mutant groups. CI also runs the flow through
global placement, the equivalence checks of the synthesized netlist against
the RTL and of the placed netlist with its scan chains against the
synthesized one, the early sign-off check on the placed design, and the
floorplan check (``scripts/check_floorplan.py``) on the layout and on a layout
with known faults, which it must reject. ``make signoff`` rebuilds the design
from a clean checkout to GDS and runs the full sign-off with the project's
checks.

``make gating-equivalence`` compares the gated RTL of release 1.2, as it
stood before the S7 change, with release 1.1's RTL, with clock gates taken
as enables and the test enable held low, one unit at a time. Each of the six
units that release 1.2 changed (``message_control``, ``layout_iterator``,
``descriptor_fetch``, ``request_generator``, ``tag_table`` and
``flow_control``) is proved equivalent, on that commit and on the current
RTL, and ``make gating-equivalence-bad`` shows two faulty gate enables
refused (runs, record 19). The macros are compared at their pins, where a
gated clock differs from a free one, so the units keep release 1.1's SRAM
wrappers. Three parts have no proof. The per-iterator gates of the top level
rest on the testbench assertions at each gate and on the testbench. The
memory gates in the SRAM wrappers, compared with the macro's simulation
model as logic, and the whole block in one job both end inconclusive, and
the testbench, whose 17 items gave release 1.1's figures on the gated RTL,
stands in for them.

Both equivalence checks pass on the current RTL. The reads of
``copy_window`` in ``message_control`` and ``request_generator`` are guarded
loops over the copies, so the RTL holds no unknown value that the check must
take as a free choice.

Scripts of the project cover what the sign-off command does not measure.
``make own-checks`` runs them on the latest layout and ``make own-checks-bad``
shows that each fails on a small faulty case kept in ``tests/cases``. The
checks and their limits are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Check
     - Target
     - Script
   * - scan shift
     - a pattern shifted through all 16 chains reaches each ``scan_out`` after the chain's length, with the inversion of every stage
     - ``scan_shift_tb.sv``
   * - outputs after reset
     - no control output unknown in four-state simulation after both resets of minimum length
     - ``reset_outputs_tb.sv``
   * - reset ports
     - each handshake output low at most 500 ps after its reset pin falls, pin to pin at SS with the 5% late derate
     - ``reset_ports.tcl``
   * - clock tree
     - ``core_clk`` insertion at most 350 ps and skew at most 80 ps at SS and FF in both modes, for each region and gate, with the ``hostwr_`` and ``readreq_`` output flops shown apart
     - ``clock_tree.tcl``
   * - clock gating
     - at least 85% of ``core_clk`` flops behind a chain of one or more gates, the enable of every regional, iterator, fine-grain and memory gate met at SS and FF, spare flops left out
     - ``clock_gating.tcl``
   * - clock slew
     - the slew at every pin of the clock tree (buffers, gates, muxes, register and SRAM clock pins) within the constraints' ``clock_transition`` at SS, TT and FF in both modes, failing where the constraints set no limit
     - ``clock_slew.tcl``
   * - cell mix
     - SLVT at most 28% of the cells, starting utilization 53% within one point
     - ``cell_mix.py``
   * - floorplan
     - utilization, keep-outs, pin sides and order, macro orientation, chains, routing layers
     - ``check_floorplan.py``
   * - abstract
     - the hand-off LEF against the final DEF: size, pins by bus, sides, order and layers, supply pins on M9, obstructions over M1 to M7
     - ``check_abstract.py``
   * - timing model
     - each port group's worst setup and hold slack of the hand-off model of each mode and corner within 5 ps of the flat block's
     - ``check_timing_model.tcl``
   * - spare reach
     - every control flop (of a register of at most 16 bits) within 18 um of a spare cell of each kind on the final layout (section 11.2)
     - ``spare_reach.py``

Skew is the spread of the late arrivals at the clock pins of one corner. The
gated share counts flops only. The SLVT share excludes taps, fill and decap
cells. Both SDCs limit the clock-path transition to 75 ps (section 8.2), which
sign-off's electrical check judges at every corner. The clock-slew check
measures the slew at every pin of the clock tree on the final layout at each
corner and mode against the same limit, which it reads from the constraints,
and fails if the constraints set none.

CI runs the floorplan check, and the scan shift, reset and cell-mix checks on
the stitched netlist of global placement. The clock checks need the clock
tree and run under ``make signoff``.

The timing model check (``check_timing_model.tcl``) reads the hand-off model of
each mode and corner in a wrapper top under the hand-off constraints of that
mode and corner, and compares the worst setup and hold slack of each port
group (reply, read request, host write, descriptor, register port and scan)
with the flat block's under the mode's own constraints. Each must agree within
5 ps, and the hand-off constraints read on the flat block within 0.01 ps. The
model keeps each arc as a table over slew and load at the block's fixed clock
tree, with the derates in its checks and none in its delays, so the
constraints' derates scale its delays as they scale the block's cells. The
reconvergence credit between a port register's clock path and the reference
register of its budget is lost (up to 41.6 ps at SS in release 1.0 and 42.4 ps in
release 1.1), so the hand-off
constraints carry it port by port. Two errors remain. A lookup is linear
between table points, and where the slope of a delay falls from s1 to s2
across a gap h, the chord is off by at most h(s1 - s2)/4. That is 4.6 ps for
the worst output arc (four loads from 0.3 to 23 fF, at SS) and 0.4 ps for the
input checks. The model also lumps each input's port wire into its pin
capacitance, which moves the driver's delay by less than 0.69 RC of the wire,
3.1 ps for the longest (``descreq_ready``, 748 ohm and 6.0 fF). An output can
thus be off by 4.6 ps and an input by 3.5 ps, and the larger is rounded up to
the tolerance. ``make own-check-timing-model`` on the final layouts of both
releases measured at most 1.06 ps. In release 1.4 one input of the 1.0 GHz
grade falls outside these terms: its hold check in shift mode at SS is
5.5 ps pessimistic in the model, which the model writer sets above the path
that its own session times, so the check fails there (runs, record 22). The reset ports are shown and not compared, because their bounds ignore clock
latency and the model's reset checks include it.

The model writer can also set an input's setup arc below what its own
session times. In release 1.8's 1.1 GHz grade the rising arc of
``reply_valid`` was 7.4 ps low, and the check failed on the reply group by
5.9 ps (runs, record 26). Since release 1.8 each input's setup arcs are
therefore set against the block's own timing (``model_calibrate.tcl``): the
session that writes the model also writes each input's worst setup slack for
each edge and capture clock, and a second session times the model in a
wrapper top under the same constraints, with ideal slews at the ports, and
moves each of those setup tables by the difference. The tables keep their
slopes. The check then compares the two under the input drivers and loads of
the hand-off constraints, which the setting does not see. Hold arcs and
output arcs are as written.

15 Releases
===========

Release 1.0 is built by the flow from the RTL in ``rtl/``. Release 1.1 is
the routed release 1.0 layout with one functional ECO, so that the RTL,
constraints and flow of release 1.0 stay as they are and still rebuild its
database. The ECO's RTL change is a patch in ``eco/``, which gives the release
queue eight entries (section 3.7, review finding S6). The releases differ as
listed below.

==========================  ==========================  ==========================
Item                        Release 1.0                 Release 1.1
==========================  ==========================  ==========================
release queue               4 entries                   8 entries
reservation and queue       3 bits                      4 bits
counts
unaligned 256-byte blocks   393.4 Gb/s                  408.2 Gb/s
on one section
workload run                475.0 Gb/s                  508.4 Gb/s
==========================  ==========================  ==========================

``make eco`` applies the patch to a copy of the RTL, synthesizes the copy with
the release's settings, and copies the cones that changed into the release's
final database, with new flops on their gate's tree through leaf buffers of
their own and on the nearest scan chains. It repairs the new cones before
routing with every old cell held, routes the touched nets incrementally, and
then runs the release's own timing repair and final stage. The pins, their
order and the outline of release 1.0 are held, and sign-off's frozen check
compares them. The ECO has its own sign-off configuration, with the same
limits and with goals that hold the unaligned layout to 400 Gb/s and the
workload and the two bounded single-section layouts to release 1.0's rates.

Release 1.2 is rebuilt from the RTL, with release 1.1's eight-entry release
queue folded into ``rtl/``, and keeps release 1.0's outline, pins, pin order,
floorplan and power grid. It cuts the power spent on clocks that carry no
work (sections 8.3 and 8.6) and turns a buffered beat direct at the head of
the input queue (section 3.5, review finding S7). Its tree is rebuilt with
the SRAM branches as sinks of their regions and a clock-path transition
limit (section 8.2), and it carries spare cells (section 11.2). Release 1.1
is built from its own commit.

==========================  ==========================  ==========================
Item                        Release 1.1                 Release 1.2
==========================  ==========================  ==========================
regional gates              4                           6, with one for each
                                                        iterator
fine-grain gates            none                        65, over 8,994 flops
memory gates                none                        6
buffered beat at the head   stays on the buffer path    turns direct when credits
                                                        and a release entry are
                                                        free
``test=descriptors``        10,141 cycles               7,285 cycles
==========================  ==========================  ==========================

Release 1.3 is the routed release 1.2 layout with one ECO, so that the RTL,
constraints and flow of release 1.2 stay as they are and still rebuild its
database. The change is the patch ``eco/resumed_end.patch`` (section 4.6,
review finding I4), which changes the next state of each iterator's three
state registers and its idle register and nothing else. It was meant to be
made in the metal and via layers alone, on the spare cells of section 11.2.
It fits one bank of each iterator, but the banks lie 20 to 50 um from the
registers that it changes and from the minimum-size gate that drives
``run_ready``, and each of four mappings onto the banks missed setup at SS
by 73 to 126 ps (runs, record 21). Release 1.3 therefore places new cells of
the same kinds beside the logic that they serve. No cell of release 1.2
moves or goes, and the tree, pins, pin order and outline are kept.

==========================  ==========================  ==========================
Item                        Release 1.2                 Release 1.3
==========================  ==========================  ==========================
resumed section whose last  idle two cycles after the   idle in the next cycle
run is taken at its first   take
offer
placed cells                87,297                      87,328, with 25 logic
                                                        cells and 6 tie cells
                                                        added
spare cells in use          none of 225                 none of 225
setup slack, func, SS       +48.0 ps                    +48.0 ps
==========================  ==========================  ==========================

``make eco`` applied the patch to a copy of the RTL and synthesized it with
the release's settings, ``make eco-compare`` listed the registers whose next
state differs, and the scripts of release 1.3's commit mapped the change
onto the kinds of a spare bank or onto new cells, routed only the nets that
the change joins, and handed the database to the release's own final
stage. The ECO has its own sign-off configuration, with
release 1.2's limits and goals and a frozen check that keeps the placement,
the tree, the pins, their order and the outline of release 1.2.

Release 1.4 folds the patch of release 1.3 into ``rtl/`` and builds that
RTL in two speed grades, each with its own layout from synthesis to GDS and
its own sign-off configuration (section 8.7). Both keep release 1.0's
outline, pins, pin order, floorplan and power grid, and both carry the new
spare banks of section 11.2. Release 1.3 is built from its own commit.
The patch, its spare netlist and the ECO's sign-off configuration have left
``eco/``.

==========================  ==========================  ==========================  ==========================
Item                        Release 1.3                 1.4, 1.0 GHz                1.4, 1.1 GHz
==========================  ==========================  ==========================  ==========================
``core_clk``                1.0 ns                      1.0 ns                      0.909 ns
setup slack, func, SS       +48.0 ps                    +48.6 ps                    +29.7 ps
spare banks                 9, at the regions'          112, a site within 12 um    117, a site within 12 um
                            centroids                   of each control flop        of each control flop
payload rate, workload      508.4 Gb/s                  508.4 Gb/s                  558.5 Gb/s
power on the workload       48.4 mW                     48.5 mW                     50.8 mW
==========================  ==========================  ==========================  ==========================

Release 1.5 is the routed release 1.4 layout of each grade with one ECO,
for review findings M1 and M2 (section 5.8 and the Interface
Specification, sections 5.3 and 6). Its patches, in ``eco/`` of its
commit, apply to a copy of ``rtl/``. ``make eco-compare`` lists the 71 registers whose next state
they change, and ``eco/cones.py`` copies those registers' cones of the
patched netlist onto the release's final netlist wherever no release net
carries the same function. ``eco/insert.tcl`` places the new cells beside
the logic with every cell of release 1.4 locked and routes the changed
nets with the clock wires fixed. The change was also mapped onto the spare
banks of section 11.2 in three ways (``eco/spare_map.py`` and
``eco/spare_wire.tcl`` of its commit), and none met setup at SS, so release
1.5 adds cells. The three were placements of one logic mapping, 64 per-bit
clears fed by a decoded accept, and a change of another kind, such as
offering a completion only when the queue can take it, was not tried. Each grade's ECO has its own sign-off configuration, with release
1.4's limits and goals of the grade, the patched testbench with the
completion run as its extra bench, and a frozen check that keeps release
1.4's placement, tree, pins, pin order, outline and the layers M8 and M9.

==========================  ==========================  ==========================  ==========================
Item                        Release 1.4                 1.5, 1.0 GHz                1.5, 1.1 GHz
==========================  ==========================  ==========================  ==========================
COMPLETION read at the      head entry, bit 1 set       0, bit 1 set                0, bit 1 set
first edge of a core reset
slot offered to a full      inactive, a POST is taken   active, a POST is ignored   active, a POST is ignored
completion queue
cells added                 none                        423, none moved             375, none moved
setup slack, func, SS       +48.6 and +29.7 ps          +48.6 ps                    +25.0 ps
power on the workload       48.5 and 50.8 mW            48.6 mW                     50.9 mW
spare cells in use          none                        none                        none
==========================  ==========================  ==========================  ==========================


Release 1.6 folds the two patches of release 1.5 into ``rtl/`` and the
completion cases into the testbench, whose locked copy now holds them. The
completion run is the extra bench of every configuration, since the bench
holds twelve runs, and every other run keeps release 1.5's cycle count at
both periods. Both grades are rebuilt from that RTL by ``make`` with no
change of floorplan, constraints or flow, and the compact derivative of
section 16 is added. Release 1.5 is built from its own commit, and its
patches, ECO configurations and their targets have left the head. The ECO
stage of ``eco/`` stays for a later change, given as ``ECO_PATCHES``.

==========================  ==========================  ==========================  ==========================
Item                        1.6, 1.0 GHz                1.6, 1.1 GHz                compact
==========================  ==========================  ==========================  ==========================
die                         38,284 um2                  38,284 um2                  32,496 um2
setup slack, func, SS       +32.3 ps                    +36.7 ps                    +78.2 ps
power on the workload       48.7 mW                     51.1 mW                     48.5 mW
IR drop                     1.56%                       1.59%                       0.97%
payload rate, workload      508.4 Gb/s                  558.5 Gb/s                  508.4 Gb/s
==========================  ==========================  ==========================  ==========================

Release 1.7 mends three faults of release 1.6's RTL and moves one proof off
an engine that its model rules out (review findings W1 to W4), and each
configuration is built again from synthesis with no change of floorplan,
constraints or flow. The packed offset takes 44 bits (section 4.3), every
sum that adds a release to a window saturates (section 5.6), and the release
queue has nine entries (section 3.7). The directed runs of section 14.1
fail on release 1.6 and pass on release 1.7.

==========================  ==========================  ==========================
Item                        Release 1.6                 Release 1.7
==========================  ==========================  ==========================
packed offset               40 bits, modulo 2^40        44 bits, every offset of
                                                        the command ranges
window after a release      modulo 2^32                 saturates at 0xFFFFFFFF
above 0xFFFFFFFF
release entries             8                           9
one-beat reads back to      0.891 beats a cycle         1.000 beats a cycle
back, releases taken
==========================  ==========================  ==========================

The configurations of release 1.7 are listed below. The 1.1 GHz grade's
single-section vector layout gives 561.2 Gb/s at seed 1 against its goal of
561.3, a new draw of the transport model, whose 500 seeds average 561.25
Gb/s in both releases (section 6.2), so that grade is not signed off in
release 1.7.

==========================  ==========================  ==========================  ==========================
Item                        1.7, 1.0 GHz                1.7, 1.1 GHz                1.7, compact
==========================  ==========================  ==========================  ==========================
setup slack, func, SS       +45.5 ps                    +33.0 ps                    +36.5 ps
power on the workload       49.2 mW                     50.5 mW                     48.5 mW
IR drop                     1.56%                       1.58%                       1.06%
payload rate, workload      508.4 Gb/s                  558.5 Gb/s                  508.4 Gb/s
single-section rates        510.3, 510.0, 408.3 Gb/s    561.2, 561.0, 449.3 Gb/s    510.3, 510.0, 408.3 Gb/s
==========================  ==========================  ==========================  ==========================

Release 1.8 keeps release 1.7's mends of W1, W2 and W4 and mends W3 with
eight release entries: the ready flop counts an entry whose release
transfers at its own edge as free (section 3.7). Each configuration is built
again from synthesis with no change of floorplan, constraints or layout
flow, and the hand-off timing models have each input's setup arcs set
against the block's own timing (section 14.3). Over 500 seeds the rates
keep release 1.6's means (section 6.2).

==========================  ==========================  ==========================
Item                        Release 1.7                 Release 1.8
==========================  ==========================  ==========================
release entries             9                           8, a transfer at the ready
                                                        flop's edge counted free
``core_clk`` flops          18,101                      18,065
timing model setup arcs     as written                  each input's set against
of inputs                                               the block's timing
==========================  ==========================  ==========================

The configurations of release 1.8 are listed below. Every goal of each is
met at seed 1, and each is signed off (runs, record 26).

==========================  ==========================  ==========================  ==========================
Item                        1.8, 1.0 GHz                1.8, 1.1 GHz                1.8, compact
==========================  ==========================  ==========================  ==========================
setup slack, func, SS       +36.2 ps                    +38.6 ps                    +36.7 ps
power on the workload       48.4 mW                     50.9 mW                     48.5 mW
IR drop                     1.56%                       1.58%                       1.07%
payload rate, workload      508.4 Gb/s                  558.5 Gb/s                  508.4 Gb/s
single-section rates        510.3, 509.6, 408.4 Gb/s    561.3, 561.1, 449.3 Gb/s    510.3, 509.6, 408.4 Gb/s
==========================  ==========================  ==========================  ==========================

16 Compact derivative
=====================

16.1 Outline
------------

``rndv_engine-compact`` is the RTL of the two speed grades, with
``NUM_ITERATORS`` at 2, built at 1.0 GHz in both modes for a chip floorplan
that gives each engine a slot of at most 32,500 um2, 85% of the release
outline. It has its own layout (``GRADE=compact``, ``build/compact/``), its
own hand-off views and its own sign-off configuration. Every target of the
specification holds for it except the outline and the starting utilization.
The two conflict: the netlist at 53% needs the release core of 36,600 um2,
and a core of about 30,950 um2 at 53% would leave room for 30% fewer cells
than the RTL synthesizes to. The compact outline is therefore a 1.2:1
rectangle under the cap on the row and site grid, and its starting
utilization is the figure that the outline gives, held within one point of
62.2% by the floorplan check of its configuration. That check must refuse
the 1.0 GHz grade's placement of the same netlist in the release outline,
on both its utilization and its die area (``make
check-floorplan-compact-bad``).

The outline is compared with the release outline below.

===============================  =================================  =================================
Item                             Release outline                    Compact outline
===============================  =================================  =================================
die, width x height              178.58 x 214.38 um, 38,284 um2     164.65 x 197.37 um, 32,496 um2
core, width x height             174.26 x 210.06 um, 36,605 um2     160.33 x 193.05 um (2,969 sites
                                                                    by 715 rows), 30,951 um2
macros                           9,432 um2                          9,432 um2
starting utilization             53% target, 52.6% as built         62.2% target
west-edge pins                   1,638 over 169.7 of 210.06 um      1,638 over 169.7 of 193.05 um
power, rates at 1.0 GHz          59.5 mW; 508.4, 510.0, 509.5 and   the same
                                 408.2 Gb/s
===============================  =================================  =================================

16.2 Measurement and band widths
--------------------------------

The band widths come from release 1.4's routed 1.0 GHz layout, measured
band by band before the first compact layout (``make measure-bands``). The
cells that it holds outside the fill, by kind, are listed below in um2,
with their share of each band's free area (the band less macros and
blockages).

=============================  ==========  ==========  ==========  ==========  ==========  ==========
Kind                           west band   column A    table       column B    east        total
                                                       channel                 region
=============================  ==========  ==========  ==========  ==========  ==========  ==========
logic from synthesis           3,463.0     750.1       1,650.5     210.9       3,699.2     9,773.7
scan flop growth               556.2       96.6        226.2       28.0        493.2       1,400.3
sizing growth                  10.4        4.9         16.8        4.4         23.5        60.1
setup and hold repair          207.7       26.7        116.9       17.9        159.1       528.2
placement and slew repair      161.9       25.8        54.0        8.5         113.3       363.6
port and scan buffers          98.0        1.3         3.4         0.9         23.1        126.6
clock tree                     50.3        16.6        64.3        12.0        87.4        230.6
spares, ties and taps          98.4        36.0        100.2       21.6        199.3       455.3
all cells                      4,645.8     957.9       2,232.3     304.2       4,798.0     12,938.3
free area                      9,448.9     2,330.2     5,039.3     690.2       9,425.2     26,933.8
share                          49.2%       41.1%       44.3%       44.1%       50.9%       48.0%
=============================  ==========  ==========  ==========  ==========  ==========  ==========

Only the sizing growth of logic has none of the roles that keep a cell:
setup, hold, slew, capacitance or fanout repair, scan, the clock targets,
the spare rule, and the kit's taps and ties. It is 33.8 um2 over 1,296
cells, 0.3% of the cell area, so the budget keeps every cell and leaves
that growth for recovery only if the compact layout misses.

With the macros in the same columns and order, the compact core leaves
21,262 um2 of free area, and the 12,938 um2 of cells fill it to 60.9% if
every band takes the same share.
Each band's width is its cell area over that share and the core height of
193.05 um, as below. The east region takes what is left.

===================  ==============  ==================  ==================  ===================
Band                 Release width   Cells, um2          Free area at        Compact width
                                                         60.9%, um2
===================  ==============  ==================  ==================  ===================
west band            45.0 um         4,645.8             7,635               39.6 um
macro column A       33.25 um        957.9               1,756 (fixed)       33.25 um
table channel        24.0 um         2,232.3             3,668               19.0 um
macro column B       16.72 um        304.2               401 (fixed)         16.72 um
east region          55.3 um         4,798.0             rest                51.8 um, 16.72 of
                                                                             them the macros
===================  ==============  ==================  ==================  ===================

The routing allows these widths. The global router's guides used at most
25.3% of the tracks of a layer in any band of release 1.4 (M4 in the west
band), and 34.2% of the open M4 in column B. Held wire over 79% of the free
area raises that to about 32% and 43%, below the 75% of tracks that the
router keeps after its layer adjustment. Column A keeps 54.6% of its
smaller free area, and column B's cells, which would fill 75.8% of its 401
um2, spread into the channel and the east region.

Global placement aims at a density of 0.70, 1.20 times the 58.5% that the
placed cells take of the placer's free area in the compact core (release
1.4: 0.62 over 45.1%, 1.37 times). It cannot go much lower, since the
placer's minimum feasible density there is 0.61. A higher target packs the
clusters tighter, while the 14% of the final cell area that repair, the
tree and the spares add later (1,764 of 12,938 um2 in release 1.4) must
still fit beside them. The value 0.70 was the first tried and was kept,
since the layout met every target with no band above 65% of its free area.
The repair margins and the tree builder's settings are those of the release
layouts, since the measured repair and tree area fits the budget as it is.

16.3 Clock, power and spares
----------------------------

The tree keeps the structure of section 8.2 as built in the release
layouts, with the regional gates and the fine-grain, memory and
per-iterator gates of section 8.3, and every clock figure is measured on
the compact derivative's own final layout: insertion at most 350 ps to every
flop and SRAM clock pin through every gate, skew at most 80 ps,
clock-path transition at most 75 ps, and the report by region and gate.
The power grid is built by the same script on the smaller core, and its
strap pitch is derived again from the first routed compact layout before
its IR figure counts (section 12). The spare rule of section 11.2 holds.

The first routed compact layout, of release 1.6, dropped 0.97% on ``VDD``
and 0.96% on ``VSS`` at 48.5 mW, with the release grid's strap pitch of
21.6 um on M7 to M9. Were the drop to grow with the square of the pitch,
the 3% limit would allow 38 um, so the pitch is kept (runs, record 24). On
the compact layout of release 1.8 the latest sink is 325.0 ps at SS, the
skew 54.4 ps and the clock-path transition 63.9 ps, every enable of the 77
gates meets setup and hold at SS and FF, the grid drops 1.07% on ``VDD`` and
1.05% on ``VSS`` at 48.5 mW, and the 115 spare banks put every control flop
within 14.3 um of each kind (runs, record 26).

16.4 Misses
-----------

Ideas are compared at placement or global route, and each attempt is judged
on its routed layout against every target. Had the derivative failed to
close at 32,500 um2 after three different, well-founded attempts, each with
its cause found, the goal would stay in its configuration, the miss would
be listed in ``signoff/pending`` with the best routed figure and its cause,
and the derivative would be released from its best routed database with its
views and marked as not signed off. The layout of section 16.2 met every
target at its first attempt with the measured band widths, so no fallback
was used.
