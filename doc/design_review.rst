=========================
rndv_engine Design Review
=========================

The architecture plan was reviewed before design work by working concrete
cases through it, and each finding below was shown with its failing case.
Findings R1 to R13 come from that review and S1 to S5 from a second review of
the interfaces and the window pipeline. In the table, P refers to the sections
of the rndv_engine Plan and Specification and I to those of the rndv_engine
Interface Specification. The names of testbench runs are provisional until
the testbench is complete, and they are marked so.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 20 14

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
     - Two credits are reserved at acceptance, and the spare is released at
       edge 2 when the beat stays in one line. On a split the stages behind
       hold one cycle, ``reply_ready`` is low, and a skid register takes the
       beat in flight. The host grants at least two credits (P 3.2, P 3.3, I
       3.2).
     - ``test=crossing`` (provisional), assertion that writes do not outnumber
       credits, reply protocol model
     - Fixed in the plan, test pending
   * - R2
     - With no credits, beat A of a tag went to the reply buffer. A returned
       credit let the tag's last beat B pass A, the tag was freed and reused,
       the message completed early, and A was later written through the new
       read's entry.
     - serious
     - While the buffer holds a beat, accepted beats go behind it and returned
       credits serve its head first. Drain cycles follow the credit count of
       the previous edge, and ``reply_ready`` is low in them (P 3.4).
     - ``test=credits`` (provisional), reply protocol model (order of release)
     - Fixed in the plan, test pending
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
     - ``test=reset_reg`` and ``test=reset_core`` (provisional), each reset
       alone in mid-traffic, in each cycle of a crossing transfer, and an
       access in the first cycle after it
     - Fixed in the plan, test pending
   * - R4
     - A core reset with reads outstanding freed all tags but kept the old tag
       entries. A late beat was written through a stale entry, and freed its
       tag early if the tag had been sent again. ``u_window`` was not reset, so
       a peer's window leaked to zero.
     - serious
     - A beat whose tag is free is dropped and counted. The transport is reset
       with the core. A core reset walks ``u_window`` back to DEFAULT_WINDOW,
       and the ports stay closed until the walk ends (P 3.5, P 9.1, I 8).
     - ``test=stray`` and ``test=reset_core`` (provisional), stray beats after
       a core reset during outstanding reads, all windows checked after the
       reset
     - Fixed in the plan, test pending
   * - R5
     - Gate enables came from state behind the gates, so the gates stayed
       closed in reset and the gated flops never saw it. The first beat after
       an idle period and credit pulses during it met closed gates and were
       lost, and ``reply_ready`` stayed low for good.
     - serious
     - The gates are forced open during reset. The reply input and skid
       registers, the descriptor response register and the credit counter are
       ungated, about 8% of the flops. The scatter enable includes
       ``reply_valid`` and ``reply_ready`` (P 8.3).
     - four-state simulation after reset, ``test=credits`` (provisional) with a
       beat and credit pulses in the first cycle after an idle period
     - Fixed in the plan, test pending
   * - R6
     - A window of 2 KiB against a 4 KiB read did not open, because no read was
       outstanding to refill it. A section that parked after two of four reads
       saved an iterator state past the run, so 8 KiB was not read and the
       message completed without it.
     - serious
     - Reads are cut at the smallest of 4 KiB, the rest of the run and the open
       window. A section parks only on a zero window and saves the first
       unissued byte held by the request generator. A release or a WINDOW
       command wakes it (P 5.1, P 5.4).
     - ``test=windows`` (provisional), windows of 0, 1 byte, 2 KiB and 4 KiB -
       1 and a park in mid-run, all bytes of the message checked
     - Fixed in the plan, test pending
   * - R7
     - Each release for a parked peer needed a read, an add and a write on the
       single-ported ``u_window``. Two last beats in consecutive cycles
       collided, and 256 bytes of window were lost each time until the peer's
       messages hung.
     - serious
     - One shared flop copy holds the window of each active peer and is written
       back when its last user leaves. Releases for other peers go through a
       merging queue, and queued amounts are added into a copy when it is
       loaded (P 5.3).
     - window pipeline model, ``test=release`` (provisional) with back-to-back
       releases to a parked peer and a resume in the same cycle
     - Fixed in the plan, test pending
   * - R8
     - Descriptor responses have no ready. Two responses in consecutive cycles
       needed four writes in two cycles on the single-ported 128-bit store, so
       descriptor words were lost and data went to wrong host addresses.
     - serious
     - Responses land in a FIFO of 256-bit entries, a request is sent only
       against a free entry, and the FIFO drains two words an entry, ahead of
       iterator reads when it is full (P 4.5).
     - ``test=descload`` (provisional), back-to-back responses while iterators
       walk
     - Fixed in the plan, test pending
   * - R9
     - Each message went to one iterator. A four-level layout that carries on
       each run then gave 256 bytes per 8 cycles, 32 bytes a cycle against 56
       needed, while the second iterator was idle.
     - serious
     - Each message is split into N sections at the POST, one checkpoint each,
       so all iterators can work on one message (P 4.3, P 6).
     - ``test=workload`` (provisional) on one message of 256-byte blocks in a
       four-level layout, against the payload goal of 400 Gb/s
     - Fixed in the plan, test pending
   * - R10
     - Choosing ``NUM_ITERATORS`` only to come nearest 50,000 cells could
       choose 1, which gives 32 of the 56 bytes a cycle needed at 256-byte
       blocks.
     - serious
     - The parameter is set within 2 to 4. If 2 already exceeds the estimate,
       the planned size is corrected. Further iterators raise the rate for
       small blocks, so they serve the function (P 1.2).
     - cell count at the first synthesis and the workload run at the chosen
       value, in the run records
     - Fixed in the plan, cell count pending
   * - R11
     - Enable flops placed beside their gates and clocked early would sit about
       140 ps ahead of the leaves, over the 80 ps skew limit.
     - minor
     - The enable flops are balanced with the leaves, and the enable path is
       budgeted with the delay below the gate and the gate setup (P 8.4).
     - report of insertion delay and skew for each region and gate (project
       script), gating checks at SS and FF
     - Fixed in the plan, report pending
   * - R12
     - Column A holds 177.6 um of macros in a 193 um core, so the kit's default
       10 um halo does not fit.
     - minor
     - Halos of 2 um on the north and south faces in column A, and the gaps
       between macros are blocked for placement (P 11.3).
     - floorplan check in CI (macro positions, orientations, keep-outs)
     - Fixed in the plan, check pending
   * - R13
     - The 500 ps output budget of ``hostwr_*`` caps the insertion delay at the
       far-west output flops near 330 ps, and 150 um of trunk from the east
       entry costs more than the 90 ps first budgeted.
     - minor
     - The trunk runs on M6 and M7 with a wide rule, budgeted at 130 ps. The
       scatter gate stands beside the host write registers, and the insertion
       delay of the output flops is reported for each gate (P 8.2).
     - insertion delay report (project script), output port budgets in sign-off
       timing
     - Fixed in the plan, report pending
   * - S1
     - A section decided to park on a zero window in the cycle in which the
       last outstanding read of its peer was released. The wake found no parked
       section, no later release could come, and the section stayed parked, so
       the message did not complete.
     - serious
     - When a section becomes parked, its peer's window is tested again, using
       the copy after this cycle's release and any wake seen since the park
       decision. A window above zero sends the section straight back to the
       ready set (P 5.4).
     - window pipeline model (wake of parked sections), ``test=windows``
       (provisional) with a release while a section parks
     - Fixed in the plan, test pending
   * - S2
     - A copy load for a peer read ``u_window`` while a drain for the same peer
       was between its read and its write. The drain's sum was then overwritten
       by the copy's write-back, so the release was lost, or counted twice
       where the queued amount was also merged at the load.
     - serious
     - A load waits while a drain for the same peer is between its read and its
       write, and a release that arrives during a load or a write-back is
       counted once (P 5.3).
     - window pipeline model (conservation of window), ``test=release``
       (provisional) with a load during a drain
     - Fixed in the plan, test pending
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
     - ``test=reset_core`` (provisional), with a descriptor source model that
       keeps the rule
     - Integration rule in the plan, test pending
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
     - ``test=reset_core`` (provisional), with a host model that keeps the rule
     - Integration rule in the plan, test pending
   * - S5
     - The read request did not say where the read's first byte falls in a host
       line, so the transport could not split beats at host lines. With an
       unaligned destination most beats crossed a line and took two cycles of
       the scatter path, 0.5 beats a cycle against 0.88 needed.
     - serious
     - Bits 99:94 of ``readreq_data`` carry host address bits 5:0 of the read's
       first byte, and the transport splits beats at the lines that they give
       (I 4.1, I 4.2).
     - ``test=reorder`` and ``test=workload`` (provisional), with a transport
       model that splits by the field and destinations that are not line-
       aligned
     - Fixed in the plan, test pending

The pin density in the budget table of the plan was also corrected. The four
west-edge buses take 1,638 pins in 170 um of the 193 um edge, about 9.6 pins a
micron (P 11.4).
