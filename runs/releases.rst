===================
Releases 1.0 to 1.7
===================

Releases 1.0 to 1.3 of ``rndv_engine`` run ``core_clk`` at 1.0 GHz, and
releases 1.4 and 1.5 are built in two speed grades of one RTL, at 1.0 and
1.1 GHz, and releases 1.6 and 1.7 in those grades and a compact
derivative.
Releases 1.0, 1.2 and 1.4 are built from ``rtl/`` through the whole flow. Releases 1.1, 1.3 and 1.5 are ECOs on the routed layout of the release
before them, with the RTL change kept as a patch, so each of them builds its
base release on the way.

1 Builds
========

Each release is built from its own commit with ``make signoff``. The commits
and the release runs that built and signed off each release are listed in
the following table.

=======  ===================================  =======  ==================================  ======
Release  Built as                             Commit   Release run                         Record
=======  ===================================  =======  ==================================  ======
1.0      RTL to GDS                           58ad62d  58ad62d, 27 min 36 s                run 12
1.1      ECO on release 1.0's routed layout   55adbe4  55adbe4, 59 min 50 s, with 1.0      run 15
1.2      RTL to GDS                           2dd686f  2dd686f, 23 min 22 s                run 20
1.3      ECO on release 1.2's routed layout   217fbfe  217fbfe, 55 min 38 s, with 1.2      run 21
1.4      RTL to GDS in two grades             227b494  227b494, 57 min 39 s                run 22
1.5      ECO on each grade's routed release   2a271c1  f6de841, 1 h 51 min 36 s, with 1.4  run 23
         1.4 layout
1.6      RTL to GDS in three configurations   ad10f2e  ae98f1a, 1 h 9 min 7 s              run 24
1.7      RTL to GDS in three configurations   060ed9f  060ed9f, 1 h 41 min 37 s, and       run 25
                                                       the 1.0 GHz grade's run again
                                                       alone, 95 min 14 s
=======  ===================================  =======  ==================================  ======

Release 1.3 is built with ``git checkout 217fbfe && make signoff``, which
builds release 1.2, its ECO and both hand-off views and signs both off.
Release 1.5 is built with ``git checkout 2a271c1 && make signoff``, which
does the same for both grades of release 1.4 and their ECOs. Its release
run was made on f6de841, and the three commits after it add the report of
the spare cells that the metal-only mappings use, the record of the release
run and CI's times. A clean checkout of 2a271c1 can stop at the netlist
comparison of the 1.0 GHz grade's ECO (section 7.5).

Release 1.2 was first built on 9743d63 (run 17), where it missed its two
single-section rate goals of 256-byte blocks on host lines by 0.3 and
0.2 Gb/s. The iterator's shorter carry of run 20 met them, and release 1.2
is the build of 2dd686f.

2 Release 1.0
=============

Release 1.0 closed the fixed outline, the reset handshakes (review finding
C1), the window walk after a register reset (C2), the post-route ECO stage,
the hand-off views and their checks, and the integration notes.

3 Release 1.1
=============

Release 1.1 closed the line rate for 256-byte blocks that start inside a
host line (review finding S6).

4 Release 1.2
=============

Release 1.2 closed the power goal, the single-section rate goals of release
1.1, review finding S7, the tree's region spreads and a clock-path
transition limit. It also closed the equivalence of each gated unit with its
release 1.1 RTL and the unit testbenches of the quantum yield and of the
iterator's carries.

5 Release 1.3
=============

Release 1.3 closed review finding I4, with two testbenches of the iterator
that fail on release 1.2.

6 Release 1.4
=============

Release 1.4 closed review findings P1 to P6 with the 1.1 GHz grade and its
own sign-off configuration and goals, and K1 with spare banks within reach
of the control logic. It closed K2 with run records that give the worst
paths, slack by unit and class before and after, and the clock report by
region and gate of both grades, K3 with the trace of review note J2 and the
fix of I4 folded into ``rtl/``, and K4 with the proof of the idle iterator
behind its gate as a job of the repository.

7 Release 1.5
=============

7.1 Closed
----------

Release 1.5 closed review findings M1 and M2 in both grades, with the
completion run that fails on release 1.4 (E2, V4), the wording faults M3 and
M4, the clock wires held while the ECO routes (E3), the proof that the new
clear always lands (V3) and the plan's completion section (V2).

7.2 Status
----------

Both grades' ECO configurations pass sign-off, and one own check of the
1.0 GHz grade misses by 0.5 ps, as in release 1.4, so release 1.5 is not
signed off. ``make signoff`` on a clean checkout of commit f6de841 rebuilt
both grades of release 1.4 from synthesis to GDS and both ECOs with all
their hand-off views, and gave SIGNOFF PASS with the release bars for all
four configurations (30 checks each, the record check included, no sign-off
item pending) in 1 h 51 min 36 s. Every own check and ECO check passed but
the timing model check of the 1.0 GHz grade, in release 1.4 and in release
1.5, and every sign-off figure but the simulation time equals that of the
record runs.

Release 1.5 fixes two defects of release 1.4's register interface (review
findings M1 and M2). A COMPLETION read taken in the first ``reg_clk`` cycle
of a core reset returned the head entry while it counted the access as
lost, and a slot whose completion waited in a full queue took a second POST
as a new message. Each grade's release 1.5 is an ECO on its routed release
1.4 layout (``rndv_engine-eco`` and ``rndv_engine-1g1-eco``). The RTL fixes
are patches in ``eco/``, the changed registers' logic is added as new cells
beside it, and no cell of release 1.4 moves. The metal-only ECO onto
release 1.4's spare cells was tried three times and missed setup at SS by
272 ps at best, because one spare bank lies near the 64-bit ``slot_active``
register that the fix changes, so the base layers change under the new
cells. Both the metal-only miss and the timing model miss stand in
``signoff/pending``. A new completion run of a patched copy of the
testbench fails on release 1.4 and passes on release 1.5 at both periods,
and every other run keeps its cycle count.

The own timing model check fails on the 1.0 GHz grade in both releases. In
shift mode at SS its model gives the hold slack of ``csr_wdata[16]``
5.513 ps below the flat block's in release 1.5 (5.516 ps in 1.4) against a
tolerance of 5.0 ps. The model writer sets that one input's hold check
5.5 ps above the path that its own session times, and no other input
differs by more than 1.7 ps. The model is pessimistic there.

7.3 Release 1.4 against release 1.5
-----------------------------------

The table below gives each target against the figures measured on the
layouts of both grades. "Sign-off" is the ``signoff`` command, and "own
check" a script of ``scripts/`` on the same extracted layout. Release 1.4's
figures come from the record runs of run 22 on the builds of commit
1dd4232, and release 1.5's from the record runs of run 23 on the builds of
commit 09bba3b, with the own checks on the same layouts.

==============================================  ==========================  ======================  ======================  ======================  ======================  ========================
Target                                          Limit                       1.4, 1.0 GHz            1.5, 1.0 GHz            1.4, 1.1 GHz            1.5, 1.1 GHz            Source
==============================================  ==========================  ======================  ======================  ======================  ======================  ========================
COMPLETION read at a core reset's first edge    reads 0 (interface, 5.3)    0x80000005, a miss      0                       0x80000005, a miss      0                       completion run
POST to a slot waiting in a full queue          ignored (interface, 6)      taken, a miss           ignored                 taken, a miss           ignored                 completion run
``core_clk`` period                             1.0 ns; grade 0.909 ns      1.0 ns                  1.0 ns                  0.909 ns                0.909 ns                sign-off (sdc, goals)
Power on the workload, TT                       at most 59.5 mW; 63.0 mW    48.5477 mW              48.5608 mW              50.8432 mW              50.8533 mW              sign-off (power, goals)
                                                at 1.1 GHz
Setup slack, func, SS / TT / FF                 at least 0                  +48.6 / +188.5 /        +48.6 / +188.0 /        +29.7 / +131.2 /        +25.0 / +128.8 /        sign-off
                                                                            +249.1 ps               +248.4 ps               +178.9 ps               +180.6 ps
Hold slack, func, SS / TT / FF                  at least 0                  +37.8 / +24.3 / +16.0   +37.8 / +24.3 / +15.7   +38.3 / +24.1 / +16.2   +38.3 / +24.1 / +16.2   sign-off
                                                                            ps                      ps                      ps                      ps
Setup slack, shift, SS / TT / FF                at least 0                  +403.3 / +584.3 /       +401.2 / +583.2 /       +266.2 / +478.5 /       +256.1 / +470.3 /       sign-off
                                                                            +686.1 ps               +685.4 ps               +598.5 ps               +590.2 ps
Hold slack, shift, FF                           at least 0                  +16.0 ps                +15.7 ps                +16.2 ps                +16.2 ps                sign-off
Clock uncertainty                               setup 30 ps, hold 8 ps      as limited              as limited              as limited              as limited              sign-off (sdc)
Port budgets                                    reply 400, descriptor       as limited              as limited              as limited              as limited              sign-off (sdc)
                                                response 450, read request
                                                450, host write 500,
                                                register port 3,600 ps
Clock-path transition, SS / TT / FF             75 ps at every corner       64.3 / 57.1 / 54.7 ps   64.3 / 57.1 / 54.7 ps   71.4 / 60.5 / 57.7 ps   71.4 / 60.5 / 57.7 ps   sign-off (electrical),
                                                                                                                                                                            own check
``core_clk`` insertion, func / shift, SS        at most 350 ps              330.1 / 330.4 ps        331.2 / 331.6 ps        337.5 / 338.3 ps        337.5 / 338.4 ps        own check
``core_clk`` skew, SS / FF                      at most 80 ps               51.4 / 41.4 ps          49.7 / 42.5 ps          47.0 / 35.4 ps          46.3 / 35.1 ps          own check
Gated ``core_clk`` flops                        at least 85%                92.0% of 18,047         92.0% of 18,047         92.0% of 18,047         92.0% of 18,047         own check
Gate enables, worst setup at SS / hold at FF    met at SS and FF            +129.9 / +99.0 ps       +131.0 / +99.2 ps       +92.9 / +86.7 ps        +92.8 / +86.8 ps        own check
SLVT cells                                      at most 28%                 7.5%                    7.5%                    9.0%                    9.0%                    own check
Starting utilization                            53%                         52.6% (61.1% placed)    52.6% (61.2% placed)    52.6% (61.1% placed)    52.6% (61.2% placed)    own check
Die area (outline goal)                         at most 38,284 um2          38,284 um2              38,284 um2              38,284 um2              38,284 um2              sign-off (goals)
Static IR drop                                  at most 3% per rail         1.56%                   1.56%                   1.58%                   1.58%                   sign-off
Signal layers                                   M1 to M7                    M2 to M7, 0 router      the same                the same                the same                sign-off (routing)
                                                                            violations
DRC, LVS                                        clean                       pass                    pass                    pass                    pass                    sign-off
Reset to handshake outputs                      at most 500 ps              425.7 ps                425.9 ps                333.8 ps                344.7 ps                own check
                                                (specification)
Payload rate, workload                          at least 400 Gb/s; goals    508.4 Gb/s              508.4 Gb/s              558.5 Gb/s              558.5 Gb/s              bench ``test=workload``,
                                                508.4 and 558.5                                                                                                             goals
One section, 256-byte blocks on host lines      goals 510.0 and 509.5;      510.2 and 510.0 Gb/s    510.2 and 510.0 Gb/s    561.3 and 560.7 Gb/s    561.3 and 560.7 Gb/s    bench ``test=types``,
                                                561.3 and 560.7 at 1.1 GHz                                                                                                  goals
One section, 256-byte blocks inside host lines  goal 408.2; 449.3 at 1.1    408.5 Gb/s              408.5 Gb/s              449.3 Gb/s              449.3 Gb/s              bench ``test=types``,
                                                GHz                                                                                                                         goals
Coverage, mutants                               90%, 85% and 70%            lines 99.6%, branches   the same, on the        the same                the same, on the        sign-off
                                                                            99.2%, mutants 29 of    patched RTL                                     patched RTL
                                                                            30 and 17 of 20
Planted faults of the review table              each fails the bench        15 of 15                not listed, they patch  15 of 15                not listed              sign-off (faults)
                                                                                                    ``rtl/``
Frozen against release 1.4                      no cell moved or removed;                           423 cells added, none                           375 cells added, none   sign-off (frozen)
                                                tree, pins, order,                                  moved                                           moved
                                                outline, M8 and M9 kept
Masks changed against release 1.4               M2 to M7 and V1 to V6 for                           base layers, M1 to M7,                          base layers, M1 to M7,  own check (GDS layers)
                                                a metal-only ECO                                    V0 to V6, a miss                                V0 to V6, a miss
Placed cells                                    about 50,000 planned        89,603                  90,026                  89,540                  89,915                  sign-off
Spare cells                                     every control flop within   1,456 in 112 banks,     all still free          1,521 in 117 banks,     all still free          own check
                                                18 um of each kind          within 12.9 um                                  within 13.9 um
Timing models against the flat block            within 5 ps                 5.516 ps, a miss        5.513 ps, a miss        0.825 ps                0.662 ps                own check
==============================================  ==========================  ======================  ======================  ======================  ======================  ========================

7.4 Open at release 1.5
-----------------------

The items below were open or weak when release 1.5 was made.

- Release 1.5 is not metal-only. Three mappings onto release 1.4's spare
  cells missed setup at SS in the 1.0 GHz grade by 382.2, 382.9 and
  272.4 ps, so the ECO adds cells and changes the base layers (run 23,
  ``signoff/pending``). None was laid out in the 1.1 GHz grade.
- The timing model check of the 1.0 GHz grade misses by 0.513 ps at one
  figure (section 7.2).
- Sign-off holds twelve testbench runs, so the completion run is the ECO
  configurations' extra bench, which coverage and mutants count and a
  release run does not. CI and ``make signoff`` run it on both RTLs. The ECO
  configurations list no planted faults, because the faults patch ``rtl/``.
- The completion run's bounds at the reset's rise and for a POST that must
  be taken are its own choices, and STATUS and CMD_SPACE may still show the
  queues at a core reset's first edge (review finding V1, stated in the
  Interface Specification). The accept proof assumes the message unit's
  inputs behave as the rest of the block drives them, which nothing checks.
- The 1.1 GHz grade's functional setup slack at SS fell from +29.7 to
  +25.0 ps on an input path beside nets that the ECO's router moved.
- With another Verilator seed than 7, the last resets run trips two RTL
  assertions before reset reaches them (V5).
- The testbench fails below about 0.85 ns (``test=release`` finds its
  last-wake sweep short, and ``test=resets`` stops with the simulator's
  scheduling error), so a grade faster than about 1.15 GHz needs the
  testbench fixed first. At 0.909 ns it rounds its half period to 1 ps, so
  its clock runs at 0.910 ns and its rates divide the cycles by 0.909 ns.
- The rate goals are the testbench's figures at seed 1. Over 500 transport
  seeds (run 22) the 1.0 GHz goals are met on 455, 474 and 497 seeds, and
  the 1.1 GHz goals, which are seed 1's figures near the means, on 263, 384
  and 404.
- The ``core_clk`` insertion of the 1.1 GHz grade is 338.4 ps at SS against
  350 ps, and its clock-path transition 71.4 ps against 75 ps.
- The idle proof assumes the top's grant look-ahead and inputs held low at a
  closed gate, and does not cover scan mode or the top level. The gating is
  proved unit by unit on the gated RTL of 09a9658. The per-iterator gates of
  the top level, the memory gates and the whole block in one job have no
  proof, and the testbench stands in (plan, section 14.3).
- The memory gates' saving rests on the SRAMs' typical views, and every path
  through an SRAM is an estimate, since the SRAMs have typical timing views
  only.
- Four mutants survive sign-off's mutation check: the reply buffer SRAM's
  chip enable held high, the iterator's run-length register, the quantum
  pick of ``request_generator`` stuck at 0 and the iterator's prefetch of an
  outer displacement held off. The last two have unit testbenches that fail
  on them (``make quantum-yield`` and ``make iterator-prefetch``, in CI), but
  sign-off runs its mutants on the project testbench only. CI runs the
  mutants in the 1.0 GHz grade only.
- The starting utilization is 52.6%, within a point of 53%.
- ASAP7 has no LVS deck and no antenna rules in the kit's technology file,
  and sign-off's DRC deck runs on 80 of 396 windows a run.
- The reset bound to ``csr_ack`` is timed by the own reset-port check, not
  by sign-off. The stand-alone SDC keeps the reconvergence credit of the
  block's clock tree in its output budgets (integration notes, section 1.3).
- The S1 case of ``test=release`` hits a window one cycle wide. No ATPG was
  run, and the hand-off views were not used at a level above the block.

7.5 Later findings
------------------

Two findings on release 1.5 were made after its release run.

- The three metal-only mappings were three placements of one logic mapping,
  64 per-bit clears of ``slot_active`` fed by a decoded accept (N1). A
  change of another kind, such as offering a completion only when the queue
  can take it, was not tried.
- ``make signoff`` on a clean checkout of 2a271c1 can stop at the netlist
  comparison of the 1.0 GHz grade's ECO (N5). On another machine the
  equivalence tool reported 60 of the 71 differing points in about 5 s, ran
  no SAT stage, left 40,796 points undecided and marked the list cut short.
  The comparison target refused the list, so nothing was signed off. Two
  more runs there gave 61 and 60 points. On the project's build machine
  every run listed all 71 points. The cause and the fix at the head are in
  run 24, section 4.

8 Release 1.6
=============

Release 1.6 folds release 1.5's two register interface fixes (review
findings M1 and M2) into ``rtl/`` and their directed cases into the
testbench, and rebuilds both speed grades from that RTL with no change of
floorplan, constraints or flow. The compact derivative fits a chip slot of
32,500 um2: a die of 164.65 x 197.37 um (32,496 um2) at 62.2% starting
utilization, with the same bands, macro columns and pins as the release
outline and band widths derived from release 1.4's measured cell area. It
closed review findings D1 to D5 and N1 to N5. ``make signoff`` on a clean
checkout of ae98f1a gave SIGNOFF PASS with the release bars for all three
configurations, with every own check passing, in 1 h 9 min 7 s. Its setup
slack at SS was +32.3, +36.7 and +78.2 ps and its power 48.74, 51.12 and
48.48 mW for the 1.0 GHz grade, the 1.1 GHz grade and the compact
derivative (run 24).

9 Release 1.7
=============

Release 1.7 mends three faults of release 1.6's RTL at the ports (review
findings W1 to W3: the packed offset in 44 bits, window sums that saturate
at 0xFFFFFFFF, and a ninth release entry for one-beat replies back to back)
and runs the completion accept proof on Z3 and PDR in ``make signoff``
(W4). ``make signoff`` on a clean checkout of 060ed9f built the three
configurations from synthesis. The compact derivative gave SIGNOFF PASS with
the release bars. The 1.0 GHz grade's run, one of three side by side, was
ended by the kernel when the machine ran out of memory, and repeated alone
in the same checkout it gave SIGNOFF PASS with the release bars. The 1.1 GHz
grade gave SIGNOFF FAIL on its single-section vector rate goal alone, 561.2
Gb/s at seed 1 against at least 561.3, which stood in ``signoff/pending``,
so that grade was not signed off in release 1.7. Every own check passed.
Setup slack at SS was +45.5, +33.0 and +36.5 ps and power 49.24, 50.50 and
48.51 mW for the 1.0 GHz grade, the 1.1 GHz grade and the compact derivative
(run 25). Release 1.8 mends W3 with eight entries instead (run 26).

