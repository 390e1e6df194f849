=========================================================
Run 25: release 1.7, three RTL fixes and the proof engine
=========================================================

Release 1.7 mends three faults of release 1.6's RTL against the Interface
Specification and the requirements, moves the completion accept proof off
Yices, and builds the three configurations again from synthesis with no
change of floorplan, constraints or flow (review findings W1 to W4). The
RTL and testbench of every figure below are those of commit 52627cc, whose
RTL equals that of 4223f64. The sign-off figures come from the runs named
in section 6.

1 The faults and their cases
============================

Each fault is shown by a directed case on release 1.6's RTL, taken from
ae98f1a, and each case is now a run of the testbench (Plan, section 14.1). ``make defect-bench-release`` runs the three
on release 1.6 with ``tb/``, and each fails at both periods with its own
errors alone:

.. code-block:: text

   defect-bench-release: release 1.6 at 1.0 ns: BENCH FAIL (1 errors), each expected, ... packed_width:
     4095 outer elements of 4290772992 bytes, reads from packed offsets 0x0 (108 reads) and 0xfd00400000 (93 reads)
   defect-bench-release: release 1.6 at 1.0 ns: BENCH FAIL (6 errors), each expected, ... window_limit:
     after WINDOW 0xffff0000, 0xffffffff and 0xffffffff and the release of 192, 192 and 1025 reads,
     messages of 262144, 262144 and 2097152 bytes with their replies held sent 0, 65535 and 2097151 bytes
   defect-bench-release: release 1.6 at 1.0 ns: BENCH FAIL (1 errors), each expected, ... last_beats:
     400 beats flagged last taken in 449 cycles from the first, 0.891 beats a cycle, reply_ready low in 49 cycles

On ``rtl/`` (``make defect-bench``) each passes at 1.0 and 0.909 ns: the
sections' reads start at 0x0 and 0x7FD00400000, the three messages send
262,144, 262,144 and 2,097,152 bytes, and 400 last beats take 400 cycles
with ``reply_ready`` never low. Three of ``window_limit``'s six errors on
release 1.6 come from the bench's existing read check, which sees reads cut
to 4,095 bytes by the wrapped window against a window of 0xFFFFFFFF.

1.1 Packed offset (W1)
----------------------

The packed offset was 40 bits from the POST split through the checkpoint
to the iterator's remote sum, so the reads of section 1 of a POST of 4,095
outer elements of 4,290,772,992 bytes carried remote base + 0xFD00400000,
the bytes of outer element 253. The checkpoint now keeps run_done in bits
83:60 and the packed offset in bits 127:84, and the POST split's product and
section sums take 44 bits in halves of 22. The iterator and request
generator unit testbenches build their checkpoints from the package widths,
and pass as before, with release 1.2's iterator still failing with 36 and
1,133 late idles. Their offsets are too small to reach the new bits, which
only ``test=packed_width`` covers.

1.2 Window sums (W2)
--------------------

The five sums of ``flow_control`` that add released bytes to a window were
32 bits without carry. They now saturate at 0xFFFFFFFF. ``test=window_limit``
reaches two of them from the ports, the copy sum and the drain sum, which
scratch copies with one sum wrapping again showed. ``make window-sums``
drives ``flow_control`` alone, sets up each sum's cycle on purpose and
checks it through ``copy_window`` or a load of the window:

.. code-block:: text

   PASS window_sums: 50 checks, 12 take sums, 8 copy sums, 8 load sums, 4 write-back sums and 4 drain sums,
     13 of them cut at the top, in 911 cycles
   window-sums-bad: the take mutant failed at 2 take sum checks and nowhere else
   window-sums-bad: the copy mutant failed at 5 copy sum checks and nowhere else
   window-sums-bad: the load mutant failed at 2 load sum checks and nowhere else
   window-sums-bad: the write_back mutant failed at 2 write-back sum checks and nowhere else
   window-sums-bad: the drain mutant failed at 2 drain sum checks and nowhere else

Release 1.6's unit fails it at all five sums (13 misses). The take, load and
write-back cases rest on ``flow_control``'s present cycle timing, and a
shift would turn them into copy sums, which only their mutants would show.
The take sum keeps its place beside the other sum, selected by the late
take, and no take path is among the worst of any configuration. The drain
sum, a 32-bit add and the saturation in one cycle, is the compact
derivative's worst setup path (section 5).

1.3 Release entries (W3)
------------------------

A last beat holds its release entry from its acceptance at edge 0 to its
release's transfer at edge 7, and the ``reply_ready`` flop does not count a
transfer at its own edge, so with eight entries it counted eight after
every eighth one-beat read and fell. The queue now has nine entries, and the
turn, drain and ready rules count against nine. The reply path's latency of
5 edges is checked in every run and unchanged. Counting the transfer at the
same edge would have kept eight entries, but it puts ``flow_control``'s
release routing into the drain and turn decisions as well as the ready
flop, so the ninth entry was chosen.

2 The accept proof (W4)
=======================

The proof's model holds the 64-bit subtraction of the slot round-robin
mask, and all three tasks ran on Yices with a 120 s time-out. Each task was
run on the two engines that the requirements allow, on the RTL with the
44-bit split, with the machine's load average at 9 to 18:

=============================  ==========================  ==========================
Task, unit                     smtbmc with Z3              abc pdr, Z3 for traces
=============================  ==========================  ==========================
accept, ``rtl/``               PASS, 563 s                 PASS, 1,077 s
reach, ``rtl/``                at step 50 after 2,400 s,   fails at
                               stopped                     ``accept_after_wait``, step
                                                           51, 798 s
trace, release 1.4's unit      at step 19 after 2,400 s,   fails at ``held_active``,
                               stopped                     step 50, 838 s
trace, mutant                  not run                     fails, 887 s
=============================  ==========================  ==========================

The accept task runs on Z3, and trace and reach in prove mode on PDR, with
reach as the assertion that no held-back offer is accepted. PDR's trace
ends where the search met a failed assertion, so the faulty units' traces
are replayed from reset on Z3 and their first failing step judged: the
mutant's trace ended at ``accept_clear`` step 51 and fails first at
``accept_gate`` step 50. The two targets, run before the release run,
gave:

.. code-block:: text

   completion-accept-proof: accept PASS
   completion-accept-proof: reach PASS
   completion-accept-proof: accept_after_wait at step 51
   completion-accept-proof-bad: release failed as expected at held_active step 50
   completion-accept-proof-bad: mutant failed as expected at accept_gate step 50

The targets took 1,005 s and 809 s, against a time-out of 1,800 s a task,
and a time-out of 20 s failed both with no status. CI has no room for them,
so ``make signoff`` runs them beside the builds and reads their verdicts
after the sign-off runs.

3 Layouts
=========

``make route handoff`` built each configuration from synthesis with the
release 1.6 settings. On the flow's own timer:

=================================  ===============  ===============  ===============
Figure, the flow's own timing      1.0 GHz          1.1 GHz          compact
=================================  ===============  ===============  ===============
global route, setup, func, SS      +27.9 ps         +14.1 ps         +21.2 ps
routed, setup, func, SS            +36.7 ps         +21.3 ps         +28.8 ps
routed, hold, func, FF             +15.0 ps         +17.0 ps         +13.8 ps
=================================  ===============  ===============  ===============

At sign-off, against release 1.6's record runs (run 24), each configuration
of release 1.7 gives the figures below. The own checks ran on the same
layouts.

=========================================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                                     1.6, 1.0 GHz     1.7, 1.0 GHz     1.6, 1.1 GHz     1.7, 1.1 GHz     1.6, compact     1.7, compact
=========================================  ===============  ===============  ===============  ===============  ===============  ===============
setup slack, func, SS (ps)                 +32.3            +45.5            +36.7            +33.0            +78.2            +36.5
hold slack, func, SS / FF (ps)             +35.7 / +13.9    +32.2 / +14.0    +38.0 / +13.0    +39.7 / +16.1    +35.1 / +15.3    +33.4 / +11.7
setup slack, shift, SS (ps)                +397.1           +484.6           +378.2           +264.3           +433.5           +513.5
hold slack, shift, FF (ps)                 +13.9            +14.0            +12.1            +15.7            +14.3            +10.5
power on the workload, TT (mW)             48.7364          49.2408          51.1166          50.5012          48.4810          48.5074
synthesized and placed cells               70,081, 88,620   70,295, 90,297   70,060, 89,028   70,557, 89,249   70,081, 90,112   70,295, 90,481
cell area (um2)                            12,710           12,899           12,758           12,757           12,877           12,880
wire length (um)                           624,513          636,570          618,798          629,598          611,331          623,129
``core_clk`` insertion, func, SS (ps)      319.6            329.0            325.2            324.4            333.4            319.4
``core_clk`` skew, SS / FF (ps)            49.3 / 38.2      45.7 / 36.2      49.3 / 33.6      47.7 / 34.0      47.4 / 39.2      53.5 / 34.1
clock-path transition, SS (ps)             62.0             58.9             67.0             64.0             60.0             58.6
gate enables, setup SS / hold FF (ps)      +143.4 / +69.2   +143.4 / +93.7   +122.5 / +67.5   +83.3 / +88.3    +173.5 / +70.1   +116.8 / +92.6
SLVT cells                                 7.2%             7.9%             8.6%             8.3%             10.8%            6.9%
reset to handshake outputs (ps)            392.4            392.2            324.7            335.7            357.0            382.3
timing models against the flat block (ps)  1.617            0.525            0.770            4.163            1.631            0.452
=========================================  ===============  ===============  ===============  ===============  ===============  ===============

Every configuration meets every target of the specification. The 1.0 GHz
grade gains 13.2 ps of setup slack at SS, and the compact derivative loses
41.7 ps on the drain sum of W2 (section 5). The 1.1 GHz grade's timing model
check passes at 4.163 ps against its tolerance of 5.0 ps, where release
1.6's gave 0.770 ps. The figure is the reply group's setup at SS in
functional mode, 63.311 ps flat and 67.474 ps in the model, so the model is
optimistic there by 4.2 ps, and its cause was not traced. The ninth
release entry and the wider packed offset take the ``core_clk`` flops from
18,047 to 18,101, and the gated share stays at 92.0%.

4 Rates and cycle counts
========================

The ninth release entry changes the cycles in which ``reply_ready`` falls,
and with them the transport model's random draws. ``make bench-cycles`` ran
every bench run and the completion run on release 1.6 from its commit and
on ``tb/`` with ``rtl/`` at both periods. All 26 pairs pass, and the counts
that differ are listed below.

================  ========  ============  ============
Run               Period    Release 1.6   ``rtl/``
================  ========  ============  ============
``test=types``    1.0 ns    132,741       132,813
``test=types``    0.909 ns  134,061       133,929
``test=stray``    1.0 ns    39,973        39,997
================  ========  ============  ============

The other 23 pairs, among them ``test=workload`` (4,125 and 4,131 cycles)
and the completion run, keep their counts. The target was seen to fail with
the ``packed_width`` run in place of the completion run, which fails on
release 1.6.

Over 500 seeds of ``test=types`` (``make rate-spread``, now against release
1.6's RTL) the single-section rates have equal means on both RTLs, with
differences of 0.00 to 0.03 Gb/s and a spread of 0.1 to 0.45 Gb/s from seed
to seed:

.. code-block:: text

   test=types at a core_clk period of 1.0 ns over seeds 1 to 500, 500 runs for each design
     figure (Gb/s)                          design           mean     sd     min     max  seed 1     goal met
     single_section_vector_gbps             release-1.6    510.17   0.18   509.6   510.5   510.2   455 of 500
     single_section_vector_gbps             rtl/           510.17   0.17   509.6   510.5   510.3   455 of 500
     single_section_indexed_gbps            release-1.6    509.73   0.20   509.1   510.3   510.0   474 of 500
     single_section_indexed_gbps            rtl/           509.73   0.20   509.2   510.2   510.0   471 of 500
     single_section_vector_unaligned_gbps   release-1.6    408.44   0.11   408.0   408.7   408.5   497 of 500
     single_section_vector_unaligned_gbps   rtl/           408.44   0.11   408.0   408.7   408.3   496 of 500
   test=types at a core_clk period of 0.909 ns over seeds 1 to 500, 500 runs for each design
     single_section_vector_gbps             release-1.6    561.25   0.20   560.6   561.6   561.3   263 of 500
     single_section_vector_gbps             rtl/           561.25   0.18   560.7   561.6   561.2   258 of 500
     single_section_indexed_gbps            release-1.6    560.78   0.21   560.1   561.3   560.7   384 of 500
     single_section_indexed_gbps            rtl/           560.77   0.21   560.2   561.3   561.0   377 of 500
     single_section_vector_unaligned_gbps   release-1.6    449.33   0.11   448.9   449.6   449.3   404 of 500
     single_section_vector_unaligned_gbps   rtl/           449.32   0.13   448.9   449.6   449.3   368 of 500

The leaf and four-level indexed layouts also keep their means (510.03 and
510.04, 506.73 and 506.72 Gb/s at 1.0 ns). The 128-byte layouts are not
among the figures that the target reads, and at seed 1 the one-section
layout gives 335.5 Gb/s against 336.7 at 1.0 ns and 368.8 against 370.2 at
0.909 ns, where the iterator sets its rate at 3 cycles a run (Plan, section
6.2), while the two-section layout gives 506.7 against 505.7 and 557.7
against 556.8.

At seed 1, which sign-off's goals read, the 1.1 GHz grade's vector layout
gives 561.2 Gb/s against its goal of at least 561.3. Release 1.6 met the
goal on 263 of the 500 seeds and ``rtl/`` meets it on 258, so the goal sits
at the seeds' mean. That goal is the only one missed, and it stands in
``signoff/pending``.

5 Worst paths
=============

The worst path of each mode and configuration at sign-off:

.. code-block:: text

   1.0 GHz  setup func SS   +45.5 ps  u_message_control.post_carry_low[22] -> post_carry_high[21]
            hold  func FF   +14.0 ps  u_scatter.s1_data[421] -> u_scatter.s2_data[461]
            setup shift SS +484.6 ps  core_rst_n -> u_descriptor_fetch.u_response_gate/u_icg
   1.1 GHz  setup func SS   +33.0 ps  gen_iterator[1].u_layout_iterator.slot_index[3][2] -> request_address[7]
            hold  func FF   +16.1 ps  u_message_control.grant_checkpoint_q[63] -> u_request_generator.take_left[13]
            hold  shift FF  +15.7 ps  descrsp_data[18] -> u_descriptor_fetch.response_data[18]
   compact  setup func SS   +36.5 ps  u_flow_control.drain_amount[0] -> u_flow_control.window_wdata[28]
            hold  func FF   +11.7 ps  u_descriptor_fetch.fifo_entry[3][2] -> response_data[96]
            hold  shift FF  +10.5 ps  descrsp_data[82] -> u_descriptor_fetch.response_data[82]

The 1.0 GHz grade's worst path is the upper half of the POST split's
section sum, now 22 bits a cycle, through nine full adders. The compact
derivative's is the drain sum with its saturation, 43 cells deep, where
release 1.6's was ``readreq_ready`` through two hold buffers at +78.2 ps.
The entry's amount is captured two cycles ahead of the sum, but the word
read from ``u_window`` is registered at the edge before it, so the sum has
one cycle. The 1.1 GHz grade's worst path is the iterator's prefetch
address, as in release 1.6.

6 Sign-off
==========

The 1.0 GHz grade's record run, on the builds of 52627cc's sources, gave
SIGNOFF PASS with 29 checks passed and frozen, antenna, rebuilt, levels and
record not applicable, and wrote its figures to ``runs/signoff.csv``. Its
goals check passed 8 of 8 and its faults check 15 of 15. The other two
configurations renewed the figures of their slack, power, placement and
routing checks there, so that the record check compares each run with its
own layout.

``make signoff`` on a clean checkout of 060ed9f built the three
configurations side by side from synthesis to GDS with their hand-off views,
and ran the accept proof and its faulty units beside them. Its layouts equal
those of the record runs: the final DEF of the 1.0 GHz grade and the clock
reports of all three are identical. It then started the three sign-off runs
side by side with five threads each. About 18 minutes in, the machine's 47
GB ran out and the kernel ended the 1.0 GHz grade's run. The other two went
on, and reached 42 GB at their peak with the 1.0 GHz grade's own checks
beside them:

.. code-block:: text

   FAIL  goals        8 of 9 items passed, 0 s
           fail bench_single_section_vector_gbps: 561.2 (at least 561.3) [open: ...]
   PASS  faults       15 of 15 items passed, 869 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL rndv_engine-1g1 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       15 of 15 items passed, 829 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rndv_engine-compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 1.1 GHz grade's one failed item is its pending goal, which a run with
the release bars does not accept. Its IR drop is 1.50% on ``VDD`` and 1.58%
on ``VSS``, and the compact derivative's 1.00% and 1.06%.
The own checks passed on all three layouts (``signoff-grade-compact: status
0``), among them the 1.0 GHz grade's, which ran after its sign-off run was
ended. The 1.0 GHz grade's sign-off run was then repeated alone in the same
checkout with ``make signoff-run SIGNOFF_CORES=4``, beside the end of the
1.1 GHz grade's run, in 95 min 14 s:

.. code-block:: text

   SIGNOFF PASS rndv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The proofs ran beside the builds and their verdicts were read after the
sign-off runs:

.. code-block:: text

   completion-accept-proof: accept PASS
   completion-accept-proof: reach PASS
   completion-accept-proof: accept_after_wait at step 51
   completion-accept-proof-bad: release failed as expected at held_active step 50
   completion-accept-proof-bad: mutant failed as expected at accept_gate step 50

``make signoff`` ended with an error, from the 1.1 GHz grade's goal and the
ended run, after 1 h 41 min 37 s.

``make signoff`` now runs its sign-off runs one at a time
(``SIGNOFF_PARALLEL``). CI passed on a fresh clone of f8d23be with an empty
environment in 34 min 44 s, beside the release run's builds and proofs, and
on 899251c in 32 min 45 s, beside the repeated run.

7 Not checked
=============

``test=packed_width`` runs at two iterators only, since the bench's
iterator count is fixed, and looks at the reads near each section's start,
so no carry across a multiple of 2^40 inside a section is run.
``test=last_beats`` runs one peer with its window open. The three unit
testbenches of the iterator do not reach the new checkpoint bits. The reach
task's step is the length of PDR's trace, which need not be the shortest,
and the proof targets were each run twice at most before the release run.
The seed-1 rate goals, set at release 1.3's figures, sit at the mean of the
seeds and move with any change of schedule.
