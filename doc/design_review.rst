======================================
rndv_engine Design Review, Release 1.8
======================================

The architecture plan was reviewed before design work by working concrete
cases through it, and each finding below was shown with its failing case.
Findings R1 to R13 come from that review and S1 to S6 from a second review of
the interfaces and the window pipeline. F1 and F2 come from the protocol
models, C1 and C2 from a closure review of the repository, S7 from the
cycle count of the reply path made for release 1.1 (runs, record 13), and G1
to G9 from a review of the clock power changes of release 1.2, made on the
plan before the RTL was changed. I1 to I4 come from a review of the folded
iterator sweep of release 1.2, made on the plan and the RTL after the change
with a random testbench of the iterator (runs, record 20). J1 to J3 come
from a review of the release 1.3 fix for I4, made on its patch against P 4.6
and P 8 before any layout work, with a testbench that runs the iterator
behind a model of its own gate beside a free-running copy (``make
iterator-end-review``) and a bounded proof of the closed gate (runs, record
21). That proof assumed four state conditions that were not recorded, and it
is replaced by the proof job of record 22 (``make iterator-idle-proof``),
whose one state condition is proved from reset and asserted in both
iterator testbenches. P1 to P6 come from a review of the plan of the 1.1 GHz
speed grade, made against the requirements and the design as built before
any layout, and K1 to K4 from a review of release 1.3. M1 to M4 come from
a reading of release 1.4's RTL and documents against the Interface
Specification, each defect confirmed by a short directed simulation, and E1
to E3 from a review of the plan of release 1.5 against the requirements and
the design as built. V1 to V5 come from one independent review of the two
patches of release 1.5 against the Interface Specification, made before any
layout with directed cases on release 1.4 and on the patches at both
periods, a side-by-side testbench of ``message_control``, an induction
proof of the clear and a word-level equivalence of ``csr_block`` (runs,
record 23). D1 to D5 come from a review of the plan of release 1.6 (P 16)
against the requirements before any change, and N1 to N5 from a review of
release 1.5 as recorded, with a rebuild of its release target on another
machine (runs, record 24). W1 to W4 come from a reading of release 1.6's RTL
and proofs against the Interface Specification and the requirements, each
defect shown by a directed case on release 1.6 (runs, record 25). In the table,
P refers to the sections of the rndv_engine Plan and Specification and I to
those of the rndv_engine Interface Specification. The testbench runs named
are those of P 14.1, and the model mutations are listed in P 14.2.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 27 24 12

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
     - Status
   * - R1
     - A beat that crossed a host line reserved one credit but gave two host
       writes. With one credit left, the second write overran the host, and it
       met the next beat's write in the single output register, so a write was
       lost.
     - serious
     - Two credits are reserved for every beat that enters the write path,
       and the spare is returned at edge 2 when the beat stays in one line. On
       a crossing the beat behind holds one cycle, ``reply_ready`` is low, and
       a skid register takes the beat in flight. The host grants at least two
       credits (P 3.3, P 3.4, I 3.2).
     - ``test=crossing`` with crossing beats back to back at one and two
       credits, the credit assertion of the host model in every run, the count
       of writes per beat, and the reply model's one-credit mutation, and the
       planted fault r1_one_credit_per_beat
     - Fixed, runs and model pass
   * - R2
     - With no credits, beat A of a tag went to the reply buffer. A returned
       credit let the tag's last beat B pass A, the tag was freed and reused,
       the message completed early, and A was later written through the new
       read's entry.
     - serious
     - While the buffer holds a beat, accepted beats go behind it, and a drain
       is decided from the credit count of the previous edge. ``reply_ready``
       is low while the drain slot holds a beat (P 3.5, P 3.6).
     - ``test=starve`` with the buffer filled and credits returned one at a
       time, ``test=reorder``, the checks that a tag is not reused and a
       message not completed before all its bytes are written, and the reply
       model's buffer-bypass mutation, and the planted fault
       r2_direct_beat_passes_buffer
     - Fixed, runs and model pass
   * - R3
     - A register reset alone cleared one side of the command queue and not the
       other, so the core saw stale entries and replayed old posts. A core
       reset alone left the register side with stale completions.
     - serious
     - Each reset is synchronized into the other domain, and both sides of each
       crossing are reset while either reset is asserted. Queued commands and
       completions are discarded, an access that needs the core during a core
       reset sets a sticky bit, and the minimum reset length counts the other
       clock (P 9, I 5.3, I 7).
     - ``test=resets``, each reset alone and both together in mid-traffic, 120
       resets swept after a CMD_PUSH and 40 after a message's last write,
       accesses in the first cycle after each reset, and the same run from a
       random start state, and the planted fault
       r3_command_queue_one_side_reset
     - Fixed, runs pass
   * - R4
     - A core reset with reads outstanding freed all tags but kept the old tag
       entries. A late beat was written through a stale entry, and freed its
       tag early if the tag had been sent again. ``u_window`` was not reset, so
       a peer's window leaked to zero.
     - serious
     - A beat whose tag is free at its lookup is dropped and counted. The
       transport is reset with the core. A core reset walks ``u_window`` back
       to DEFAULT_WINDOW, and the ports stay closed until the walk ends (P
       3.7, P 9.1, I 8).
     - ``test=stray`` with stray beats for every tag outstanding at a core
       reset, DROPPED counted and no host write, all 256 windows checked after
       the reset, and the window probes of ``test=resets``, and the planted
       fault r4_stray_beat_not_dropped
     - Fixed, runs pass
   * - R5
     - Gate enables came from state behind the gates, so the gates stayed
       closed in reset and the gated flops never saw it. The first beat after
       an idle period and credit pulses during it met closed gates and were
       lost, and ``reply_ready`` stayed low for good.
     - serious
     - The gates are forced open during reset. The reply input and skid
       registers, the descriptor response register and the credit counter are
       ungated. The scatter enable includes ``reply_valid`` and
       ``reply_ready``, and readies formed behind a gate are qualified by the
       gate's enable (P 8.3).
     - ``test=reorder`` with beats after 300 idle cycles and credits returned
       during the idle period, a beat and a credit in the first cycle after
       each reset in ``test=resets``, and the four-state runs, and the planted
       fault r5_gates_closed_in_reset
     - Fixed, runs pass
   * - R6
     - A window of 2 KiB against a 4 KiB read did not open, because no read was
       outstanding to refill it. A section that parked after two of four reads
       saved an iterator state past the run, so 8 KiB was not read and the
       message completed without it.
     - serious
     - Reads are cut at the smallest of 4 KiB, the rest of the run and the open
       window. A section parks only on a zero window and saves the first
       unissued byte held by the request generator. A release or a WINDOW
       command wakes it (P 5.3, P 5.4, P 5.7).
     - ``test=window`` with windows of 0, 1, 2,048, 4,095 and 4,096 bytes, a
       park in mid-run and the exact bytes before and after it, and the planted
       fault r6_read_waits_for_whole_window
     - Fixed, run passes
   * - R7
     - Each release for a parked peer needed a read, an add and a write on the
       single-ported ``u_window``. Two last beats in consecutive cycles
       collided, and 256 bytes of window were lost each time until the peer's
       messages hung.
     - serious
     - One shared flop copy holds the window of each active peer and is written
       back when its last user leaves. Releases for other peers go through a
       merging queue, and queued amounts are added into a copy when it is
       loaded (P 5.6).
     - ``test=release`` with last beats of parked peers in consecutive cycles
       and exact window probes, and the window model's conservation checks with
       their mutations, and the planted fault r7_release_queue_not_merging
     - Fixed, run and model pass
   * - R8
     - Descriptor responses have no ready. Two responses in consecutive cycles
       needed four writes in two cycles on the single-ported 128-bit store, so
       descriptor words were lost and data went to wrong host addresses.
     - serious
     - Responses land in a FIFO of 256-bit entries, a request is sent only
       against a free entry, and the FIFO drains two words an entry, ahead of
       iterator reads when it is full (P 4.8, P 4.9).
     - ``test=descriptors`` with a 64-entry LOAD of back-to-back responses
       during a walk, and the planted fault r8_descriptor_request_without_entry
     - Fixed, run passes
   * - R9
     - Each message went to one iterator. A four-level layout that carries on
       each run then gave 256 bytes per 8 cycles, 32 bytes a cycle against 56
       needed, while the second iterator was idle.
     - serious
     - Each message is split into N sections at the POST, one checkpoint each,
       so all iterators can work on one message (P 4.3, P 6).
     - ``test=workload``, which requires both sections to be read side by side
       and gives 475.0 Gb/s against the goal of 400 Gb/s, and the planted fault
       r9_message_on_one_iterator
     - Fixed, run passes
   * - R10
     - Choosing ``NUM_ITERATORS`` only to come nearest 50,000 cells could
       choose 1. As built, one iterator carries 256-byte blocks at line rate
       (476.0 to 478.1 Gb/s on host lines in ``test=types``, P 6.2), but a
       layout of 128-byte blocks that carries on every run gave 253.5 Gb/s on
       one section against 372.3 Gb/s on two, so one iterator falls short on
       smaller blocks.
     - serious
     - The parameter is set within 2 to 4. If 2 already exceeds the estimate,
       the planned size is corrected. Further iterators raise the rate for
       small blocks, so they serve the function (P 1.2).
     - the first synthesis, 71,874 cells at N = 2, ``test=workload`` at
       N = 2, and the single-section cases of ``test=types``
     - Fixed, N stays 2 and the size is corrected
   * - R11
     - Enable flops placed beside their gates and clocked early would sit about
       140 ps ahead of the leaves, over the 80 ps skew limit.
     - minor
     - The enable flops are balanced with the leaves, and the enable path is
       budgeted with the delay below the gate and the gate setup (P 8.4).
     - the insertion delay and skew script for each region and gate, and the
       gating checks at SS and FF, both after the clock tree
     - Fixed, the ungated branch with the enable flops arrives at 264.3 to
       280.2 ps against leaves up to 300.5 ps,
       gating slack +477.1 ps setup and +135.2 ps hold
   * - R12
     - Column A holds 177.6 um of macros in a 193 um core, so the kit's default
       10 um halo does not fit.
     - minor
     - Rows are cut 2 um around each macro, and the gaps under 10 um are
       blocked for placement. The core as built is 210.06 um tall, which
       leaves 32.5 um in column A (P 11.3).
     - the floorplan check in CI (macro positions, orientations, keep-outs),
       which passes on the layout and rejects a layout with known faults
     - Fixed, check passes
   * - R13
     - The 500 ps output budget of ``hostwr_*`` caps the insertion delay at the
       far-west output flops near 330 ps, and 150 um of trunk from the east
       entry costs more than the 90 ps first budgeted.
     - minor
     - The trunk runs on M6 and M7 with a wide rule, budgeted at 130 ps. The
       scatter gate stands beside the host write registers, and the insertion
       delay of the output flops is reported for each gate (P 8.2).
     - the insertion delay script, and the output port budgets in sign-off
       timing after the clock tree
     - Fixed, ``hostwr_`` output flops at 276.2 ps at SS, sign-off slack met
   * - S1
     - A section decided to park on a zero window in the cycle in which the
       last outstanding read of its peer was released. The wake found no parked
       section, no later release could come, and the section stayed parked, so
       the message did not complete.
     - serious
     - When a park is processed, the section returns to the ready set if its
       copy shows a window above zero, or if a wake for its peer came in the
       three cycles before (P 5.7).
     - ``test=window`` with WINDOW commands 0 to 12 cycles after each read of a
       peer whose replies are held, ``test=release`` with reply latencies of 0
       to 14 cycles and with a section that parks as the last read of its peer
       is released, swept over 12 cycles with no later wake, and the window
       model's park-retest mutation, and the planted fault
       s1_park_without_retest
     - Fixed, runs and model pass
   * - S2
     - A copy load for a peer read ``u_window`` while a drain for the same peer
       was between its read and its write. The drain's sum was then overwritten
       by the copy's write-back, so the release was lost, or counted twice
       where the queued amount was also merged at the load.
     - serious
     - ``u_window`` serves one operation at a time, so a load never meets a
       drain, and a release that arrives during a load or a write-back is
       counted once (P 5.6).
     - exact window probes of all peers in ``test=release``, and the window
       model's load-under-drain mutation, and the planted fault
       s2_release_lost_at_load
     - Fixed, run and model pass
   * - S3
     - After a core reset the descriptor source answered a request sent before
       the reset. No landing FIFO entry was reserved for it, so the old
       response overflowed the FIFO or was taken as the answer to the first new
       request, and wrong words went into the store.
     - serious
     - No fix in the engine, because a response carries no tag that would tell
       an old one from a new one. The descriptor source drops all responses to
       requests sent before a core reset and sends none until a new request (I
       8).
     - ``test=resets`` with a core reset while a LOAD waits, then the LOAD
       again and a message on it, with a descriptor source model that keeps
       the rule
     - Integration rule, run passes
   * - S4
     - A core reset cleared the credit count while the host still held credits
       as granted and had returns in flight. Those returns either added to a
       new pool, so writes could overrun the host, or were lost, so the engine
       ran short of credits.
     - serious
     - No fix in the engine, because it cannot tell an old credit from a new
       one. At a core reset the host cancels its old credits and pending
       returns, and grants its pool again only after ``reply_ready`` first
       rises (I 8).
     - every run, with a host model that keeps the rule and treats a host
       write during a reset or before the grant as an error, and
       ``test=resets`` and ``test=stray`` in particular
     - Integration rule, runs pass
   * - S5
     - The read request did not say where the read's first byte falls in a host
       line, so the transport could not split beats at host lines. With an
       unaligned destination most beats crossed a line and took two cycles of
       the scatter path, 0.5 beats a cycle against 0.88 needed.
     - serious
     - Bits 99:94 of ``readreq_data`` carry host address bits 5:0 of the read's
       first byte, and the transport splits beats at the lines that they give
       (I 4.1, I 4.2).
     - ``test=reorder`` and ``test=workload`` with a transport model that
       splits by the field alone, and the checks of the field and of the writes
       per beat in every run, and the planted fault
       s5_read_request_without_alignment
     - Fixed, runs pass
   * - S6
     - Sections split only level 0, so a message of outer count 1 has one
       section and runs on one iterator. The plan said both that one
       iterator cannot reach line rate at 256-byte blocks and that one
       iterator yields at least 64 bytes a cycle on four levels, so whether
       such a message reaches line rate was not stated. Once measured,
       256-byte blocks that start inside a host line gave five beats and
       393.4 Gb/s in release 1.0, below line rate on any number of
       iterators. Each last beat held one of four release entries over
       eight edges, so ``reply_ready`` fell whenever four last beats came
       within about eight cycles.
     - minor
     - Measured answer, and in release 1.1 a release queue of eight entries,
       applied as a functional ECO to the routed release 1.0 layout. On one
       section, 2,000 line-aligned 256-byte blocks give 510.0 Gb/s with a
       vector on level 1 and 509.5 Gb/s with an indexed level of 8 below it
       (477.2 and 476.1 in release 1.0), and unaligned blocks give
       408.2 Gb/s against a bound of 409.6 Gb/s. The floor of two iterators
       rests on 128-byte blocks, 253.3 Gb/s on one section against
       496.2 Gb/s on two (P 1.2, P 3.7, P 6.2).
     - ``test=types``, which prints each rate and fails the two line-aligned
       layouts below 400 Gb/s, the ECO's sign-off goals on all three, and the
       cycle count of the reply path (runs, record 13)
     - Fixed in release 1.1, runs pass
   * - F1
     - A stray beat for a free tag waited at the port while ``reply_ready``
       was low, or in the reply buffer, while the tag was allocated to a new
       read. Its lookup found the tag allocated, so the beat was written into
       the new read's buffer and, flagged last, released the tag early. The
       plan had stated that such beats are dropped.
     - minor
     - No fix in the engine, because a stray beat can wait at the port before
       any test. The free test is stated to be made at the lookup, and the
       integration rule that resets the transport with the core excludes the
       case (P 3.7, I 4.2, I 8).
     - the reply model's stray mutation, and ``test=stray``, which sends stray
       beats only while no read is outstanding
     - Integration rule, plan corrected
   * - F2
     - The plan gave no rule for a WINDOW command that met a release. Both
       raised a wake in the same cycle, and the single wake interface carries
       one, so a section parked on one of the peers could have waited for a
       later wake.
     - serious
     - No release is taken in the cycle before a WINDOW command is applied,
       and the meetings of a command with takes, loads, write-backs and drains
       are fixed as rule W6 (P 5.6, P 5.7, I 9).
     - the window model with the rule in place, although no mutation of it was
       run, and ``test=release``, which aims 32 WINDOW commands at the release
       of a parked peer, 16 to that peer and 16 to a second parked peer, with
       the release swept over 16 consecutive cycles around the command, after
       which every parked section completes, and the planted fault
       f2_release_meets_window_command
     - Fixed, model and run pass
   * - C1
     - ``reply_valid`` was held high and ``core_rst_n`` fell 200 ps before a
       ``core_clk`` edge. ``reply_ready`` was still high at that edge, so the
       beat was taken and then cleared by the reset. Read and descriptor
       requests in the first cycles of a core reset, and an access at the
       first ``reg_clk`` edge of a register reset, were taken in the same way,
       so ports accepted transfers while the logic behind them was in reset.
     - serious
     - The output of each domain's reset synchronizer, which rises with the
       pin, forces ``reply_ready``, ``readreq_valid``, ``descreq_valid``,
       ``hostwr_valid`` and ``csr_ack`` low within 500 ps of the fall, and
       gates ``descrsp_valid``, ``hostwr_credit`` and ``csr_req`` before any
       unit. The functional constraints bound the four core outputs to
       500 ps from pin to pin, and the reset-port check times all five on
       the final layout (P 9, P 9.1, P 9.3, P 14.3, I 7, I 7.1, I 7.2).
     - ``test=resets`` with a transfer offered on every port at the first
       four edges after each reset falls, 0.1 to 0.9 ns before a ``core_clk``
       edge and 0.1 to 6.5 ns before a ``reg_clk`` edge, each reset alone and
       both together, the reset-port check, and the planted fault
       c1_ports_open_in_reset
     - Fixed, run and check pass
   * - C2
     - A core reset ended, and ``reg_rst_n`` fell 100 ``core_clk`` cycles into
       the window walk. DEFAULT_WINDOW returned to 0x00010000 while the walk
       copied it, so peers 0 to 99 got the old value, the rest the reset
       value, and the peer written at the change could get a mix of both. The
       plan forbade the case instead of giving its outcome.
     - serious
     - The core crossing reset holds the walk at peer 0 before DEFAULT_WINDOW
       can change, and the walk starts again when the register reset as seen
       in the core ends, so every window holds 0x00010000. The ports stay
       closed and commands wait until the restarted walk has ended (P 9.1,
       P 9.2, I 7.2).
     - ``test=resets`` with register resets 1, 100, 200 and 250 cycles into the
       walk, inside a core reset and from a core reset into the walk, each
       followed by a probe of all 256 windows, and the planted fault
       c2_walk_ignores_register_reset
     - Fixed, run passes
   * - S7
     - With a host pool of 16 credits (``test=descriptors``), one beat went
       to the reply buffer. Every beat accepted while it waited went to the
       buffer behind it, and each drain held ``reply_ready`` low for a cycle,
       so the path took a beat and drained a beat in turn, at half a beat a
       cycle, until the input paused. With eight release entries the input
       pauses less often, and the run took 10,141 cycles against 9,133 in
       release 1.0.
     - minor
     - A beat bound for the buffer has its path chosen again at the head of
       the input queue, and turns direct when the buffer is empty, two
       credits are free and fewer than eight release entries are reserved. It
       then reserves its credits and release entry and is looked up like a
       direct beat, behind a beat in the drain slot. In release 1.2
       ``test=descriptors`` took 7,285 cycles, and the reply rate at a pool of
       8 credits rose from 0.501 to 0.667 beats a cycle (P 3.1, P 3.3, P 3.5,
       P 3.7). Not in release 1.1, because a functional ECO should not touch
       the lookup of the tag banks and the buffer write.
     - the cycle count of ``test=descriptors``, the reply path's cycle count
       of ``make reply-loss`` (runs, record 13), assertions in ``scatter``
       that at most one of a direct take, a turn and a drain reserves credits
       at an edge, that no direct beat waits at the head while the buffer
       holds a beat, and that the reserved release entries equal the last
       beats past their reservation plus the queued releases, and the reply
       model, whose acceptance rule already takes a beat into the write path
       whenever the buffer is empty
     - Fixed in release 1.2, runs and model pass
   * - G1
     - The insertion budget still read 315 ps while a fine-grain gate level
       was added. With 160 ps below the tables gate in release 1.1, another
       35 ps level put the latest tables leaf near 352 ps, over the 350 ps
       limit, and the domain spread near 110 ps against 80 ps.
     - major
     - The budget is given by level (mux, trunk, regional gate, tree to the
       fine gates, fine gate, bank tree: 330 ps), and the mean leaf arrivals
       of the regions must agree within about 25 ps (P 8.2, P 8.4).
     - the clock-tree check (latest insertion and skew at SS and FF in both
       modes, by region and gate) on the release layout
     - Fixed, 336.8 ps and 59.3 ps at SS in release 1.2 (runs, record 20)
   * - G2
     - A fine-gate enable taken as "the write strobe from the unit's own
       flops" or "including a held valid" did not equal the bank's load
       condition once the hold mux was gone. A queue head gated on a held
       ``issue_valid`` loaded the next entry while ``issue_ready`` was low, so
       one read was lost and the next issued twice. An iterator's offered run
       gated without ``run_ready`` was offered twice and the next run lost.
     - major
     - The enable of a gate is exactly the load condition of its bank,
       including another unit's valid or ready where a transfer loads it.
       A wider enable is allowed only where the bank keeps its load select
       (P 8.3).
     - the equivalence check of the gated RTL against release 1.1's RTL with
       the gates taken as enables, ``test=reorder``, ``test=types`` and
       ``test=window``
     - Fixed, runs pass; each gated unit is proved equal to release 1.1's
       unit (P 14.3)
   * - G3
     - A beat that turned direct (S7) while a crossing beat held the lookup
       slot was not defined in the next cycle. Decided again, it either took
       its two credits a second time or went to the buffer with them lost,
       and with a pool of four, two such events hung the reply port.
     - major
     - The turn sets the beat's direct flag, so the beat turns once and
       waits at the head with its credits and release entry (P 3.5).
     - assertions on the turn, the credit count and the release
       reservations in the RTL, the host model's credit assertion and
       ``test=crossing``
     - Plan and RTL fixed, runs pass
   * - G4
     - The turn as first written needed an empty drain slot, which never
       holds in the S7 pattern, because each beat is accepted at the edge at
       which the previous one is drained. A cycle model of the reply front end
       stayed at 0.500 beats a cycle, against 0.700 with a full drain slot
       allowed. The credit condition, read as the cycle before the beat's,
       could never hold.
     - minor
     - The beat may turn while the drain slot holds the last buffered beat,
       which is older and is looked up first, and the credit count is the one
       registered at the edge that starts the beat's cycle, as for a drain
       (P 3.5).
     - the cycle count of the reply path on ``test=descriptors``
     - Plan and RTL fixed, 7,285 cycles
   * - G5
     - No cell was named for the memory gate, which drives a 25 fF SRAM clock
       pin. The wrapper's ``ICGx2`` slews 118 ps there at SS, and an
       ``ICGx4`` about 75 ps with 48 ps of delay, against the 75 ps limit.
     - minor
     - Each memory gate is an SLVT ``ICGx8DC`` beside the macro's clock pin,
       and the insertion offset of its branch counts its delay (P 8.2).
     - sign-off's electrical check, the clock-slew check at SS on the SRAM
       clock pins and the SRAM rows of the clock-tree check
     - Fixed, checks pass in release 1.2
   * - G6
     - The fine-grain column of the enable budget left out the gate's own
       delay, and the hold argument held only for launching flops of the
       gate's own region, while a flop of another region may be early by the
       domain skew.
     - minor
     - The budget is corrected (about 585 ps left), and hold at every gate is
       judged at FF by the gating check (P 8.4).
     - the gating check, which times the enable of every gate at SS and FF
     - Fixed, check passes in release 1.2
   * - G7
     - The scan section still hung four test enables on the root of the
       ``scan_en`` tree, where now about 90 gates need one, and the sign-off
       section still said that no clock-path limit and no clock-slew check
       exist.
     - minor
     - The test enables of all gates hang on the root of the ``scan_en``
       tree, which the design repair buffers by load and slew, and the
       sign-off section gives the limit and the clock-slew check (P 10,
       P 14.3).
     - sign-off's electrical checks in shift mode, the scan shift check and
       the clock-slew check with its faulty case
     - Fixed, checks pass in release 1.2
   * - G8
     - The plan kept counters and state machines off fine gates while its
       table gated the slots' outstanding counts and section state. A
       section-state enable without the wake term would leave a parked
       section parked, as in S1.
     - minor
     - The rule is that every term that changes a gated bank is in its
       enable, and the section state's terms are listed (P 8.3).
     - the gating equivalence check, ``test=window`` and ``test=release``
     - Fixed, runs pass; ``message_control``, which holds the section
       state, is proved equal to release 1.1's unit (P 14.3)
   * - G9
     - The savings of the window SRAM and the tag banks were overstated by
       0.1 mW each, the clock pins of the new gates were left out, and the
       figures cited a power record of release 1.1 that was not yet in the
       repository.
     - minor
     - The figures are corrected, the gates' clock pins are subtracted, and
       the power record is committed ahead of the RTL change (P 8.6).
     - sign-off's power on ``test=workload`` against the 59.5 mW goal
     - Fixed, record 16 committed; power met in release 1.2
   * - I1
     - The lead fetch asks again for a displacement that the level already
       holds. An indexed level of count 2, swept back to element 0 at every
       outer carry, reads its element 1 again each time (105 store reads
       against 6 on one layout), and with two iterators each extra read can
       take the store port from the other.
     - minor
     - Skip the lead where the level holds the element, the term that the
       prefetch during the sweep already has (P 4.7). Its first layout
       clocked the latest sink at 353.5 ps against 350 ps, which the clock
       tree estimate of record 20 then corrected.
     - the review's random testbench, which gave the old read counts with
       the fix, ``make iterator-prefetch`` and its lead mutant
     - Fixed in release 1.2 (runs, record 20)
   * - I2
     - P 4.7 did not describe the fold from an indexed level that the sweep
       reaches with plain levels inside it, which takes 3 cycles a run where
       the text implied 4.
     - minor
     - The text states the fold from whichever level has no indexed level
       inside it (P 4.7), and the cycles are in P 6.2.
     - ``make iterator-prefetch``, the pace cases of ``test=types``
     - Fixed
   * - I3
     - P 4.7 did not say that the lead gives way to a request still waiting
       for its grant and to another level's prefetch, and that no lead is
       made while positioning.
     - minor
     - The precedence is stated (P 4.7).
     - ``make iterator-prefetch`` with store reads refused
     - Fixed
   * - I4
     - A section whose only run is resumed with run_done other than 0 leaves
       its iterator idle one cycle later than P 4.6 says, in release 1.1 and
       1.2 alike.
     - minor
     - A resumed run is already offered when the ready state emits it. Where
       it is the section's last run and is taken in that cycle, the state
       goes straight to idle and ``iterator_idle`` is set on the same edge
       (P 4.6). The change is the patch ``eco/resumed_end.patch`` of
       release 1.3, which changes the next state of the state and idle
       registers only.
     - ``make iterator-idle`` (36 late idles on release 1.2, none with the
       fix), ``make iterator-end-review`` (1,133 late idles on release 1.2,
       none with the fix), and sign-off's bench check on the patched RTL (17 of 17
       items)
     - Fixed in release 1.3 (runs, record 21)
   * - J1
     - The I4 row still gave the finding as open once the fix was written.
     - note
     - The row gives the fix and its tests. P 4.6 needs no change, since
       the RTL now does what it says.
     - ``make iterator-idle`` and ``make iterator-end-review``, with their
       release targets
     - Fixed
   * - J2
     - The fix moves the schedule of the testbench, since an iterator goes
       idle and is granted earlier. In sign-off's runs ``test=window`` takes
       16,829 cycles against 16,757 and ``test=stray`` 39,973 against
       40,045, and ``test=release`` is unchanged at 63,363 (runs, records 20
       and 21). The goal rates are unchanged.
     - note
     - None needed. In ``test=window`` the fix first shows at cycle 1,432,
       where iterator 1 goes idle a cycle earlier after the resumed last run
       of a section. Its grant search then starts a cycle earlier, its
       checkpoint read goes ahead of that section's park write instead of
       behind it (P 5.1), and slot 1 is granted 2 cycles earlier, so its
       read request leaves at cycle 1,460 against 1,462. The transport model
       takes every latency, beat order and ``readreq_ready`` from one random
       stream, so every later draw differs. Slot 1's 42 one-byte round trips
       then take 907 cycles of latency against 859, and the testbench sees
       the group complete three 24-cycle polls of the completion register
       later (72 cycles). ``test=stray`` comes out three polls earlier in
       the same way. With each read's latency fixed by its request and the
       oldest beat always picked, a copy of the transport model gives equal
       totals for both RTLs (window 17,165, stray 39,677 cycles).
     - a cycle trace of grants, parks, wakes, window commands and transport
       draws on both RTLs (runs, record 22)
     - Traced, a legal change of schedule (P 4.4, 4.6, 5.1, 5.2)
   * - J3
     - Older than the fix. In shift mode with an iterator's gate closed,
       the open fine gates load the level bank, and ``step_stride`` keeps
       its old value until the next grant once ``scan_en`` falls.
     - note
     - None. A core reset follows every scan test, and ``step_stride``
       follows ``slot_stride`` at every clocked edge while the iterator is
       busy, before any step uses it.
     - the shift case of ``make iterator-end-review``, which resets the core
       after it
     - Accepted

   * - P1
     - The binding gate enables are the fine-grain ones (+99.2 ps at SS in
       release 1.2), not the regional ones (+459.0 ps). At 0.833 ns they
       come to about -68 ps, and an enable formed a cycle early would load a
       bank that must hold, since each fine-grain enable equals its bank's
       load condition.
     - serious
     - The faster grade is 1.1 GHz, where release 1.3's fine-grain enables
       keep +8.2 ps. The fine-grain enables are budgeted as their own class
       (P 8.7). A bank that missed would keep a per-flop load select, get a
       shorter tree below its gate, or lose its gate with its power counted.
       None misses in the 1.1 GHz layout.
     - the own gating check of both grades at SS and FF, by class, and the
       slack report by class (runs, record 22)
     - Fixed in release 1.4
   * - P2
     - With one RTL, the 1.0 GHz payload goal is met with no margin:
       2,097,152 bits in 4,125 cycles is 508.4 Gb/s, and 4,126 cycles gives
       508.3, a miss.
     - serious
     - Every RTL change made for timing keeps the cycle counts of the rate
       runs equal to release 1.3's at both periods, checked before layout.
       No RTL change was needed, and ``rtl/`` is release 1.3's RTL with its
       fix folded in, file for file.
     - the testbench's cycle counts at 1.0 and 0.909 ns against release
       1.3's, and ``make rate-spread`` at both periods (runs, record 22)
     - Fixed in release 1.4
   * - P3
     - ``reg_clk`` stays at 8 ns, so the transport model's draws at another
       period are a new draw. Release 1.2's rate goals times 1.2 asked
       610.0 Gb/s of a workload that release 1.3's RTL runs at 609.6 Gb/s at
       0.833 ns.
     - serious
     - The rate goals of the 1.1 GHz grade are release 1.3's RTL in the
       testbench at 0.909 ns: 558.5, 561.3, 560.7 and 449.3 Gb/s (P 8.7).
     - sign-off's goals of ``rndv_engine-1g1``, and ``make rate-spread`` at
       both periods
     - Fixed in release 1.4
   * - P4
     - The testbench fails below about 0.85 ns. ``test=release`` finds its
       last-wake sweep short, and ``test=resets`` stops with the
       simulator's scheduling error. Every run passes at 0.909 ns.
     - serious
     - The grade is 1.1 GHz. The limit is listed as a weakness of the
       testbench, to be fixed before a faster grade (P 8.7).
     - sign-off's testbench runs of ``rndv_engine-1g1`` in CI
     - Fixed for 1.1 GHz, the testbench's limit listed
   * - P5
     - A power goal of 59.5 mW times the clock ratio also scales the 24.0 mW
       assumed for the eight SRAMs, which does not depend on the clock.
     - minor
     - 24.0 + 35.5 x 1.1 = 63.05, so the goal is at most 63.0 mW.
     - sign-off's power goal of ``rndv_engine-1g1``
     - Fixed in release 1.4
   * - P6
     - Both grades' views carry the same names, and the integration notes
       gave one set of mean clock arrivals, so a parent balanced to one
       grade is wrong for the other.
     - minor
     - Each grade's views are written into a folder named for it, and the
       integration notes give the arrivals, budgets and timing model check
       of each grade.
     - the hand-off checks of both grades (abstract, timing model)
     - Fixed in release 1.4
   * - K1
     - Four metal-only mappings of I4 missed setup at SS by 73 to 126 ps,
       because the spare banks stood 20 to 50 um from the logic with xp33
       drives.
     - serious
     - Banks of x1 drives and up, with spare flops, are placed among the
       control flops of every region so that each lies within 12 um of one,
       a spacing derived from record 21's figures (P 11.2).
     - the own spare check on both grades, with its faulty case, and the
       spares' share of cells and power (runs, record 22)
     - Fixed in release 1.4
   * - K2
     - The run record of release 1.3 did not give the worst paths with their
       stages, the slack by unit before and after, the clock report by
       region and gate, or both layouts' pictures.
     - minor
     - Each grade's record gives them, as record 12 did.
     - runs, record 22
     - Fixed in release 1.4
   * - K3
     - Review note J2 was not traced, and ``eco/resumed_end.patch`` stayed
       out of ``rtl/``.
     - minor
     - J2 is traced (a legal change of schedule), and the patch is folded
       into ``rtl/``. Release 1.3 stays buildable from its commit, 217fbfe.
     - the J2 row, ``make iterator-idle`` and ``make iterator-end-review``
       with their release targets
     - Fixed in release 1.4
   * - K4
     - The review of I4 cited a bounded proof that was not in the repository
       and whose four assumptions were not recorded.
     - minor
     - The proof is a job of the repository with its one state condition,
       proved from reset and asserted in both iterator testbenches, and a
       mutant that it must refuse.
     - ``make iterator-idle-proof`` and ``-bad``, in CI
     - Fixed in release 1.4

   * - M1
     - With a completion of slot 5 queued and crossed, ``core_rst_n`` falls.
       STATUS bit 0 reads 1 at the next ``reg_clk`` edge, while the
       completion queue's register side is cleared only at the edge after. A
       COMPLETION read taken at that edge returned 0x80000005, set STATUS
       bit 1, and the entry was then discarded.
     - serious
     - ``csr_block`` qualifies the COMPLETION read value by ``core_down``, as
       the DROPPED read already is (``eco/m1_completion_read.patch`` of
       release 1.5, in ``rtl/`` from release 1.6).
     - the completion run, the extra bench of every configuration, with 2
       misses at each period on release 1.4 (``make
       completion-bench-release``)
     - Fixed in release 1.5, in ``rtl/`` from release 1.6
   * - M2
     - Eight POSTs of count 0 to slots 0 to 7 fill the completion queue. A
       POST of count 0 to slot 8 finishes and is offered while the queue is
       full, and ``slot_active[8]`` was cleared at the offer. A second POST
       to slot 8 was taken as a new message and slot 8 was reported twice,
       and with a count above 0 it also sent reads (I 6).
     - serious
     - ``message_control`` clears the offered slot when the queue accepts
       it (``eco/m2_slot_active_at_accept.patch`` of release 1.5, in ``rtl/``
       from release 1.6), and P 5.8 states it.
     - the completion run, with 9 misses at each period on release 1.4; the
       accept proof (``make completion-accept-proof`` and ``-bad``)
     - Fixed in release 1.5, in ``rtl/`` from release 1.6
   * - M3
     - P 3.5 read as if a last beat could not turn direct at the buffer's
       head with seven release entries reserved, which the RTL allows.
     - minor
     - P 3.5 states the rule as built: fewer than eight reserved before the
       turn.
     - reading of ``scatter.sv`` (``head_turn``)
     - Fixed in release 1.5
   * - M4
     - I 4.2 and I 9 said that a reply cannot find an unwritten tag entry,
       but a stray beat for a tag that was freed and allocated again reads
       the old entry until the new one is written.
     - minor
     - I 4.2, I 9 and the integration rules say that the rules exclude
       such beats and that the block then writes through the entry it
       finds, the previous read's until the new entry is written.
     - reading of ``tag_table.sv``
     - Fixed in release 1.5
   * - E1
     - With a frozen table of placement, tree, pins, pin order and outline,
       an ECO that adds cells beside the logic still passes, because
       placement refuses only a moved or removed start cell.
     - serious
     - A metal-only ECO would keep base layers and hold M1, M8, M9 and
       their vias. Each of three metal-only mappings missed setup at SS by
       272 to 383 ps, so release 1.5 adds new cells under a table without
       base layers, holds M8, M9, V7 and V8, and lists the metal-only miss.
       M1 cannot be held, since the new cells' pins take vias from M2.
     - the frozen check of both ECO configurations; the GDS layer
       comparison (``make eco-masks``); the metal-only miss, listed in
       release 1.5 (runs, record 23)
     - Release 1.5 not metal-only, listed; its ECO configurations left the
       head in release 1.6
   * - E2
     - Release 1.4 passes every testbench run at both periods with both
       defects in it, so an empty or wrong patch would pass.
     - serious
     - Directed cases of both defects in a new completion run of the
       patched testbench, failing on release 1.4 and passing on the patch;
       the completion check refuses a bit-31 read while STATUS bit 0 is
       set. Sign-off holds twelve bench runs at most, so the run is each
       ECO configuration's extra bench, counted in coverage and mutants.
     - the extra bench of every configuration, in CI at both periods;
       ``make completion-bench-release`` in CI
     - Fixed in release 1.5, in ``tb/`` from release 1.6
   * - E3
     - The ECO route could move a ``core_clk`` wire, and the frozen tree
       would still pass, since it compares only the tree's cells, places and
       sinks.
     - minor
     - The clock nets are fixed wiring while the changed nets are routed,
       and the rerouted check refuses a moved clock wire.
     - ``make eco-rerouted`` (0 clock nets rerouted in both grades) and
       ``eco-rerouted-clock-bad``; the own clock checks of both ECO layouts
     - Fixed in release 1.5
   * - V1
     - In the first ``reg_clk`` cycle of ``core_down``, STATUS reads 0x09
       with a completion queued and 0x05 with the command queue full, and
       CMD_SPACE reads 0, one edge before the queues are cleared.
     - minor
     - No change, since no access acts on it. I 7.1 states the one-cycle
       window.
     - the review's reset sweep
     - Stated in release 1.5
   * - V2
     - P 5.8 said that a slot becomes inactive when it is offered, which the
       M2 patch makes untrue.
     - minor
     - P 5.8 states the clear at the accept.
     - reading
     - Fixed in release 1.5
   * - V3
     - The M2 clear lands only because the offered slot's finished flag
       holds the ``slot_active`` gate open, which no comment stated. A
       mutant that drops the finished slots from the gate's enable loses the
       clear.
     - minor
     - The patch's comment states it, and the accept proof is a check of
       the repository with that mutant as its faulty case.
     - ``make completion-accept-proof`` and ``-bad``
     - Fixed in release 1.5
   * - V4
     - Neither defect shows in any existing testbench run: the full logs on
       release 1.4 and on the patches are identical.
     - minor
     - The completion run (E2).
     - ``make completion-bench-release``
     - Fixed in release 1.5
   * - V5
     - With ``+verilator+seed`` 8 or 10 instead of 7, the last resets run
       trips the RTL's own assertions in ``rndv_engine.sv`` and
       ``scatter.sv`` at 0.5 ns, before reset reaches them.
     - note
     - No change. The assertions are not guarded by reset, and the run is
       kept at seed 7.
     - none
     - Open, listed

   * - D1
     - The same netlist at 53% starting utilization needs the release core
       of 36,600 um2, and a core of 30,950 um2 at 53% leaves room for 30%
       fewer cells than the RTL synthesizes to. The plan exempted the
       compact derivative's figure without giving one, so its floorplan
       check would either fail or check nothing.
     - serious
     - The conflict is stated, and the compact starting utilization is the
       figure that its outline gives, held within one point of 62.2% by the
       floorplan check of its configuration. Release 1.4's 52.6% and the
       frozen netlist's 53.0% are told apart (P 11.1, P 16.1).
     - ``make check-floorplan GRADE=compact``, and ``make
       check-floorplan-compact-bad``, which refuses the 1.0 GHz placement
       on utilization and die area, both in CI
     - Fixed in release 1.6
   * - D2
     - A fallback to the smallest outline that closes would sign off a
       block that does not fit its 32,500 um2 slot, and an outline that
       passed global route but failed on the routed layout, for example on
       IR drop, was neither a miss nor closed.
     - serious
     - Each attempt is judged on its routed layout against every target.
       After three misses the 32,500 um2 goal stays, the miss is listed with
       its best routed figure and cause, and the derivative is released
       from its best routed database and marked as not signed off. The
       strap pitch is derived again from the first routed compact layout
       before its IR figure counts (P 12, P 16.3).
     - the ``die_area_um2`` goal of the compact configuration; runs,
       record 24
     - Fixed in release 1.6
   * - D3
     - Recovering all cell area with no cause in timing, hold or the spare
       rule strips taps, ties, scan flops, the clock tree and slew,
       capacitance and fanout buffers, so the scan, clock and electrical
       checks fail and the recovery is over-reported.
     - serious
     - A cell is kept when it serves setup, hold, slew, capacitance or
       fanout repair, scan, the clock targets, the spare rule or the kit's
       taps and ties. Only the rest may be recovered, reported by kind
       (P 16.2).
     - the area by kind of ``make measure-bands`` (plan, runs, record 24);
       sign-off's electrical, scan and clock checks
     - Fixed in release 1.6
   * - D4
     - The compact derivative's clock targets cited a section that holds
       none, and the per-iterator gates were left out of the insertion
       budget.
     - minor
     - P 16.3 cites P 8.2 and P 8.3 and the specification: insertion at
       most 350 ps to every flop and SRAM clock pin through every gate,
       skew 80 ps, clock-path transition 75 ps, and the report by region
       and gate.
     - the own clock checks and the clock report of the compact layout
     - Fixed in release 1.6
   * - D5
     - 164.6 x 197.5 um is 32,508.5 um2, over the cap, a 193.2 um core is
       715.6 rows, and the blocked gaps were left out of the density.
     - minor
     - The outline is on the grid under the cap: a core of 715 rows by
       2,969 sites (193.05 x 160.33 um) and a die of 164.65 x 197.37 um,
       32,496 um2. The band widths count the blocked gaps out of the free
       area (P 16.2).
     - the ``die_area_um2`` goal; the floorplan check's ``die_area`` item
     - Fixed in release 1.6
   * - N1
     - Release 1.5's three metal-only mappings were three placements of
       one logic mapping, 64 per-bit clears fed by a decoded accept. A
       change of another kind, such as offering a completion only when the
       queue can take it, was not tried.
     - minor
     - Record 23 and the account of release 1.5 say so. The metal-only miss
       belongs to release 1.5, whose ECO has left the head.
     - reading
     - Stated in release 1.6
   * - N2
     - The spare rule serves registers of at most 16 bits, and release
       1.5's fix landed on a 64-bit state vector. The plan did not say what
       the rule covers.
     - minor
     - P 11.2 states what the rule covers in each configuration.
     - the own spare check of each configuration
     - Stated in release 1.6
   * - N3
     - Release 1.5's worst 1.1 GHz path ran from ``readreq_ready`` through
       92.6 ps of hold buffers into the tag table's request queue.
     - minor
     - The input needed no hold delay. In release 1.4's layout of the grade
       every ``readreq_ready`` endpoint met hold by 14.1 ps or more, against
       the 3 ps margin, before the global-route stage's hold repair, and that
       repair, which also pads endpoints that pass narrowly, put 11 cells on
       the cone. In release 1.6 the same paths are about 13 ps longer, the
       worst end has 26.7 ps before the repair, and no hold cell lies on the
       cone. Repairing only missed endpoints would be a flow change, which
       the rebuilt grades do not make, so the padding stands for other
       endpoints and is listed.
     - the 559 cells and 203 endpoints of the cone in the rebuilt 1.1 GHz
       layout (runs, record 24)
     - Fixed by the rebuild; the padding listed
   * - N4
     - The README had grown to 252 lines of release history.
     - minor
     - The README holds the design, its picture, the table of targets
       against results for each configuration, what is closed and open with
       the commit of its figures, and the build table. The history of
       releases 1.0 to 1.5 is a record of its own in ``runs/``.
     - reading
     - Fixed in release 1.6
   * - N5
     - ``make signoff`` on a clean checkout of release 1.5, on another
       machine, stopped at the 1.0 GHz ECO's netlist comparison. The
       equivalence tool named 60 of the 71 changed registers in about 5 s,
       ran no SAT stage, left 40,796 points undecided and marked the list
       cut short. Two more runs gave 61 and 60.
     - serious
     - The default search stops at its first difference and names the rest
       from a diagnosis with a fixed share of the run time, so a loaded
       machine names fewer. The comparison now decides every compare point
       and fails with its reason on an undecided point, a list cut short or
       no list. Release 1.5's account says that its release target can stop
       there.
     - ``make eco-compare`` against release 1.4's RTL on the rebuilt
       1.0 GHz layout, the same 71 registers in three runs; a 1 s budget
       refused (runs, record 24)
     - Fixed in release 1.6

   * - W1
     - A POST with outer count 4,095 and 4,290,772,992 element bytes at two
       iterators starts section 1 at packed offset 0x7FD00400000. Its reads
       carried the remote base plus 0xFD00400000, the offset modulo 2^40,
       which are the bytes of outer element 253.
     - serious
     - The packed offset is carried in 44 bits through the POST split, the
       checkpoint, the iterator and the remote address sum, which holds
       every offset of the command ranges. run_done takes 24 bits, which hold
       the longest run (P 4.3, I 4.5).
     - ``test=packed_width`` at 1.0 and 0.909 ns, which fails on release
       1.6 (``make defect-bench-release``)
     - Fixed in release 1.7
   * - W2
     - With 16 reads of 4 KiB outstanding on an empty window, WINDOW
       0xFFFF0000 let the section send 176 more. Their 768 KiB of releases
       took the window to 2^32, kept as 0, and the peer's next message sent
       no read. WINDOW 0xFFFFFFFF left 0x0000FFFF.
     - serious
     - Every sum that adds released bytes to a window, in a copy, at a load,
       at a write-back and at a drain, saturates at 0xFFFFFFFF. The check
       and take still complete in one cycle (P 5.6, I 4.1).
     - ``test=window_limit`` at 1.0 and 0.909 ns, which fails on release
       1.6 (``make defect-bench-release``)
     - Fixed in release 1.7
   * - W3
     - One-beat reads back to back, with every release taken, saw
       ``reply_ready`` low for one cycle after every eight beats, 0.891
       beats a cycle. An entry is held over eight edges and the ready flop
       does not count a release that transfers at its own edge, so P 3.7's
       count of eight entries was one short.
     - serious
     - The ready flop counts an entry whose release transfers at its own
       edge as free, so the release queue's eight entries keep
       ``reply_ready`` high at one last beat a cycle (P 3.5 to 3.7). The
       reply path's latency is unchanged.
     - ``test=last_beats`` at 1.0 and 0.909 ns, which fails on release
       1.6 (``make defect-bench-release``)
     - Fixed in release 1.7 with a ninth entry, and in release 1.8 as
       stated
   * - W4
     - The proof that ``slot_active`` clears at every completion accept ran
       on Yices, although its model holds the 64-bit subtraction of the slot
       round-robin mask, and its time-out only Yices met.
     - minor
     - The induction runs on the SMT engine with Z3, and the tasks that must
       fail with a trace on ABC's PDR with Z3 replaying the trace, each with
       a time-out of 1,800 s against about 17 minutes. They run in ``make
       signoff`` (P 14.1).
     - ``make completion-accept-proof`` and ``completion-accept-proof-bad``
     - Fixed in release 1.7

The pin density in the budget table of the plan was also corrected. The four
west-edge buses take 1,638 pins, which are placed over 169.7 um of the
210.06 um edge at 9.6 pins a micron (P 11.4).
