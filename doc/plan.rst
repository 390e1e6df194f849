==================================
rndv_engine Plan and Specification
==================================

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
50,000 placed cells and eight SRAM macros. A hierarchy was not chosen because
all the wide buses enter and leave on the west edge, and a partition boundary
would only add budgets to the 512-bit paths. The ports, formats and registers
are given in the rndv_engine Interface Specification.

1.2 Size parameter
------------------

The parameter ``NUM_ITERATORS`` sets the number of parallel layout iterators
(N below). It is planned at 2 and is set after the first synthesis, within 2
to 4, to the value whose placed cell count comes nearest 50,000. If 2 already
exceeds that estimate, N stays at 2 and the planned size is corrected. One
iterator is not allowed, because it cannot reach line rate at 256-byte blocks
(section 6). Iterators beyond two raise the rate for small blocks, so they
serve the function.

The final value of N and the placed cell count are to be measured at the
first synthesis.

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
                                                              output, releases
``reply_buffer``       ``u_reply_buffer``                     64 reply beats held while host credits are short
``tag_table``          ``u_tag_table``                        512 tags in two banks, free bitmaps, allocation,
                                                              read request queue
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
``csr_block``          ``u_csr_block``                        register port, command and completion queues between
                                                              the clocks
=====================  =====================================  ====================================================

The placement of ``u_reply_buffer`` (inside ``u_scatter`` or beside it at the
top) is set by the reply path RTL. SRAMs, clock gates, clock muxes and
synchronizers are instantiated only through the wrappers ``sram_256x128``,
``sram_256x64``, ``sram_64x256``, ``clock_gate``, ``clock_mux``,
``sync_cell`` and ``reset_sync``. Inside each SRAM wrapper the macro instance
is ``u_macro``.

2.2 Data flow
-------------

A message passes through the units in the following steps.

1. A command is written through the register port and crosses into the core
   clock. LOAD goes to ``descriptor_fetch``, POST to ``message_control`` and
   WINDOW to ``flow_control``.
2. A LOAD fetches 32-byte descriptor entries from host memory on the
   descriptor interface and writes them into ``u_desc_store``.
3. A POST splits the message into N sections and writes each section's start
   checkpoint to ``u_ckpt_lo`` and ``u_ckpt_hi``. The sections enter the ready
   set.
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

3.1 Pipeline
------------

A beat that finds the reply buffer empty and two host credits free goes down
the pipeline below. Edge 0 is the edge at which the beat is accepted on the
reply port.

====  ====================================================================================
Edge  Work
====  ====================================================================================
0     beat registered in the ungated input register, two host credits reserved
1     tag drives the bank address and the SRAM reads, the tag's free bit is registered
2     table entry registered, destination address and rotate amount formed,
      spare credit released if the beat stays within one host line
3     rotator levels by 32, 16 and 8 bytes
4     rotator levels by 4, 2 and 1 bytes, byte enables, line split
5     host write output register (``hostwr_*`` driven from it)
====  ====================================================================================

The mapping of beat bytes to host lines and byte enables, and the order of
host writes, are given in the Interface Specification, section 4.2.

3.2 Host credits
----------------

The host credit counter is on the ungated clock. It counts ``hostwr_credit``
pulses and falls by one for each credit reserved. Two credits are reserved for
each beat at acceptance, because the line split is known only after the table
lookup. The spare credit is released at edge 2 when the beat stays within one
line. A beat that is dropped at lookup releases both credits. The width of the
counter, and so the largest credit pool the host may grant, is to be set from
the reply path RTL.

3.3 Line-crossing beats
-----------------------

A beat whose bytes cross a 64-byte host line gives two host writes, the second
one cycle after the first. The stages behind it hold for that cycle,
``reply_ready`` is low for one cycle, and a one-beat skid register at the
input takes the beat that was already accepted. Because the transport splits
beats at the host lines that a read request names, crossing beats are rare in
normal traffic.

3.4 Reply buffer
----------------

A beat that finds the buffer holding any beat, or fewer than two credits free,
is written into ``reply_buffer`` before the lookup. The buffer holds 64 beats.
Beat data is kept in ``u_rbuf_lo`` (data bits 255:0) and ``u_rbuf_hi`` (bits
511:256), and tag, offset, byte count and last flag are kept in flops. The
macros are single-ported, so in any cycle the buffer either fills or drains,
never both.

The buffer obeys the rules below, which keep the beats of a tag ahead of its
last beat.

- While the buffer holds any beat, accepted beats are written behind it.
- Returned credits serve the head of the buffer first.
- A drain cycle is scheduled from the credit count at the previous edge and
  needs two free credits, as at acceptance.
- ``reply_ready`` is low in the drain cycles and while the buffer is full.

A drained beat continues through the pipeline from the tag lookup.

3.5 Dropped beats and releases
------------------------------

A beat whose tag is free at its lookup is dropped. It gives no host write, its
reserved credits are released, and the DROPPED counter is incremented.

When the beat flagged ``reply_last`` of a tag has been written to the host
write output, ``scatter`` raises a release carrying the tag, peer, length, slot
and section. On the transfer, ``tag_table`` frees the tag, ``flow_control``
adds the length to the peer's window and ``message_control`` lowers the slot's
outstanding count. ``tag_table`` and ``message_control`` always take a release,
and ``flow_control`` can refuse one (section 5.3). Releases wait in a short
queue in ``scatter``, which lowers ``reply_ready`` early enough that the queue
never overflows while releases are refused.

3.6 Latency
-----------

The latency from acceptance to ``hostwr_valid`` is given below for a beat
without contention. The limit from the Statement of Work (Known risks) is 7
cycles.

=========================================================  ===========================================
Case                                                       Edges from acceptance to ``hostwr_valid``
=========================================================  ===========================================
beat within one host line                                  5
second write of a line-crossing beat                       6
beat through the reply buffer                              to be measured at the reply path unit test
=========================================================  ===========================================

4 Walk
======

4.1 Datatypes
-------------

A datatype has one to four levels. Level 0 is the outermost and its elements
are the message's outer elements. Each element of a level is either an element
of the next level or, on the leaf level, a block of ``block bytes`` bytes. The
first level marked leaf is the innermost, and the words after it are not read.
The bit format of level words and index words is given in the Interface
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
message's outer count is used instead. Strides and displacements are signed.

4.2 Packed order and runs
-------------------------

The packed stream is the concatenation of the leaf blocks in lexicographic
order of (i0, i1, i2, i3). The remote address of a byte is the message's
remote base address plus its offset in the packed stream, and the packed
offset of the first byte of outer element i0 is i0 x ``element bytes``, as
given by the POST.

Each leaf block is one run, with one exception. A leaf level of kind
contiguous yields all its remaining elements as one run, from the current
index to the end of the level, of (end - index) x ``block bytes`` bytes
starting at base + index x stride. Software sets stride equal to block bytes on
such a level, and the engine treats its elements as adjacent. On level 0 the
end of the level is the end of the section. Adjacent runs are not
merged.

4.3 Sections and checkpoints
----------------------------

A POST with outer count C splits level 0 into N sections. Section s covers the
outer elements from floor(s x C / N) up to, but not including,
floor((s + 1) x C / N). Its start checkpoint has idx0 equal to the start,
the other indices 0, end0 equal to the end, run_done 0 and packed offset equal
to start x ``element bytes``. A section whose start equals its end is done at
the POST. Checkpoint words of sections N and above are not used.

A checkpoint names the run at indices (idx0 to idx3) and states that the
first run_done bytes of that run have been issued. The next byte to issue has
packed offset packed + run_done. The format and address of a checkpoint are
given in the Interface Specification, section 4.5.

4.4 Iterators
-------------

On a grant, an iterator reads the type's level words from the descriptor store
into flops, stopping at the leaf, and starts from the granted checkpoint. A
checkpoint with run_done above zero resumes in the middle of its run. The
iterator keeps a running address for each level and adds the stride at each
step, so the common path needs no multiplier. The start position after a
checkpoint load may take several cycles. Index words are read from the store
as the walk needs them.

The iterator offers each run to the request generator with the host and
remote addresses of the run's next byte, the bytes left, a last-run flag and
the checkpoint of the run's first unissued byte. It may compute the next run
ahead, and a flush from the request generator discards it and returns the
iterator to idle. An iterator yields a run at least every 8 cycles when a
carry ripples through all four levels, and about one run every one or two
cycles when only the innermost index moves. The cycles per run as built are to
be measured at the walk unit test.

4.5 Descriptor loads
--------------------

A LOAD fetches its 32-byte entries in order and writes each into two words of
the descriptor store, as given in the Interface Specification, section 6.
Responses have no ready signal, so they land in a FIFO of four 256-bit
entries, and a request is issued only when an entry is free to take its
response. The descriptor response register is on the ungated clock. The FIFO
drains into ``u_desc_store`` two words an entry.

The store has one port, shared between the FIFO drain and the iterators' read
ports. One request is granted each cycle. The drain wins when the FIFO is
full. Otherwise iterator reads go first, round-robin among the iterators, and
the drain takes an idle cycle. Read data is valid in the cycle after the
grant. The LOAD is busy until its last entry has been written, and no command
is dispatched while it is busy.

5 Issue, windows, park and wake
===============================

5.1 Reads
---------

The request generator serves the iterators that offer a run in round-robin
order and issues at most one read per cycle. The length of a read is the
smallest of 4,096 bytes, the bytes left in the run, and the window of the
run's peer as held in its flop copy. The check and the take are made in one
cycle on the copy, since issue depends on them every cycle. A read does not
span two runs. The order of reads at the port is given in the Interface
Specification, section 4.1.

A run whose peer has a zero window parks its section (section 5.4). When the
last run of a section has been issued, the section parks as done. After 64
runs of one section, while another section waits and no iterator is idle, the
section yields.

5.2 Tags
--------

The 512 tags are held in two banks, ``u_tag_bank0`` and ``u_tag_bank1``, with
a free bitmap for each in flops. The entry format and its address are given in
the Interface Specification, section 4.3. The allocator offers one free tag
from a register and prefers the bank whose write queue is empty. On issue, the
tag is marked allocated and its entry is queued for its bank. A bank gives
lookups from the reply path priority, so an entry is written in an idle cycle
of its bank. Only after the entry has been written does the read move into the
two-entry read request queue that drives ``readreq_*``. A tag is freed only by
its release.

5.3 Windows
-----------

The window of each peer is kept in ``u_window``, and the rules that it obeys
at the ports are given in the Interface Specification, section 4.1. The window
of an active peer is held in a flop copy. There are N copies, each
holding a peer, its window and its count of users. The copies follow the rules
below.

- At a grant, ``message_control`` acquires a copy for the section's peer. An
  existing copy for the peer is shared and gains a user. Otherwise a free copy
  is loaded from ``u_window``, plus the amount queued for the peer.
- A load for a peer waits while a drain for that peer is between its read and
  its write of ``u_window``. A release that arrives during a load or a
  write-back is counted once.
- A take subtracts at the next edge. A release for a peer with a copy adds to
  the copy at the next edge.
- When a section parks, yields or finishes, its user leaves. When the last
  user leaves, the copy is written back to ``u_window`` and freed.

A release for a peer without a copy enters a merging queue of four entries. A
release for a peer already in the queue is added to its entry. An entry drains
into ``u_window`` by a read, an add and a write. A release is refused when the
queue is full and its peer is not in it.

A WINDOW command is applied to the peer's copy if it has one and otherwise to
``u_window``, and it clears the peer's entry in the merging queue.

After a core reset, ``flow_control`` writes the DEFAULT_WINDOW value into all
256 words of ``u_window``. The ports stay closed until this walk has ended
(section 9.1).

5.4 Park, yield and wake
------------------------

A section leaves an iterator in one of the three ways below. The checkpoint
saved in each case is the first byte not yet issued, as held by the request
generator, and the iterator is flushed.

====  ================  ===============================================================
Kind  Cause             Section becomes
====  ================  ===============================================================
0     window empty      parked until its peer is woken
1     quantum yield     ready
2     section done      done
====  ================  ===============================================================

Each release and each WINDOW command for a peer raises a wake for the peer,
which makes all its parked sections ready. A section can be parking while a
release for its peer arrives. To avoid losing that wake, when a section
becomes parked ``message_control`` tests the peer's window again, using the
copy value after this cycle's release and any wake for the peer seen since the
park decision. If either shows a window above zero, the section goes straight
back to the ready set.

5.5 Completion
--------------

Each slot counts its outstanding reads, up by one for each read issued and
down by one for each release. The slot completes as given in the Interface
Specification, section 6.

6 Throughput
============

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
a cycle. In the worst case an iterator yields one run every 8 cycles, so with
blocks of B bytes N iterators issue N x B / 8 bytes a cycle. The requirement
is met for B of at least 224 bytes with two iterators, and at 256-byte blocks
two iterators give 64 bytes a cycle. Smaller blocks run in proportion to
block size and iterator count. At 256-byte blocks the reads use 0.22 of the
one read a cycle that the request generator can issue.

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
host credit pool of P credits  line rate needs P of at least 0.88 x (R + 2), where R is the
                               number of cycles from the acceptance of a beat to the return of
                               its credit, and 2 covers the spare credit held until edge 2
=============================  ================================================================

The payload rate of the sustained workload (256-byte blocks, four-level
layout, one message) is to be measured by the testbench workload run. Its goal
is 400 Gb/s.

7 Memories
==========

The eight SRAMs are ASAP7 kit macros, each behind a wrapper and each
single-ported. Their pins are on the macro's left edge on M4. The table gives
their size and use.

================================  ===================  ============  ========  ====================================
Instance                          Macro                Words x bits  Area um2  Contents
================================  ===================  ============  ========  ====================================
``u_desc_store``                  ``fakeram_256x128``  256 x 128     1,404.5   datatype level words and index words
``u_ckpt_lo``, ``u_ckpt_hi``      ``fakeram_256x64``   256 x 64      702.2     checkpoints, low and high halves
``u_tag_bank0``, ``u_tag_bank1``  ``fakeram_256x128``  256 x 128     1,404.5   tag entries, one bank each
``u_window``                      ``fakeram_256x64``   256 x 64      702.2     windows of the 256 peers
``u_rbuf_lo``, ``u_rbuf_hi``      ``fakeram7_64x256``  64 x 256      1,556.1   reply beat data, low and high halves
================================  ===================  ============  ========  ====================================

The area column gives one macro. The wrappers have the ports ``clk``, ``ce``,
``we``, ``addr``, ``wdata`` and ``rdata``. A write is ``ce`` and ``we`` high at
an edge. A read is ``ce`` high and ``we`` low at an edge, and ``rdata`` is
valid only in the following cycle. The macro drives unknown data after a cycle
with ``ce`` low, so a unit registers ``rdata`` in that cycle if it needs it
later. The project's simulation models in ``sim/`` store writes exactly and
behave the same way. The kit's model ORs writes into the stored word, and
its ``fakeram7_64x256`` model is empty, so neither is used.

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
the regional gates are held open through their test enable, which is driven
by ``scan_en``.

8.2 Clock structure
-------------------

``core_clk`` enters at the middle of the east edge and passes its mux onto a
planned trunk on M6 and M7 with a wide rule. The trunk ends at the four
regional gates, each placed at the centroid of its region, and at one ungated
branch. The scatter gate stands beside the host write output registers in the
west band. ``reg_clk`` and ``scan_clk`` enter beside ``core_clk``, and the
``reg_clk`` tree stays in the register region.

The insertion delay is budgeted at SS as shown below. The tree must meet these
figures at SS, and the values as built are to be measured on the routed layout
for each region and gate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Figure
     - Limit
     - Budget
   * - insertion delay, any flop or SRAM clock pin
     - 350 ps
     - mux 25 + trunk 130 + gate 40 + region 120 = 315 ps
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

8.3 Regional gates
------------------

Four regional gates divide the gated part of ``core_clk``. The regions are
listed below.

==========  =====================================================================================
Region      Contents
==========  =====================================================================================
iterator    ``message_control``, ``request_generator``, the layout iterators, ``descriptor_fetch``
            except its response register
tables      ``tag_table``, ``flow_control``
scatter     the scatter pipeline and the host write output register
buffer      ``reply_buffer``
ungated     gate enable flops, reply input and skid registers, descriptor response register,
            host credit counter, core side of ``csr_block``, synchronizers, reset flops
==========  =====================================================================================

The ungated branch is planned at about 8% of the ``core_clk`` flops, against a
limit of at most 15%. The share as built is to be measured on the synthesized
and final netlists.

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

8.4 Gate enable timing
----------------------

Each enable flop is clocked with the leaves, while its gate is clocked earlier
by the delay below the gate. The enable path is budgeted at SS as follows.

====================================================================  =========
Item                                                                  ps
====================================================================  =========
period                                                                1,000
clock delay below the gate (gate clock pin to leaves)                 -180
gate enable setup, with slew                                          -110
setup uncertainty                                                     -30
skew between the enable flop and the leaves, at the domain limit      -80
enable flop clock to output                                           -80
derate of 5% on the launch and capture clock paths                    -20
left for the wire and buffers from the enable flop to the gate        about 500
====================================================================  =========

Hold at the gate is met with margin, because the enable flop launches about
180 ps after the gate's edge. The gating slack at SS and FF is to be
measured on the routed layout.

8.5 Clock-domain crossings
--------------------------

The crossings between ``reg_clk`` and ``core_clk`` are listed below. Synchronizers
are ``sync_cell`` instances of two flops, and each crossing path is
bounded to one ``core_clk`` period.

==================================  ============  ========================================================
Crossing                            Direction     Scheme
==================================  ============  ========================================================
command queue, 4 x 224 bits         reg to core   asynchronous FIFO, Gray-coded pointers
completion queue, 8 x 6 bits        core to reg   asynchronous FIFO, Gray-coded pointers
DROPPED counter, 16 bits            core to reg   Gray-coded counter
core in reset                       core to reg   two-flop synchronizer
DEFAULT_WINDOW, 32 bits             reg to core   static, read by the core only during its window walk
core reset                          core to reg   reset synchronizer
register reset                      reg to core   reset synchronizer
==================================  ============  ========================================================

9 Resets
========

Each domain has an active-low reset, ``core_rst_n`` and ``reg_rst_n``.
Each is asserted asynchronously into a two-flop ``reset_sync`` in its
domain and released synchronously, and is also synchronized into the other
domain. The synchronized reset is registered and fanned out as synchronous data
to the flops that need one, because no ASAP7 scan flop has an asynchronous
reset. Datapath registers have no reset. While the core reset is asserted,
the regional gates are forced open so that the gated flops see it.

The core side of each crossing is reset by the core reset and by the register
reset as seen in the core, and the register side by both in the same way. No
port accepts a transfer while the logic behind it is in reset. What each port
does during each reset is given in the Interface Specification, section 7.

9.1 Core reset alone
--------------------

A core reset clears the state below and keeps the register domain running.

- All slots, sections and iterators are idle and all tags are free. Window
  copies and queued releases are discarded.
- The reply buffer, the pipeline, the release queue and the landing FIFO are
  empty, and the host credit count is zero.
- Both sides of the command and completion queues are emptied, so queued
  commands and completions are lost, and the DROPPED counter is cleared.
- ``u_window`` is walked back to DEFAULT_WINDOW. ``reply_ready``,
  ``readreq_valid`` and ``descreq_valid`` stay low until the walk has ended,
  and no command is taken from the queue before then.

The descriptor store, the checkpoint macros and the tag banks are not cleared.
Words of the descriptor store keep their values, except those of a LOAD in
progress, which may be partly written. The walk takes 256 writes, about 260
``core_clk`` cycles from the end of the reset. The exact count is to be
measured in the reset run of the testbench.

9.2 Register reset alone
------------------------

A register reset returns the registers to their reset values and empties both
sides of the command and completion queues, so commands not yet taken by the
core and completions not yet read are lost. The core keeps running its active
messages. Completions produced while the register reset is seen in the core
wait in ``message_control`` and are queued once it ends. DEFAULT_WINDOW
returns to its reset value, which takes effect at the next core reset.

9.3 Minimum lengths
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

The derivation as built is given below. Its figures are to be set from the
integrated top-level RTL.

============================================================  ======================  ======================
Step                                                          ``core_clk`` edges      ``reg_clk`` edges
============================================================  ======================  ======================
synchronizer of the asserted domain                           to be set               to be set
synchronizer into the other domain                            to be set               to be set
registered fan-out of ``rst``                                 to be set               to be set
gates forced open and gated flops reset                       to be set               not applicable
crossing pointers and synchronizer stages cleared             to be set               to be set
total, against the minimum of 4                               to be set               to be set
============================================================  ======================  ======================

10 Scan
=======

All flops but those of the synchronizers are replaced by scan flops after the
floorplan. They are stitched by location after the first global placement
into 16 chains of nearly equal length on ``scan_in`` and ``scan_out``. A chain
holds flops of one clock domain only, and no chain ends on the first stage of a
synchronizer. The synchronizer flops are identified by their instances inside
``sync_cell`` and ``reset_sync``. The RTL ties ``scan_out`` to zero, and the
flow connects the chains.

ASAP7 scan flops have only an inverted output, so the chains invert, and the
scan shift simulation allows for it. Shift runs at 100 MHz with 4.0 ns port
budgets. The chain length is to be measured after stitching.

11 Floorplan
============

11.1 Outline
------------

The outline is a 1.2:1 rectangle with its long side west, taller than it is
wide. The core is sized from the first estimate as shown below.

===============================================  ==========================================
Item                                             Figure
===============================================  ==========================================
standard cells, estimate                         7,000 um2
macros, 3 x 1,404.5 + 3 x 702.2 + 2 x 1,556.1    9,432 um2
core at 53% starting utilization                 16,432 / 0.53 = 31,000 um2
width x height at 1.2:1                          about 161 x 193 um
===============================================  ==========================================

The die is fixed at RTL freeze from the synthesized area. The standard-cell
area at the first synthesis is to be measured and replaces the estimate.

11.2 Regions
------------

The regions follow the data flow from west to east, as listed below.

==================  ================  ===================================================================
Band                Width             Contents
==================  ================  ===================================================================
west band           about 50 um       port registers, reply input and buffer control (north), request
                                      issue, rotator and host write output (middle), descriptor fetch
                                      (south)
macro column A      33.3 um           ``u_rbuf_lo`` and ``u_rbuf_hi`` beside the reply inputs and
                                      rotator, ``u_desc_store`` beside the descriptor fetch
table channel       set by the flow   tag lookup, tag allocation, flow control
macro column B      16.7 um           ``u_tag_bank0`` and ``u_tag_bank1``, pins facing west into the
                                      table channel
east region         the rest          iterators and message control, ``u_ckpt_lo``, ``u_ckpt_hi`` and
                                      ``u_window`` with pins facing the logic, register block and
                                      crossings at the east edge
==================  ================  ===================================================================

Reply, table and buffer traffic leaves the west pins, crosses to the macros
and returns to the same edge, so the macros that it uses sit in the first two
columns.

11.3 Macros
-----------

Macros are placed on the placement grid in orientation R0 or MY only, so that
their M4 pins keep their direction. The columns take the heights below.

===============  ============================================  ===================
Column           Macros, north to south                        Height of macros
===============  ============================================  ===================
A                ``u_rbuf_lo``, ``u_rbuf_hi``,                 46.8 + 46.8 + 84.0
                 ``u_desc_store``                              = 177.6 um
B                ``u_tag_bank0``, ``u_tag_bank1``              84.0 + 84.0 = 168.0 um
east             ``u_ckpt_lo``, ``u_ckpt_hi``, ``u_window``    3 x 42.0 = 126.0 um
===============  ============================================  ===================

Column A leaves 193 - 177.6 = 15.4 um of the core's height. Halos of 2 um on
the north and south faces of its three macros take 12 um of that, whereas the
kit's default halo of 10 um would need 60 um. Placement is blocked in the gaps
and in narrow channels between macros.

11.4 Pins
---------

All four wide interfaces sit on the west edge, from north to south in the
transport engine's order. Each bus runs from its low bit in the north to its
high bit in the south, alternating between M4 and M6. The pin counts below are
taken from the port list.

==============================================  ======  =======  ===============
Interface                                       Pins    Segment  Pins per micron
==============================================  ======  =======  ===============
reply (``reply_*``)                             543     55 um    9.9
read request (``readreq_*``)                    130     14 um    9.3
host write (``hostwr_*``)                       642     67 um    9.6
descriptor (``descreq_*`` and ``descrsp_*``)    323     34 um    9.5
total                                           1,638   170 um   9.6
==============================================  ======  =======  ===============

The segments take 170 um of the 193 um edge, and 23 um is left for the gaps
between and around them. At 9.6 pins a micron, each of M4 and M6 carries a pin every
0.21 um, about one in four M4 tracks (0.048 um pitch) and one in three M6
tracks (0.064 um pitch). The register port (83 pins), the three clocks, the
two resets and the scan ports (34 pins) sit on the east edge, 122 pins in all.
The order of the pins within each interface is written by the project's pin
script.

12 Power grid and IR drop
=========================

The grid has rails on M1 and M2, straps on M5 and M6 joined to grids over the
SRAMs' M4 supply pins, and straps on M8 and M9, with the block's supply pins
on M9. Signals route on M1 to M7, and M8 and M9 carry only power.

Static IR drop must stay within 3% on each rail, which is 18.9 mV at the SS
supply of 0.63 V. The block is flat, so the whole figure applies to it. The drop
is planned as below, and only the total is a limit.

=========================================  ============
Part of the grid                           Share of drop
=========================================  ============
M8 and M9 straps from the supply pins      1.0%
M5 and M6 straps and their via stacks      1.0%
M1 and M2 rails and the macro grids        1.0%
=========================================  ============

Each SRAM is taken at 3 mW, so the eight macros draw 24 mW, or 38 mA. The
logic power on the workload activity is to be measured on the first routed
layout, and the strap pitch is set from its IR analysis.

13 Budgets
==========

The budgets are recomputed at each synthesis and placement. The table gives
each limit, its plan and the figure as built.

===============================  ============================  =========================  =======================================
Budget                           Limit                         Plan                       As built
===============================  ============================  =========================  =======================================
placed cells                     100,000 (sign-off ceiling)    about 50,000               to be measured at the first synthesis
macro area                                                     9,432 um2                  9,432 um2 (from the macro LEF)
starting utilization             53%                           core about 161 x 193 um    to be set at RTL freeze
west-edge pins                                                 1,638 in 170 um            to be measured on the placed design
SLVT cells                       at most 28%                                              to be measured at each synthesis
gated ``core_clk`` flops         at least 85%                  about 92%                  to be measured on the final netlist
insertion delay                  350 ps                        315 ps                     to be measured on the routed layout
skew                             80 ps                                                    to be measured on the routed layout
gate enable path                                               about 500 ps left          to be measured on the routed layout
reply latency                    7 cycles                      5 cycles                   to be measured by the testbench
reply throughput                 0.88 beats per cycle          1 beat per cycle
issue rate at 256-byte blocks    56 bytes per cycle            64 bytes per cycle         to be measured by the workload run
payload rate                     400 Gb/s                                                 to be measured by the workload run
static IR drop                   3% per rail                                              to be measured on the routed layout
===============================  ============================  =========================  =======================================

14 Verification
===============

14.1 Reference model and testbench
----------------------------------

The reference model (``model/rndv_model.py``) gives, for a set of descriptors,
posts, windows and remote memory, the expected runs of each section in packed
order, the reads under the window limit and the host memory image. A
generator writes test inputs and expected results into ``tests/cases/``.

The testbench (``tb/rndv_engine_tb.sv``) is self-checking and is written from
this specification, independently of the RTL. It models the
transport (out-of-order and interleaved replies, split at host lines by the
destination alignment of each read), remote memory, the host (writes with byte
enables and credits, which it can starve), the descriptor source and the
register port. A scoreboard compares the host memory image and the
completions with the expected files, and assertions check the handshake and
credit rules of the Interface Specification.

The runs are listed below. Their names are provisional until the testbench is
complete.

=====================  ==========================================================================================
Run                    Checks
=====================  ==========================================================================================
``test=workload``      one message of 256-byte blocks in a four-level layout, payload rate and cycles
``test=reorder``       interleaved out-of-order replies over several messages
``test=crossing``      line-crossing beats back to back at one and two credits
``test=credits``       credits starved and returned one at a time during interleaved replies, credit pulses
                       and beats in the first cycle after an idle period
``test=windows``       windows of 0, 1 byte, 2 KiB and 4 KiB - 1, a park in mid-run, a wake by a WINDOW
                       command, a release while a section parks
``test=release``       back-to-back releases to a parked peer, a resume in the same cycle, a load during a drain
``test=descload``      descriptor loads with back-to-back responses while iterators walk
``test=layouts``       indexed and vector types at four levels with the largest counts
``test=stray``         beats for free tags and the DROPPED register
``test=registers``     register map, command queue full, POST to an active slot, completion queue
``test=reset_core``    core reset in mid-traffic, at its minimum length, from a random start state, and an
                       access in the first cycle after it
``test=reset_reg``     register reset alone and both resets together, in each cycle of a crossing transfer
=====================  ==========================================================================================

The workload run prints the payload rate and the cycle count for the
sign-off figures.

14.2 Protocol models
--------------------

The reply, read and window protocol is model-checked in Murphi before the RTL
of its units is written. The two models are listed below. Their state counts
and run times are to be recorded at the first model run, and each
counterexample becomes a testbench run.

================================  ====================================================================================
Model                             Scope
================================  ====================================================================================
``protocol/reply_protocol.m``     messages between the engine, the transport and the host: tags, out-of-order replies,
                                  host credits, the reply buffer, line-crossing beats, releases and stray beats,
                                  checked for ownership, data, order and deadlock
``protocol/window_pipeline.m``    the window pipeline cycle by cycle: ``u_window``, the copies, the merging queue,
                                  loads, write-backs, takes, park and wake, and WINDOW commands, checked for
                                  conservation of window, wake of parked sections and deadlock
================================  ====================================================================================

``make model`` runs them outside CI.

14.3 Sign-off
-------------

Sign-off is the ``signoff`` command configured in ``signoff/``. CI runs its
lock, design and bench groups, with mutants from the first landing whose
testbench passes and coverage from RTL freeze. CI also runs the flow through
global placement, the equivalence check of that netlist against the RTL, the
early sign-off check on the placed design, and the floorplan check
(``scripts/check_floorplan.py``). ``make signoff`` rebuilds the design from a
clean checkout to GDS and runs the full sign-off with the project's
checks.

Scripts of the project cover what the sign-off command does not measure, as
listed below.

================================================  ==============================================================
Check                                             Target
================================================  ==============================================================
scan shift simulation through all chains          each chain shifts, allowing for the inversion
four-state simulation after reset                 no control output unknown after reset
gated-flop share on the final netlist             at least 85% of ``core_clk`` flops behind a regional gate
insertion delay and skew per region and gate      350 ps and 80 ps at SS
floorplan check                                   utilization, keep-outs, pin sides, macro orientation,
                                                  chains, routing layers
================================================  ==============================================================
