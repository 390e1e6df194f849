# rndv_engine

`rndv_engine` is the rendezvous datatype engine of one port of a dual-port
400 Gb/s HPC NIC. It walks the receiver's datatype (up to four nested
contiguous, vector and indexed levels), cuts its contiguous runs into tagged
remote reads of at most 4 KiB under a per-peer window, and writes every reply
beat straight to its host address through a 512-bit byte rotator. It is built
flat in ASAP7 with eight SRAM macros, three clocks (`core_clk`, `reg_clk`,
`scan_clk`) and two modes (`func`, `shift`), in two speed grades of one RTL:
`core_clk` at 1.0 GHz and at 1.1 GHz.

![routed layout of the 1.0 GHz grade of release 1.5](runs/layout_eco.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.5: both grades' ECO configurations pass sign-off, and one own
check of the 1.0 GHz grade misses by 0.5 ps, as in release 1.4, so release
1.5 is not signed off.** `make signoff` on a clean checkout of commit
f6de841 rebuilt both grades of release 1.4 from synthesis to GDS and both
ECOs with all their hand-off views, and gave SIGNOFF PASS with the release
bars for all four configurations (30 checks each, the record check
included, no sign-off item pending) in 1 h 51 min 36 s. Every own check and
ECO check passed but the timing model check of the 1.0 GHz grade, in
release 1.4 and in release 1.5, and every sign-off figure but the
simulation time equals that of the record runs.

Release 1.5 fixes two defects of release 1.4's register interface (review
findings M1 and M2): a COMPLETION read taken in the first `reg_clk` cycle
of a core reset returned the head entry while it counted the access as
lost, and a slot whose completion waited in a full queue took a second
POST as a new message. Each grade's release 1.5 is an ECO on its routed
release 1.4 layout (`rndv_engine-eco` and `rndv_engine-1g1-eco`): the RTL
fixes are patches in `eco/`, the changed registers' logic is added as new
cells beside it, and no cell of release 1.4 moves. The metal-only ECO onto
release 1.4's spare cells was tried three times and missed setup at SS by
272 ps at best, because one spare bank lies near the 64-bit `slot_active`
register that the fix changes, so the base layers change under the new
cells. Both the metal-only miss and the timing model miss stand in
`signoff/pending`. A new completion run of a patched copy of the
testbench fails on release 1.4 and passes on release 1.5 at both periods,
and every other run keeps its cycle count.

The own timing model check fails on the 1.0 GHz grade in both releases: in
shift mode at SS its model gives the hold slack of `csr_wdata[16]` 5.513 ps
below the flat block's in release 1.5 (5.516 ps in 1.4) against a tolerance
of 5.0 ps. The model writer sets that one input's hold check 5.5 ps above
the path that its own session times, and no other input differs by more
than 1.7 ps. The model is pessimistic there.

The table below gives each target against the figures measured on the
layouts. "Sign-off" is the `signoff` command, "own check" a script of
`scripts/` on the same extracted layout. Release 1.4's figures come from
the record runs of run 22 on the builds of commit 1dd4232, and release
1.5's from the record runs of run 23 on the builds of commit 09bba3b, with
the own checks on the same layouts.

| Target | Limit | 1.4, 1.0 GHz | 1.5, 1.0 GHz | 1.4, 1.1 GHz | 1.5, 1.1 GHz | Source |
|---|---|---|---|---|---|---|
| COMPLETION read at a core reset's first edge | reads 0 (interface, 5.3) | 0x80000005, a miss | 0 | 0x80000005, a miss | 0 | completion run |
| POST to a slot waiting in a full queue | ignored (interface, 6) | taken, a miss | ignored | taken, a miss | ignored | completion run |
| `core_clk` period | 1.0 ns; grade 0.909 ns | 1.0 ns | 1.0 ns | 0.909 ns | 0.909 ns | sign-off (sdc, goals) |
| Power on the workload, TT | at most 59.5 mW; 63.0 mW at 1.1 GHz | 48.5477 mW | 48.5608 mW | 50.8432 mW | 50.8533 mW | sign-off (power, goals) |
| Setup slack, func, SS / TT / FF | at least 0 | +48.6 / +188.5 / +249.1 ps | +48.6 / +188.0 / +248.4 ps | +29.7 / +131.2 / +178.9 ps | +25.0 / +128.8 / +180.6 ps | sign-off |
| Hold slack, func, SS / TT / FF | at least 0 | +37.8 / +24.3 / +16.0 ps | +37.8 / +24.3 / +15.7 ps | +38.3 / +24.1 / +16.2 ps | +38.3 / +24.1 / +16.2 ps | sign-off |
| Setup slack, shift, SS / TT / FF | at least 0 | +403.3 / +584.3 / +686.1 ps | +401.2 / +583.2 / +685.4 ps | +266.2 / +478.5 / +598.5 ps | +256.1 / +470.3 / +590.2 ps | sign-off |
| Hold slack, shift, FF | at least 0 | +16.0 ps | +15.7 ps | +16.2 ps | +16.2 ps | sign-off |
| Clock uncertainty | setup 30 ps, hold 8 ps | as limited | as limited | as limited | as limited | sign-off (sdc) |
| Port budgets | reply 400, descriptor response 450, read request 450, host write 500, register port 3,600 ps | as limited | as limited | as limited | as limited | sign-off (sdc) |
| Clock-path transition, SS / TT / FF | 75 ps at every corner | 64.3 / 57.1 / 54.7 ps | 64.3 / 57.1 / 54.7 ps | 71.4 / 60.5 / 57.7 ps | 71.4 / 60.5 / 57.7 ps | sign-off (electrical), own check |
| `core_clk` insertion, func / shift, SS | at most 350 ps | 330.1 / 330.4 ps | 331.2 / 331.6 ps | 337.5 / 338.3 ps | 337.5 / 338.4 ps | own check |
| `core_clk` skew, SS / FF | at most 80 ps | 51.4 / 41.4 ps | 49.7 / 42.5 ps | 47.0 / 35.4 ps | 46.3 / 35.1 ps | own check |
| Gated `core_clk` flops | at least 85% | 92.0% of 18,047 | 92.0% of 18,047 | 92.0% of 18,047 | 92.0% of 18,047 | own check |
| Gate enables, worst setup at SS / hold at FF | met at SS and FF | +129.9 / +99.0 ps | +131.0 / +99.2 ps | +92.9 / +86.7 ps | +92.8 / +86.8 ps | own check |
| SLVT cells | at most 28% | 7.5% | 7.5% | 9.0% | 9.0% | own check |
| Starting utilization | 53% | 52.6% (61.1% placed) | 52.6% (61.2% placed) | 52.6% (61.1% placed) | 52.6% (61.2% placed) | own check |
| Die area (outline goal) | at most 38,284 um2 | 38,284 um2 | 38,284 um2 | 38,284 um2 | 38,284 um2 | sign-off (goals) |
| Static IR drop | at most 3% per rail | 1.56% | 1.56% | 1.58% | 1.58% | sign-off |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations | the same | the same | the same | sign-off (routing) |
| DRC, LVS | clean | pass | pass | pass | pass | sign-off |
| Reset to handshake outputs | at most 500 ps (specification) | 425.7 ps | 425.9 ps | 333.8 ps | 344.7 ps | own check |
| Payload rate, workload | at least 400 Gb/s; goals 508.4 and 558.5 | 508.4 Gb/s | 508.4 Gb/s | 558.5 Gb/s | 558.5 Gb/s | bench `test=workload`, goals |
| One section, 256-byte blocks on host lines | goals 510.0 and 509.5; 561.3 and 560.7 at 1.1 GHz | 510.2 and 510.0 Gb/s | 510.2 and 510.0 Gb/s | 561.3 and 560.7 Gb/s | 561.3 and 560.7 Gb/s | bench `test=types`, goals |
| One section, 256-byte blocks inside host lines | goal 408.2; 449.3 at 1.1 GHz | 408.5 Gb/s | 408.5 Gb/s | 449.3 Gb/s | 449.3 Gb/s | bench `test=types`, goals |
| Coverage, mutants | 90%, 85% and 70% | lines 99.6%, branches 99.2%, mutants 29 of 30 and 17 of 20 | the same, on the patched RTL | the same | the same, on the patched RTL | sign-off |
| Planted faults of the review table | each fails the bench | 15 of 15 | not listed, they patch `rtl/` | 15 of 15 | not listed | sign-off (faults) |
| Frozen against release 1.4 | no cell moved or removed; tree, pins, order, outline, M8 and M9 kept | | 423 cells added, none moved | | 375 cells added, none moved | sign-off (frozen) |
| Masks changed against release 1.4 | M2 to M7 and V1 to V6 for a metal-only ECO | | base layers, M1 to M7, V0 to V6, a miss | | base layers, M1 to M7, V0 to V6, a miss | own check (GDS layers) |
| Placed cells | about 50,000 planned | 89,603 | 90,026 | 89,540 | 89,915 | sign-off |
| Spare cells | every control flop within 18 um of each kind | 1,456 in 112 banks, within 12.9 um | all still free | 1,521 in 117 banks, within 13.9 um | all still free | own check |
| Timing models against the flat block | within 5 ps | 5.516 ps, a miss | 5.513 ps, a miss | 0.825 ps | 0.662 ps | own check |

Closed in release 1.5: review findings M1 and M2 in both grades, with the
completion run that fails on release 1.4 (E2, V4), the wording faults M3
and M4, the clock wires held while the ECO routes (E3), the proof that the
new clear always lands (V3) and the plan's completion section (V2).
Closed in release 1.4: the 1.1 GHz grade with its own sign-off
configuration and goals (review findings P1 to P6), spare banks within reach
of the control logic (K1), run records with the worst paths, slack by unit
and class before and after, and the clock report by region and gate of both
grades (K2), the trace of review note J2 and the fix of I4 folded into
`rtl/` (K3), and the proof of the idle iterator behind its gate as a job of
the repository (K4). Closed in release 1.3: review finding I4, with two
testbenches of the iterator that fail on release 1.2. Closed in release 1.2:
the power goal, the single-section rate goals of release 1.1, review
finding S7, the tree's region spreads, a clock-path transition limit, the
equivalence of each gated unit with its release 1.1 RTL and unit
testbenches of the quantum yield and of the iterator's carries. Closed in
release 1.1: the line rate for 256-byte blocks that start inside a host line
(S6). Closed in release 1.0: the fixed outline, the reset handshakes (C1),
the window walk after a register reset (C2), the post-route ECO stage, the
hand-off views and their checks, and the integration notes.

Open or weak:

- Release 1.5 is not metal-only. Three mappings onto release 1.4's spare
  cells missed setup at SS in the 1.0 GHz grade by 382.2, 382.9 and
  272.4 ps, so the ECO adds cells and changes the base layers (run 23,
  `signoff/pending`). None was laid out in the 1.1 GHz grade.
- The timing model check of the 1.0 GHz grade misses by 0.513 ps at one
  figure (above).
- Sign-off holds twelve testbench runs, so the completion run is the ECO
  configurations' extra bench, which coverage and mutants count and a
  release run does not. CI and `make signoff` run it on both RTLs. The ECO
  configurations list no planted faults, because the faults patch `rtl/`.
- The completion run's bounds at the reset's rise and for a POST that must
  be taken are its own choices, and STATUS and CMD_SPACE may still show the
  queues at a core reset's first edge (review finding V1, stated in the
  interface specification). The accept proof assumes the message unit's
  inputs behave as the rest of the block drives them, which nothing checks.
- The 1.1 GHz grade's functional setup slack at SS fell from +29.7 to
  +25.0 ps on an input path beside nets that the ECO's router moved.
- With another Verilator seed than 7, the last resets run trips two RTL
  assertions before reset reaches them (V5).
- The testbench fails below about 0.85 ns (`test=release` finds its
  last-wake sweep short, and `test=resets` stops with the simulator's
  scheduling error), so a grade faster than about 1.15 GHz needs the
  testbench fixed first. At 0.909 ns it rounds its half period to 1 ps, so
  its clock runs at 0.910 ns and its rates divide the cycles by 0.909 ns.
- The rate goals are the testbench's figures at seed 1. Over 500 transport
  seeds (run 22) the 1.0 GHz goals are met on 455, 474 and 497 seeds, and
  the 1.1 GHz goals, which are seed 1's figures near the means, on 263, 384
  and 404.
- The `core_clk` insertion of the 1.1 GHz grade is 338.4 ps at SS against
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
  pick of `request_generator` stuck at 0 and the iterator's prefetch of an
  outer displacement held off. The last two have unit testbenches that fail
  on them (`make quantum-yield` and `make iterator-prefetch`, in CI), but
  sign-off runs its mutants on the project testbench only. CI runs the
  mutants in the 1.0 GHz grade only.
- The starting utilization is 52.6%, within a point of 53%.
- ASAP7 has no LVS deck and no antenna rules in the kit's technology file,
  and sign-off's DRC deck runs on 80 of 396 windows a run.
- The reset bound to `csr_ack` is timed by the own reset-port check, not by
  sign-off. The stand-alone SDC keeps the reconvergence credit of the block's
  clock tree in its output budgets (integration notes, section 1.3).
- The S1 case of `test=release` hits a window one cycle wide. No ATPG was
  run, and the hand-off views were not used at a level above the block.

The runs and their records are in [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command is `make ci`. It runs, for the 1.0 GHz grade, the function
checks of sign-off (lock, design, bench, coverage and mutants) on the RTL, the
flow through global placement with its timing, floorplan and scan checks, the
equivalence proof of the placed netlist against the RTL, the early sign-off
of the placed design and the own checks that need no clock tree. For the
1.1 GHz grade it runs the testbench and coverage at 0.909 ns, the flow
through placement with its floorplan check and the early sign-off. It also
runs the faulty cases that every own check must reject, the unit testbenches
of the request generator's quantum yield and of the iterator's carries with
their mutants, the iterator's two testbenches of the section end on `rtl/`
and on release 1.2's unit, and the proof that an idle iterator changes no
flop behind its closed gate, with its mutant. For release 1.5 it runs the
completion cases on the patched RTL and on `rtl/` at both periods, the
proof of the `slot_active` clear with its two faulty units, and the lock,
design, bench and coverage checks of both ECO configurations. It took
12 min 36 s on a fresh clone of 9b8ff5d with an empty environment (11 min
18 s on 6bb5a33, beside the release run).

Each speed grade builds in its own folder: `make TARGET` builds the 1.0 GHz
grade in `build/`, and `make TARGET GRADE=1g1` the 1.1 GHz grade in
`build/1g1/`.

| Target | Result |
|---|---|
| `make` | synthesis to detailed placement, spare cells included, and equivalence |
| `make route` | clock tree, routing, the post-route ECO, final database and GDS, with timing of each mode and corner |
| `make signoff` | everything again from a clean build for both grades: each release 1.4 layout and its ECO, release 1.5, with their hand-off views, each configuration's whole sign-off with the release bars, the own checks on each layout and the ECO checks |
| `make handoff` | GDS, LEF, netlist, SPEF, the source SDC of each mode, and a stand-alone SDC and a Liberty model for each mode and corner, with the clock tree report, in `build/handoff_1g0/` (`build/1g1/handoff_1g1/` with `GRADE=1g1`) |
| `make ci` | the CI checks above |
| `make own-checks`, `make own-checks-bad` | the project's own checks on the grade's layout, and their faulty cases |
| `make timing-classes` | endpoint slack of the grade's final layout by unit and class, with slack histograms by unit, at every corner in both modes (`TIMING_CLASSES_DATABASE` for another layout, `-bad` for its faulty inputs) |
| `make rate-spread` | the single-section rates over 500 transport seeds at 1.0 and 0.909 ns, for release 1.3's RTL from its commit and for `rtl/`, each against its grade's goals |
| `make iterator-idle-proof` | the bounded proof that an idle iterator changes no flop at the edges that its gate takes away, with its state condition proved from reset; `-bad` runs it on a mutant |
| `make iterator-idle`, `make iterator-end-review` | the iterator's testbenches of the section end on `rtl/`; `-release` runs each on release 1.2's unit, which must fail with late idles |
| `make gating-equivalence` | each gated unit of 09a9658 against its release 1.1 RTL, clock gates taken as enables (`GATING_RTL=` for the working tree); `-bad` refuses two faulty gates, `-memories` and `-top` end inconclusive |
| `make power-profile` | sign-off's power by kind, region, gate, unit and register bank, with each bank's and gate's clocked and changing cycles and the spare cells' share |
| `make quantum-yield` | the request generator's testbench of the quantum yield; `-bad` runs it on the surviving mutant |
| `make iterator-prefetch` | the layout iterator's testbench of its carries and prefetches; `-bad` runs it on three mutants |
| `make reply-loss` | every cycle of the single-section vector layouts of `test=types` charged to a host write or a cause of loss |
| `make eco`, `make eco-handoff`, `make eco-checks` | release 1.5, the ECO of the patches in `eco/` on the grade's routed layout, its hand-off views in `build/eco/handoff/` (`build/1g1/eco/handoff/`), and its checks: the netlist comparison, the equivalence, the rerouted nets and clock wires, the changed masks, the report of the new cells, and the completion cases |
| `make eco-spare-attempts` | the three metal-only mappings onto the spare cells, each in a folder of its own, with their timing and equivalence |
| `make eco-bench`, `-release`, `-cycles` | the completion run of the patched testbench on the patched RTL (must pass) and on `rtl/` (must fail), and every run's cycle count on both |
| `make completion-accept-proof` | the induction proof that the patched `slot_active` clear lands at every accept; `-bad` finds the fault on `rtl/` and on a mutant gate |
| `make model` | both protocol models (outside CI) |

Release 1.4 is the layout that `make route` builds from `rtl/`, and release
1.5 its ECO. Release 1.3 is built from its own commit: `git checkout
217fbfe && make signoff` builds release 1.2 and its ECO, release 1.3, and
signs both off.

The project needs the `signoff` command (the sign-off of record), OpenROAD,
Yosys, SymbiYosys with Z3 (for the idle proof), Verilator, KLayout with its
Python module, ImageMagick, rumur (for `make model`) and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are given in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macros and of the kit cells in the wrappers |
| `tb/`, `tests/cases/` | testbench, its generated cases, the own checks' faulty cases and the planted faults of the review table |
| `model/` | reference model and the case generator |
| `protocol/` | Murphi models of the reply protocol and the window pipeline |
| `formal/` | the bounded proof of the idle iterator behind its gate, and the proof of release 1.5's `slot_active` clear |
| `constraints/` | SDC of the `func` and `shift` modes, with the grade's `core_clk` period from its setting |
| `flow/` | one Tcl script per layout stage, settings by stage and the speed grades |
| `eco/` | release 1.5's patches of the RTL and the testbench, and the ECO stage on the routed layout: cones of new cells, spare mappings, layout scripts and checks |
| `scripts/` | the project's own checks, the slack report by class, the power profile, the reply path's cycle count, the rate spread, the comparisons of GDS layers and hand-off views, and the unit testbenches of the quantum yield and the iterator |
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configurations of the two grades and of their ECOs, their shared parts, the locked limits and the list of pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, their records, the recorded sign-off figures, the slack and clock reports and the pictures |
