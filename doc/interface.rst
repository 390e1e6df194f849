================================================
rndv_engine Interface Specification, Release 1.2
================================================

1 Overview
==========

The engine has four wide interfaces on ``core_clk`` (reply in, read request
out, host write out and descriptor fetch), a register port on ``reg_clk``, and
scan. Software loads datatypes and posts messages through the register port.
For each message the engine sends read requests to the transport, takes the
reply beats, writes them to host memory under host credits, and returns the
message's slot number through the COMPLETION register. The walk that decides
which reads a message gives is described in the rndv_engine Plan and
Specification, sections 4 and 5.

2 Ports
=======

The ports are listed below by interface. The budget is the external delay
in the functional mode, in ps. For an input it is the latest arrival after the
clock edge at the port, and for an output it is the time that the receiver
needs before the next edge. In the shift mode all ports have a budget of
4,000 ps against ``scan_clk``.

All outputs of the wide interfaces are driven straight from flops, except
that each handshake output (``reply_ready``, ``readreq_valid``,
``descreq_valid``, ``hostwr_valid`` and ``csr_ack``) passes one gate that
forces it low during its domain's reset (section 7). The reply
and descriptor response inputs are registered before any logic, and
``readreq_ready``, ``descreq_ready`` and ``hostwr_credit`` pass through a few
gates at most before a flop.

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are the following.

==============  ===  =====  ======  ======  ==================================================================
Port            Dir  Width  Clock   Budget  Description
==============  ===  =====  ======  ======  ==================================================================
``core_clk``    in   1                      1.0 GHz, or 1.1 GHz in that grade, datapath and control
``reg_clk``     in   1                      125 MHz, asynchronous to ``core_clk``, register port
``scan_clk``    in   1                      100 MHz, scan shift only
``core_rst_n``  in   1      async           core reset, active low, asserted asynchronously
``reg_rst_n``   in   1      async           register reset, active low, asserted asynchronously
``scan_mode``   in   1      static          1 selects ``scan_clk`` at both clock roots, 0 in functional use
``scan_en``     in   1      scan    500     shift enable, also holds the regional clock gates open, 0 in
                                            functional use
``scan_in``     in   16     scan    500     scan chain inputs
``scan_out``    out  16     scan    500     scan chain outputs, tied to 0 in the RTL and connected by the flow
==============  ===  =====  ======  ======  ==================================================================

2.2 Reply in
------------

The reply interface takes one beat of up to 64 bytes a cycle.

================  ===  =====  =====  ======  ===========================================================
Port              Dir  Width  Clock  Budget  Description
================  ===  =====  =====  ======  ===========================================================
``reply_valid``   in   1      core   400     a beat is offered
``reply_ready``   out  1      core   500     the engine takes a beat, a flop gated by the core reset
``reply_tag``     in   9      core   400     tag of the read that the beat belongs to
``reply_offset``  in   12     core   400     offset of the beat's first byte within the read, 0 to 4,095
``reply_bytes``   in   7      core   400     bytes in the beat, 1 to 64
``reply_last``    in   1      core   400     the last beat delivered for the tag
``reply_data``    in   512    core   400     beat bytes packed from lane 0, byte j at bits 8j+7:8j
================  ===  =====  =====  ======  ===========================================================

2.3 Read request out
--------------------

The read request interface gives one read a cycle at most.

=================  ===  =====  =====  ======  ===============================
Port               Dir  Width  Clock  Budget  Description
=================  ===  =====  =====  ======  ===============================
``readreq_valid``  out  1      core   450     a read request is offered
``readreq_ready``  in   1      core   500     the transport takes the request
``readreq_data``   out  128    core   450     read request (section 4.1)
=================  ===  =====  =====  ======  ===============================

2.4 Host write out
------------------

The host write interface gives one 64-byte line a cycle at most, under credits.

=================  ===  =====  =====  ======  ==========================================
Port               Dir  Width  Clock  Budget  Description
=================  ===  =====  =====  ======  ==========================================
``hostwr_valid``   out  1      core   500     one host write in this cycle
``hostwr_addr``    out  64     core   500     host address of the line, bits 5:0 zero
``hostwr_be``      out  64     core   500     byte enables, bit k for byte k of the line
``hostwr_data``    out  512    core   500     line data, byte k at bits 8k+7:8k
``hostwr_credit``  in   1      core   500     one pulse returns one credit
=================  ===  =====  =====  ======  ==========================================

2.5 Descriptor fetch
--------------------

The descriptor interface fetches 32-byte descriptor entries from host memory.

=================  ===  =====  =====  ======  ==========================================
Port               Dir  Width  Clock  Budget  Description
=================  ===  =====  =====  ======  ==========================================
``descreq_valid``  out  1      core   500     an entry request is offered
``descreq_ready``  in   1      core   500     the descriptor source takes the request
``descreq_addr``   out  64     core   500     host address of the entry, 32-byte aligned
``descrsp_valid``  in   1      core   450     a response is delivered
``descrsp_data``   in   256    core   450     the entry, its byte k at bits 8k+7:8k
=================  ===  =====  =====  ======  ==========================================

2.6 Register port
-----------------

The register port is on ``reg_clk``.

=============  ===  =====  =====  ======  ============================================
Port           Dir  Width  Clock  Budget  Description
=============  ===  =====  =====  ======  ============================================
``csr_req``    in   1      reg    3,600   an access is requested
``csr_write``  in   1      reg    3,600   1 for a write, 0 for a read
``csr_addr``   in   16     reg    3,600   byte address, bits 1:0 ignored
``csr_wdata``  in   32     reg    3,600   write data
``csr_ack``    out  1      reg    3,600   one-cycle acknowledge
``csr_rdata``  out  32     reg    3,600   read data, valid in the cycle of ``csr_ack``
=============  ===  =====  =====  ======  ============================================

3 Handshakes
============

3.1 Valid and ready
-------------------

The reply, read request and descriptor request interfaces use valid and
ready. A transfer happens at a rising edge at which both are high. Once valid
is high, it stays high with stable data until the transfer. The engine
guarantees this on ``readreq_*`` and ``descreq_*``, and the transport must
keep it on ``reply_*``. Ready may change in any cycle.

3.2 Host writes and credits
---------------------------

A host write is one cycle of ``hostwr_valid``, and the host takes each
write. ``hostwr_addr``, ``hostwr_be`` and ``hostwr_data`` are meaningful only in
that cycle, and data in disabled byte lanes is undefined. Each write consumes
one credit. At any edge, the writes since the end of the last core reset
do not outnumber the credit pulses received since then.

A credit is returned as a one-cycle pulse on ``hostwr_credit``, at most one a
cycle and any number of cycles apart. The engine counts credits in 8 bits, so
the host grants a pool of at least two credits and never holds more than 255
credits granted and not yet consumed. A beat enters the write path only with
two credits free, because a beat can give two writes. The pool needed for one
beat a cycle is given in the Plan and Specification, section 6.

3.3 Descriptor responses
------------------------

``descrsp_*`` has no ready. Responses come in the order of the requests, one
256-bit entry each, at most one a cycle, and at the earliest in the cycle after
the request's transfer. The engine sends a request only while an entry of its
four-entry landing FIFO is free to take the response, so at most four requests
are outstanding. A response that arrives while no request is outstanding is
dropped.

3.4 Register port
-----------------

The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
``csr_wdata`` stable, and holds them until it sees ``csr_ack``. The engine takes
an access at an edge at which ``csr_req`` is high and ``csr_ack`` is low.
``csr_ack`` is high in the cycle that follows the edge that takes the access,
so the requester sees it at the next edge, with ``csr_rdata`` valid in that
cycle. A requester that keeps ``csr_req`` high for a following access
presents its new fields in the cycle after the acknowledge, so that accesses
can follow every two cycles. The engine takes no access while its register
logic is in reset.

4 Formats
=========

4.1 Read requests
-----------------

The fields of ``readreq_data`` are given below.

=======  =====================================================================
Bits     Field
=======  =====================================================================
63:0     remote address of the read's first byte in the sender's buffer
76:64    length in bytes, 1 to 4,096
85:77    tag
93:86    peer
99:94    destination alignment, host address bits 5:0 of the read's first byte
127:100  zero
=======  =====================================================================

The reads of a message cover its packed stream exactly once, as given in the
Plan and Specification, sections 4 and 5. Each read lies within one run and
never spans two runs, even where the runs are adjacent in host memory. The
length of a read is the smallest of 4,096 bytes, the bytes left in its run
and the peer's window, so with the window open it is the smaller of 4,096
bytes and the rest of its run. The order of reads at the port is free.
Because a read leaves only after its tag entry has been written in its bank,
the reads of one section may leave in any order, and reads of different
sections and messages interleave in any order. A tag is sent again only after the read that held it has been
released, which follows the host write of its last beat.

Each peer has a window, a byte count that never goes below zero. It is
DEFAULT_WINDOW after a core reset and is set by a WINDOW command. It falls by
the length of a read when the read is sent, and rises by it at the read's
release, up to 0xFFFFFFFF. A release that would take the window above
0xFFFFFFFF leaves it at 0xFFFFFFFF, so a window never wraps. Because the
release follows the host write of the read's last beat, a checker that adds
the length back at that write does not see the count below zero.

4.2 Reply beats and host writes
-------------------------------

The transport returns each read as reply beats of up to 64 bytes, packed
from byte lane 0, with the read's tag and the beat's offset within the read.
The beats of a read cover its bytes once, so their byte counts sum to its
length. Beats of different tags interleave in any order. Within one tag the
beats may come in any order, but the beat flagged ``reply_last`` is the last
one delivered for that tag. The transport splits beats at the host lines that
the destination alignment gives, so that a beat normally stays within one host
line.

A beat is written to host memory as follows. The destination of its first
byte is dest = local address of the tag's read + ``reply_offset``, with host
line dest[63:6] and lane dest[5:0]. Byte j of the beat, for j below
``reply_bytes``, goes to host byte dest + j. If lane + ``reply_bytes`` is above
64, the beat gives two writes: line L with lanes lane to 63, then line L + 1
with lanes 0 to lane + ``reply_bytes`` - 65, in the next cycle. Host writes
leave in the order in which their beats were accepted.

Whether a beat's tag is free is tested when the beat is looked up, which for a
beat held in the reply buffer is when it leaves the buffer. A beat whose tag
is free then gives no write and increments DROPPED. A beat whose tag is
allocated then is written through the tag's entry as the lookup finds it.
The beats of the read that holds the tag always find that read's entry,
because a read is sent only after its entry is written. A stray beat, sent
for an earlier read of the tag, breaks the integration rules (Integration
Notes, section 8). It is written as data of the read that holds the tag, or,
in the cycles between the tag's new allocation and the write of its new
entry, as data of the tag's previous read.

4.3 Tag table entry
-------------------

Each tag has a 128-bit entry in bank tag[8] at address tag[7:0]. Its fields
are given below.

======  =====================================
Bits    Field
======  =====================================
63:0    host address of the read's first byte
76:64   length, 1 to 4,096
82:77   message slot
84:83   section
92:85   peer
127:93  zero
======  =====================================

4.4 Descriptor store words
--------------------------

The descriptor store holds 256 words of 128 bits. A datatype is up to four
level words at consecutive store addresses, level 0 at the type address and
level k at the type address + k. The first level with the leaf bit set is the
innermost, and words after it are not read. The fields of a level word are
given below.

======  ====================================================================
Bits    Field
======  ====================================================================
1:0     kind, 0 contiguous, 1 vector, 2 indexed, 3 taken as vector
2       leaf, the elements of this level are blocks of ``block bytes``
7:3     zero
15:8    index base, store address of the first index word (indexed only)
27:16   count, 1 to 4,095 (not read on level 0, where the outer count of the
        POST is used)
31:28   zero
63:32   stride in bytes, signed (contiguous and vector)
76:64   block bytes, 1 to 4,096 (leaf only)
127:77  zero
======  ====================================================================

An index word holds four signed 32-bit displacements. Displacement i of a
level is in the word at index base + i/4 (rounded down), at bits
32(i mod 4)+31 to 32(i mod 4). Store addresses are taken modulo 256, so a list
of c displacements takes c/4 words, rounded up, of the 256. The meaning of the
fields and the packed order are given in the Plan and Specification,
section 4.

4.5 Checkpoint
--------------

A checkpoint is 128 bits, with bits 63:0 in ``u_ckpt_lo`` and bits 127:64 in
``u_ckpt_hi`` at address 4 x slot + section. Its fields are given below.

======  =====================================================
Bits    Field
======  =====================================================
11:0    idx0
23:12   idx1
35:24   idx2
47:36   idx3
59:48   end0, the end of the section on level 0, not included
83:60   run_done, bytes of the current run already issued
127:84  packed offset of the current run's first byte
======  =====================================================

Words at 4 x slot + section for sections N and above hold no checkpoint. With
``NUM_ITERATORS`` of 3 or less, the word at 4 x slot + 3 holds the message's
local base address in ``u_ckpt_lo`` and its remote base address in
``u_ckpt_hi``.

4.6 Window
----------

A peer's window is an unsigned 32-bit byte count, from 0 to 0xFFFFFFFF
(section 4.1), held in bits 31:0 of the peer's word in ``u_window``. Bits
63:32 are zero.

5 Registers
===========

5.1 Register map
----------------

The registers are 32 bits wide on ``reg_clk``, at the byte addresses below.
Address bits 1:0 are ignored. An address with any of bits 15:6 set, or at
0x38 and above, is unmapped, reads 0 and ignores writes. A write to a
read-only register is ignored, and every write is acknowledged with
``csr_rdata`` 0. An access is acknowledged one ``reg_clk`` cycle after it is
taken.

=======  ==============  ========  ==========  =================================================================
Address  Name            Access    Reset       Meaning
=======  ==============  ========  ==========  =================================================================
0x0000   ID              RO        0x524E4456  constant
0x0004   STATUS          RO, W1C   0           status bits (section 5.2)
0x0008   DROPPED         RO        0           count of dropped reply beats in bits 15:0, wraps
0x000C   DEFAULT_WINDOW  RW        0x00010000  window given to each peer by a core reset
0x0010   CMD0            RW        0           command bits 31:0
0x0014   CMD1            RW        0           command bits 63:32
0x0018   CMD2            RW        0           command bits 95:64
0x001C   CMD3            RW        0           command bits 127:96
0x0020   CMD4            RW        0           command bits 159:128
0x0024   CMD5            RW        0           command bits 191:160
0x0028   CMD6            RW        0           command bits 223:192
0x002C   CMD_PUSH        WO                    any write pushes CMD0 to CMD6 as one command, reads 0
0x0030   CMD_SPACE       RO        4           free entries of the command queue, 0 to 4
0x0034   COMPLETION      RO, pops  0           bit 31 valid, bits 5:0 slot (0 when not valid), a read with valid set pops
=======  ==============  ========  ==========  =================================================================

A push copies the staging words, which keep their values afterwards. The
command queue holds four commands and the completion queue eight slot numbers.
The core side holds one more command in its output register, so up to five
commands can be pending. CMD_SPACE may show fewer free entries than exist for
a few cycles after the core takes a command, and never more.

5.2 STATUS
----------

The STATUS bits are given below. Bits not listed read 0.

===  ==================  ======  ======================================================================
Bit  Name                Access  Meaning
===  ==================  ======  ======================================================================
0    core in reset       RO      live, the core is in reset as seen on ``reg_clk``, walk not included
1    core access lost    W1C     sticky, an access that needs the core came while the core was in reset
2    command queue full  RO      CMD_SPACE is 0
3    completion pending  RO      the completion queue holds an entry
4    command overflow    W1C     sticky, a CMD_PUSH came while the command queue was full
===  ==================  ======  ======================================================================

A write of 1 clears a sticky bit. If the event that sets the bit comes in the
same cycle, the bit stays set.

5.3 Accesses that need the core
-------------------------------

A CMD_PUSH, a COMPLETION read and a DROPPED read need the core. While the
core is in reset, as seen on ``reg_clk``, such an access is acknowledged, has no
effect, reads 0 and sets STATUS bit 1. Other registers work normally during a
core reset. DEFAULT_WINDOW must not be written from the assertion of a core
reset until the end of the window walk that follows it, because the core reads
it during the walk.

6 Commands
==========

A command is 224 bits, written into CMD0 to CMD6 and pushed by CMD_PUSH. The
fields of the three commands are given below. Bits not listed are ignored and
should be written as zero.

=======  =======  ================================================
Command  Bits     Field
=======  =======  ================================================
POST     3:0      opcode 2
POST     9:4      slot
POST     17:10    peer
POST     25:18    type address, store address of level 0
POST     43:32    outer count, 0 to 4,095
POST     95:64    element bytes, packed bytes of one outer element
POST     159:96   local base address
POST     223:160  remote base address
LOAD     3:0      opcode 1
LOAD     25:18    store address of the first word
LOAD     39:32    entries, 0 to 128
LOAD     159:96   host address of the entries, 32-byte aligned
WINDOW   3:0      opcode 3
WINDOW   17:10    peer
WINDOW   63:32    window in bytes
=======  =======  ================================================

Commands are executed in queue order, and no command is taken from the queue
until the window walk after a core reset has ended. Other opcodes are taken
and ignored. Field values outside their stated ranges give undefined results
for the message that uses them.

A LOAD of n entries requests entry e, for e from 0 to n - 1 in order, from
the host address of the entries + 32e, with bits 4:0 of that address ignored. Bits 127:0 of entry e are written to
store word (store address + 2e) and bits 255:128 to store word
(store address + 2e + 1), modulo 256. A command after a LOAD waits until the
LOAD's last entry has been written. A LOAD with 0 entries is taken and does
nothing.

A POST starts a message in its slot, with the peer, the datatype at the type
address, the outer count, the element bytes and the two base addresses. A POST
to a slot that is still active is ignored, so software waits for the slot's
completion before it posts to the slot again. A POST with an outer count of 0
completes without reads.

A WINDOW command sets the peer's window to the given value and wakes the
peer's parked sections. Reads released before the command do not add to the
new value, and reads still outstanding add their length to it at their
release, up to 0xFFFFFFFF (section 4.1), including a read sent in the cycle
in which the command is applied. A release comes a few cycles after the host write of the read's last
beat, so a read whose last beat is written just before the command may still
add to the new value.

When all sections of a slot are done and none of its reads is outstanding,
the slot number is queued to COMPLETION and the slot becomes free. If the
completion queue is full, the slot waits, still active, until an entry is
read.

7 Ports during reset
====================

A reset of one domain resets the logic of that domain and both sides of
each crossing. What each reset alone clears inside the engine, and the
minimum lengths of the resets, are given in the Plan and Specification,
section 9. The ports behave as below while each reset is asserted. Each time
is counted from the fall of the reset pin, pin to pin at SS.

=================  ========================================================  ============================================
Port               During a core reset                                       During a register reset
=================  ========================================================  ============================================
``reply_ready``    low from 500 ps after the fall until the walk has ended   normal, or low until a restarted walk ends
``readreq_valid``  low from 500 ps after the fall until the walk has ended   normal, or low until a restarted walk ends
``descreq_valid``  low from 500 ps after the fall until the walk has ended   normal, or low until a restarted walk ends
``hostwr_valid``   low from 500 ps after the fall                            normal
``hostwr_credit``  ignored, the credit count is zero when the reset ends     counted
``descrsp_valid``  ignored                                                   taken
``csr_req``        taken (section 5.3)                                       ignored
``csr_ack``        acknowledges accesses (section 5.3)                       low from 500 ps after the fall
=================  ========================================================  ============================================

An ignored input is ignored at every edge that comes 1 ns or more after the
fall. At an earlier edge it may be taken, and what it does is cleared by the
reset.

7.1 Core reset
--------------

``reply_ready``, ``readreq_valid``, ``descreq_valid`` and ``hostwr_valid``
are low at their ports at most 500 ps after ``core_rst_n`` falls, without
waiting for a ``core_clk`` edge. No beat, read request, descriptor request or
host write is therefore transferred at an edge that comes more than 500 ps
after the fall. A request or host write that was offered is withdrawn, so the
valid rule of section 3.1 does not hold across a core reset. A transfer at an
edge less than 500 ps after the fall may still take place, and the engine
then clears it with the rest of its state. A descriptor response taken before
the inputs are ignored may still write its words of the LOAD in progress into
the descriptor store.

While the core is in reset as seen on ``reg_clk``, STATUS bit 0 reads 1 and
the accesses that need the core behave as in section 5.3. A push with STATUS
bit 0 set does not set STATUS bit 4. The command and completion queues are
emptied and DROPPED returns to 0. The queues' register sides are cleared one
``reg_clk`` edge after STATUS bit 0 first reads 1, so a STATUS or CMD_SPACE
read taken at that first edge may still show the queues as they were.

A STATUS read taken at the fourth ``reg_clk`` edge after ``core_rst_n`` rises
(the fifth if the rise falls in the synchronizer's recovery window) or later
returns bit 0 clear, and an access that needs the core is refused as in
section 5.3 exactly when it is taken at an edge at which such a read would
return bit 0 set. The window walk then ends at the 260th ``core_clk`` edge
after the rise (the 261st), and ``reply_ready``, ``readreq_valid`` and ``descreq_valid`` stay low
until then. A register reset before that restarts the walk (section 7.2).
``reply_ready`` rises without any credit held, and the host grants its pool
only after that rise (Integration Notes, section 8). A beat offered in the first cycle after
``core_rst_n`` rises waits until ``reply_ready`` rises. Commands pushed after
STATUS bit 0 falls wait in the queue until the walk has ended.

A COMPLETION read in the ``reg_clk`` cycles before the register side sees a
core reset may still pop a completion queued just before the reset. Software waits for STATUS bit 0 to
read 0 before its first push after a core reset.

7.2 Register reset
------------------

``csr_ack`` is low at the port at most 500 ps after ``reg_rst_n`` falls, and
no access is taken at a ``reg_clk`` edge that comes 1 ns or more after the
fall. An access whose acknowledge would be sampled at an edge more than
500 ps after the fall is not acknowledged. Because the requester holds
``csr_req`` until it sees ``csr_ack``, the access is taken again after the
reset. What its first taking did is cleared by the reset, except that a
CMD_PUSH taken a few ``core_clk`` cycles before the fall may already have been
executed. Its repetition pushes CMD0 to CMD6 as reset, a command with opcode
0, which is ignored. After ``reg_rst_n`` rises, the first access is taken at
the fourth ``reg_clk`` edge, or the fifth if the rise falls in the
synchronizer's recovery window, and is acknowledged one cycle later.

A register reset discards the commands in the queue, including one that the
core side holds and has not dispatched, and the completions in the queue.
DROPPED returns to 0 and does not count beats dropped while the register
reset is seen in the core. Completions produced while the register reset is
seen in the core wait and are queued after it. The core is not reset, and its
messages, reads, replies and host writes go on. Software cannot tell which
completions were discarded, so after a register reset with messages active it
resets the core before it posts again.

A register reset that reaches the core before the window walk after a core
reset has ended restarts the walk. The walk stops at most three ``core_clk``
cycles after ``reg_rst_n`` falls, before DEFAULT_WINDOW changes, and starts
again from peer 0 when the register reset as seen in the core ends. It then ends at the
260th ``core_clk`` edge after ``reg_rst_n`` rises (the 261st), and every
window holds 0x00010000, the reset value of DEFAULT_WINDOW. ``reply_ready``,
``readreq_valid`` and ``descreq_valid`` stay low and no command is dispatched
until then. A core reset that ends during a register reset starts its walk
only after the register reset, with the same figures. A register reset that
reaches the core after the walk has ended leaves the windows as they are.

8 Integration rules
===================

The surrounding blocks and software must keep the integration rules, which
are given in the rndv_engine Integration Notes, section 8.

9 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome as built
is given below, or the table states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two iterators on one peer
     - Both share the peer's window copy. The request generator takes one
       run a cycle into its single take stage, so each read is checked against
       the window left by the one before. The order of their reads is free.
   * - a release and a take on one copy in one cycle
     - Both apply at the next edge. The take is judged on the window before
       the release, so the new window is the window less the read's length
       plus the released length.
   * - a release or a WINDOW command while a section of its peer parks
     - The section returns to the ready set if its copy shows a window above
       zero when the park is processed, or if a wake for its peer came in the
       three cycles before (Plan and Specification, section 5.7).
   * - two releases for one peer without a copy
     - The second is added to the first in the merging queue, and both amounts
       reach the window.
   * - a release for a peer whose copy is being loaded
     - A release routed before the copy is reserved is merged into the queue
       entry and added by the load, and a later one goes to the copy. None is
       lost or counted twice.
   * - a release for a peer whose copy is being written back
     - A release staged for the copy is included in the value written, and one
       routed in the write-back cycle goes to the queue.
   * - a copy load and a drain for one peer
     - They never overlap, because ``u_window`` serves one operation at a
       time, so the load reads the word after the drain has written it.
   * - a WINDOW command while a copy exists
     - The copy takes the command's value. A take in the same cycle is
       overridden and its read adds its length to the new value at its
       release. No release is taken in that cycle.
   * - a WINDOW command while no copy exists
     - The peer's word in ``u_window`` is written and the peer's queued
       amount is discarded.
   * - two wakes in one cycle
     - Cannot happen, because no release is taken in the cycle before a
       WINDOW command is applied.
   * - an acquire when no copy is free
     - The grant waits until a copy has been written back.
   * - a park, a grant read and a POST write on the checkpoint store
     - The park is served first, then the grant, then the POST.
   * - a read sent and a release of one slot in one cycle
     - Both apply, and the slot's outstanding count is unchanged.
   * - a stray beat (its tag is free)
     - No host write, its credits are returned, DROPPED counts it. A stray
       beat held in the reply buffer is tested when it leaves the buffer, and
       is written through the entry that it finds if the tag has been
       allocated by then (section 4.2).
   * - a beat for a tag being freed
     - A beat after a tag's last beat breaks section 4.2. If the tag is still
       allocated at its lookup, or has been sent again, the beat is written
       through the entry that it finds. If the tag is free, the beat is
       dropped. The order between such a beat and the release is free.
   * - a lookup and an entry write on one tag bank
     - The lookup goes first and the write waits. A read is sent only after
       its entry is written, so the read's own beats cannot find its entry
       unwritten, and reads whose entries are in different banks may leave
       in another order than they were issued. A stray beat for an earlier
       read of a newly allocated tag can meet the unwritten entry and is then
       written through the previous read's entry (section 4.2).
   * - a descriptor store write and an iterator read
     - The landing FIFO drain wins when the FIFO holds four entries, or holds
       one and no response is outstanding. Otherwise iterator reads go first,
       round-robin among the iterators, and the drain takes a free cycle.
   * - a LOAD over a type in use
     - The engine does not check it. An iterator holds the level and index
       words of its section from its grant, and words read later come from
       the store as the entries arrive, so a message that uses the type gives
       undefined reads and host writes. Other messages are not affected. A
       POST behind the LOAD sees the new words.
   * - accesses during a reset
     - As given in sections 5.3 and 7.
   * - a POST to an active slot
     - The command is taken from the queue and ignored. The message in the
       slot goes on, and the ignored POST gives no completion.
   * - a POST to a slot whose completion is queued
     - The slot is free, so the POST starts a new message. Its completion is
       queued behind the earlier one.
   * - CMD_PUSH with the queue full
     - No effect, STATUS bit 4 is set.
   * - a COMPLETION read as a completion arrives
     - The read returns the oldest entry. If the queue was empty, the new
       entry may or may not be seen by this read, and no entry is lost.
   * - a STATUS write of 1 to a sticky bit as its event comes
     - The bit stays set.
   * - a credit pulse in the cycle of a host write
     - Both are counted.
