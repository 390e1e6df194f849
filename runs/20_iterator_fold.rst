=================================================
Run 20: folded iterator sweep, release 1.2 closed
=================================================

Release 1.2 as built in run 17 missed its two single-section rate goals,
509.7 and 509.3 Gb/s against 510.0 and 509.5. Run 19 traced the lost cycles
to the first read's round trip, whose expected length falls only when the
first reads are issued sooner, and found the iterator issuing one run every 3
cycles on the vector layout and every 4 on the indexed one. This record
covers the RTL change that shortens the iterator's carry, the checks of it,
the layout rebuilt from it and its sign-off.

1 Cause
=======

The trace of ``make reply-loss`` on release 1.2 showed the first reads of
the vector layout at cycles 0, 2, 5, 8 and so on, each a run of the
iterator, and those of the indexed layout 4 cycles apart. A carry into level
1 of the vector layout swept levels 2 and 3 one cycle each, although both are
plain vectors of count 1 whose element 0 adds nothing to the address. A step
of the indexed level 2 waited for its next displacement, which was asked for
only once the level was due to step. A model of the transport (latencies of
16 to 40 cycles, one beat a cycle, 2,000 reads of four beats) gave the loss
against the issue pitch below, which matches the measured loss of about 35
cycles at a pitch of 3.

=============  ===================================
Issue pitch    Lost cycles of 8,000, model mean
=============  ===================================
4              45.8
3              34.5
2              31.1
1              27.8
=============  ===================================

2 Change
========

Two changes to ``layout_iterator`` (commits 53d4cf6 and ea5d44d, Plan 4.7):

- A carry updates the levels inside the carried one in the same cycle once
  no indexed level lies inside, each at element 0 with the carried level's
  new address. A carry over plain levels then gives the next run in the next
  cycle.
- An outer indexed level asks for its next element's displacement in the
  cycle after it takes an element, unless it holds it already, so it is in
  place two cycles later.

No flop or clock gate was added. The address gates of the levels also open
for a fold.

3 Checks
========

The testbench passed all 17 runs, and the rates over 500 transport seeds of
``test=types`` (``make rate-spread RATE_BASE=c0d3ef9`` on the RTL of
ea5d44d, 8 min 46 s at 4 threads) rose as below. Every seed passed the
testbench, and the RTL of 53d4cf6 gave the same table.

.. code-block:: text

     figure (Gb/s)                          design         mean     sd     min     max  seed 1     goal met
     single_section_vector_gbps             c0d3ef9      509.77   0.19   509.3   510.3   509.7    92 of 500
     single_section_vector_gbps             rtl/         510.17   0.18   509.6   510.5   510.2   455 of 500
     single_section_indexed_gbps            c0d3ef9      509.31   0.14   508.8   509.6   509.3    98 of 500
     single_section_indexed_gbps            rtl/         509.73   0.20   509.1   510.3   510.0   474 of 500
     single_section_four_indexed_gbps       c0d3ef9      505.08   0.21   504.3   505.4   505.3
     single_section_four_indexed_gbps       rtl/         506.73   0.40   505.4   507.9   506.4
     single_section_vector_unaligned_gbps   c0d3ef9      408.26   0.15   407.8   408.6   408.5   379 of 500
     single_section_vector_unaligned_gbps   rtl/         408.44   0.11   408.0   408.7   408.5   497 of 500

The goals stay release 1.1's seed-1 figures, and the new RTL meets them on
91% and 95% of the seeds. ``make reply-loss`` now charges the vector layout
6 cycles of fill and 22 of the first round trip, with no idle transport.

Sign-off's mutation check left a new survivor: the prefetch of an outer
displacement while the inner levels are updated, stuck off. The lead fetch
does most of its work now, and the locked testbench never loses a lead
request. ``make iterator-prefetch`` (in CI) drives the iterator alone from a
model of the type store and checks every run against a reference walk and
each carry against its cycles: 4 cycles where the leaf's index word changes
at each carry into an indexed level 1, 1 cycle for a vector level over plain
levels, and 3 cycles after the first for an indexed level over plain levels.
``make iterator-prefetch-bad`` runs it on three mutants, which it refuses
with 20, 60 and 38 misses: the survivor, a sweep that never folds, and no
lead fetch.

A review of the change by a reader of the plan and the RTL found no
functional fault. Its random testbench compared 1,526,137 runs of 40 seeds
of random layouts, stalls, refused reads and flushes with a reference walk,
and a copy of the RTL without the level gates in lockstep, with no
difference. The equivalence checker, given the unit's gates as enables,
proved the gated iterator equal to the same RTL with its address, index,
run-state and multiplier gates replaced by the plain clock, and refused a
copy without the fold term in the address gate enable. The review's random
testbench and proof jobs are not part of the repository. The review also
found the following.

- The lead fetch asks again for a displacement that the level already holds,
  so an indexed level of count 2 reads its element 1 at every outer carry
  (105 store reads against 6 on one layout). The fix is one term, the
  check that the prefetch during the sweep already makes (section 5).
- Plan 4.7 did not describe the fold from an indexed level that the sweep
  reaches, nor the lead's precedence. Both are now described.
- A section whose only run is resumed with run_done other than 0 leaves its
  iterator idle one cycle later than Plan 4.6 says. This is older than the
  change and is listed as open.

The unit proof of ``make gating-equivalence`` still runs on the gated RTL of
09a9658. On this RTL ``layout_iterator`` is no longer equivalent to release
1.1's (the first difference is at ``run_checkpoint[0]``), as a change of the
run timing must give.

4 Hand-off constraints
======================

The first build of this RTL failed the timing model check: the hand-off
constraints gave ``reply_ready`` 292.161 ps of setup slack at FF against
288.305 ps with the mode's own. The port's worst path was now the reset's
maximum delay, which has no reconvergence credit, and the hand-off script
took the credit from that path, so the clocked path lost 10.3 ps. The script
now takes the credit from the worst clocked path, and the check compares
each data group over clocked paths and shows the reset group only (commit
41ea436). The check passes with 48 group slacks.
5 Clock tree estimate
=====================

The review's fix of the re-read (commit 0d00f7f) gave a layout whose latest
sink came at 353.5 ps at SS against the 350 ps limit, because the tree
builder clocked both per-iterator gates 10 ps later than on the layout of
53d4cf6. Two changes of the flow were tried on it and taken back.

==============================================  ==============  ==================
Tree                                            Latest sink     Then latest
==============================================  ==============  ==================
as built                                        353.5 ps        iterator branches
trunk buffer of each late gate removed          350.2 ps        ungated leaves
late leaves to ``BUFx16f`` in the ECO           352.8 ps        parents loaded
==============================================  ==============  ==================

The fix was taken back for a while (commit 643d81b), and the tree builder's
own view was compared with the final layout, sink by sink. The builder saw
the sinks 23 to 27 ps later than they were routed on average, with a spread
of about 7 ps and up to 41 ps in the regions whose latency is mostly wire.
The CTS stage had set a clock wire layer that the builder's estimate
ignores (EST-0326) and no clock routing layers, so the builder priced its
long wires on the signal layers. Routed, they lie on M6 and M7 and are
faster. The builder balanced every branch to the wire-heavy ones and padded
the others with buffers, and once routed the padded branches came last.

The CTS stage now estimates the tree on the router's clock layers (M4 to
M7) and by the extraction rules (commit e36d883). The builder's view then
lies within 0.4 to 2.4 ps of the extracted layout on average, with a spread
of 1 to 2 ps. The latest sink at SS, from the project's clock-tree check:

===========================  ======================  ======================
RTL                          Wire estimate before    Clock layers and rules
===========================  ======================  ======================
53d4cf6                      343.2 / 343.8 ps        321.8 / 321.7 ps
with the held-displacement   353.5 / 354.2 ps        335.9 / 336.8 ps
check (0d00f7f)
===========================  ======================  ======================

The figures are func / shift. The check of a held displacement was then put
back (commit ea5d44d), and this release carries it.


6 Before and after
==================

The release layout's figures are compared with run 17's below. Power is
sign-off's on ``test=workload`` at TT.

===============================================  ============================  ============================
Figure                                           Run 17 (9743d63)              This run
===============================================  ============================  ============================
single section, vector and indexed               509.7 and 509.3 Gb/s          510.2 and 510.0 Gb/s
single section, four indexed levels              505.3 Gb/s                    506.4 Gb/s
the same, 128-byte blocks, one and two sections  253.5 and 500.6 Gb/s          336.7 and 505.7 Gb/s
single section, blocks inside host lines         408.5 Gb/s                    408.5 Gb/s
workload payload, cycles                         508.4 Gb/s, 4,125             508.4 Gb/s, 4,125
power, workload energy                           48.3 mW, 245.6 nJ             48.4 mW, 246.3 nJ
synthesized cells, placed cells                  69,975, 88,242                70,361, 87,297
setup slack func, SS / TT / FF                   +58.2 / +178.0 / +240.0 ps    +48.0 / +191.0 / +252.2 ps
hold slack func, SS / TT / FF                    +26.7 / +20.8 / +14.9 ps      +34.8 / +21.9 / +14.6 ps
setup slack shift, SS / TT / FF                  +497.7 / +644.9 / +731.3 ps   +436.8 / +609.0 / +706.8 ps
hold slack shift, FF                             +14.9 ps                      +14.1 ps
``core_clk`` insertion, SS / FF (own check)      338.8 / 220.5 ps              336.8 / 220.0 ps
``core_clk`` skew, SS / FF (own check)           55.2 / 36.7 ps                59.3 / 39.2 ps
worst clock pin slew, SS / TT / FF               58.0 / 49.1 / 48.6 ps         64.4 / 58.2 / 56.5 ps
widest region spread with the SRAM lead, SS      20.1 ps (iterator)            22.3 ps (iterator)
SLVT cells                                       6.6%                          7.3%
static drop, ``VSS`` / ``VDD``                   1.56% / 1.48%                 1.56% / 1.49%
mutants caught, all / control                    29 of 30, 18 of 20            29 of 30, 17 of 20
===============================================  ============================  ============================

7 Power profile
===============

``make power-profile`` on the sign-off results of the record run below and
the final netlist (5.3 s at 8 threads) adds up to sign-off's 48.425 mW with
no difference. Against run 18's profile of the first layout, the kinds in mW
are:

=========================================  ==============  ==============
Kind                                       Run 18          This layout
=========================================  ==============  ==============
flops, internal and switching              9.711, 0.986    9.712, 1.007
clock tree buffers and inverters           4.647           4.868
clock gates                                0.147           0.135
SRAMs, own timing views                    3.364           3.357
combinational                              4.283           4.188
spare cells, leakage                       0.029, 1.127    0.029, 1.131
total with the SRAM allowance              48.293          48.425
=========================================  ==============  ==============

The clock tree draws 0.2 mW more, and each iterator's gate is open in 0.42
and 0.43 of the cycles, as before. The planned banks keep 0.044 mW of
clock while they hold, and the SRAM clock pins draw 3.281 mW.

.. code-block:: text

   b) gate per iterator: built on 2, clocked in 0.4186 and 0.4263 of cycles (busy or grant_valid: 0.4079 and 0.4163)
   PASS power_profile: 48.425 mW in 10 kinds, 10 regions, 12 units, 426 banks (426 probed), 8 macros, 65 fine-grain gates (65 probed), 702 spare cells

8 Sign-off
==========

``signoff run --record`` on the build of ea5d44d (21 min 3 s at 8 cores)
renewed ``runs/signoff.csv``, whose bench figures had moved by up to a
third, and gave SIGNOFF PASS without the release bars. Every own check
passed on the same layout.

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 885 s
   PASS  faults       15 of 15 items passed, 149 s
   SIGNOFF PASS rndv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS clock_tree shift slow: insertion 336.8 ps (limit 350), skew 59.3 ps (limit 80), 18091 sinks, SPEF
   PASS clock_slew func slow: worst 64.4 ps at u_tag_table.u_pending_gate/u_icg/CLK, limit 75 ps, 0 of 21642 clock pins over, SPEF
   PASS timing_model: 48 group slacks, largest model difference 1.105 ps
   own-checks: all passed

The release run on a clean checkout is recorded in the next section.

9 Release run
=============

``make signoff`` on a clean checkout of 2dd686f rebuilt release 1.2 from
synthesis to GDS, wrote the hand-off views and ran sign-off with the release
bars and every own check in 23 min 22 s. Its figures line equals that of the
record run above, and ``make ci`` (``.ci/run`` in an empty environment on a
fresh clone of the same commit) passed in 5 min 44 s.

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rndv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: all passed
