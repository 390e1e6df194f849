# rndv_engine

`rndv_engine` is the rendezvous datatype engine of one port of a dual-port
400 Gb/s HPC NIC. It walks the receiver's datatype (up to four nested
contiguous, vector and indexed levels), cuts its contiguous runs into tagged
remote reads of at most 4 KiB under a per-peer window, and writes every reply
beat straight to its host address through a 512-bit byte rotator. It is built
flat in ASAP7 at 1.0 GHz with eight SRAM macros, three clocks (`core_clk`,
`reg_clk`, `scan_clk`) and two modes (`func`, `shift`).

![routed layout of release 1.3](runs/layout_eco.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.3: signed off. `make signoff` on a clean checkout of commit
217fbfe gave SIGNOFF PASS with the release bars for release 1.2 and for its
ECO, release 1.3, and every own check and ECO check passed on both.**
Release 1.3 is the routed layout of release 1.2 with one ECO for review
finding I4: an iterator whose section ends with a resumed run taken in the
cycle it is first offered now goes idle in the next cycle, as the plan's
section 4.6 says, where release 1.2 went idle a cycle later. The RTL change
is the patch `eco/resumed_end.patch`, and `rtl/` stays release 1.2's until
the next rebuild from RTL. The change was meant for the metal and via layers
alone, on the spare cells of each iterator's bank, and it fits a bank (12 of
25 cells), but the banks lie 20 to 50 um from the flops that it changes and
from the minimum-size driver of `run_ready`. Four mappings onto the banks
missed setup at SS by 73 to 126 ps, so release 1.3 places 31 new cells of
the same kinds beside the logic that they serve, and no cell of release 1.2
moves or goes ([runs/21_resumed_end_eco.rst](runs/21_resumed_end_eco.rst)).
Release 1.2 is still built by the flow from `rtl/` and signed off in its own
configuration. `make signoff` on a clean checkout of 217fbfe rebuilt
release 1.2 from synthesis to GDS and its ECO, wrote the hand-off views of
both, and ran both sign-offs with the release bars, the own checks on both
layouts and the ECO's checks in 55 min 38 s: 30 checks passed in each
configuration, nothing is pending, and every figure but the simulation time
equals that of the record runs (run 20 for release 1.2, run 21 for release
1.3).

The table below gives each target against the figures measured on the two
release layouts. "Sign-off" is the `signoff` command, "own check" a script of
`scripts/` on the same extracted layout. Release 1.2's figures come from run
20 on commit 2dd686f, and release 1.3's from sign-off's record run on the
build of e9827ee (run 21), which the release run of 217fbfe repeated.

| Target | Limit | Release 1.2 | Release 1.3 | Source |
|---|---|---|---|---|
| Power on the workload, TT | release goal at most 59.5 mW | 48.4252 mW | 48.4257 mW | sign-off (power, goals) |
| Workload energy | | 246.3 nJ | 246.3 nJ | sign-off (power) |
| Setup slack, func, SS / TT / FF | at least 0 | +48.0 / +191.0 / +252.2 ps | +48.0 / +191.0 / +252.2 ps | sign-off |
| Hold slack, func, SS / TT / FF | at least 0 | +34.8 / +21.9 / +14.6 ps | +34.8 / +21.9 / +14.6 ps | sign-off |
| Setup slack, shift, SS / TT / FF | at least 0 | +436.8 / +609.0 / +706.8 ps | +436.8 / +609.0 / +706.8 ps | sign-off |
| Hold slack, shift, SS / TT / FF | at least 0 | +34.8 / +21.9 / +14.104 ps | +34.8 / +21.9 / +14.098 ps | sign-off |
| Slack through the ECO's cells, func, SS | at least 0 | | setup +88.9 ps, hold +105.4 ps | ECO report |
| Clock uncertainty | setup 30 ps, hold 8 ps | as limited | as limited | sign-off (sdc) |
| Port budgets | reply 400, descriptor response 450, read request 450, host write 500, register port 3,600 ps | as limited | as limited | sign-off (sdc) |
| Clock-path transition | 75 ps at every corner | 64.4 ps SS, 58.2 ps TT, 56.5 ps FF over 21,642 clock pins | the same | sign-off (electrical), own check |
| `core_clk` insertion delay, func / shift | at most 350 ps | 335.9 / 336.8 ps SS, 220.0 / 219.6 ps FF | 336.0 / 336.8 ps SS, 220.1 / 219.7 ps FF | own check |
| `core_clk` skew, whole domain, both modes | at most 80 ps | 59.3 ps SS, 39.2 ps FF | 59.3 ps SS, 39.2 ps FF | own check |
| Widest region spread at SS, as built / with the SRAM lead counted | tree bound 40 ps | 57.3 ps (iterator) / 22.3 ps (iterator) | the same tree | clock report |
| Gated `core_clk` flops | at least 85% | 92.0% of 18,047 | 92.0% of 18,047 | own check |
| SLVT cells | at most 28% | 7.3% | 7.3% | own check |
| Starting utilization | 53% | 52.6% (60.4% placed) | 52.6% (60.4% placed) | own check |
| Die area (outline goal) | at most 38,284 um2 | 38,284 um2 | 38,284 um2, outline, pins and pin order of release 1.0 | sign-off (goals, frozen) |
| Static IR drop | at most 3% per rail | 1.56% VSS, 1.49% VDD | 1.56% VSS | sign-off |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations | same | sign-off (routing) |
| DRC, LVS | clean | pass | pass | sign-off |
| Reset to handshake outputs | at most 500 ps (specification) | 369.0 ps | 369.1 ps | own check |
| Idle cycle after a resumed last run taken at its first offer | the next cycle (specification) | one cycle late (36 and 1,133 late idles in the iterator's testbenches) | the next cycle (no late idle) | `make iterator-idle`, `make iterator-end-review` |
| Payload rate, workload | at least 400 Gb/s; goal at least 508.4 | 508.4 Gb/s | 508.4 Gb/s | bench `test=workload`, goals |
| One section, 256-byte blocks on host lines | at least 400 Gb/s; goals at least 510.0 and 509.5 | 510.2 and 510.0 Gb/s | 510.2 and 510.0 Gb/s | bench `test=types`, goals |
| One section, 256-byte blocks inside host lines | at least 400 Gb/s; goal at least 408.2 | 408.5 Gb/s | 408.5 Gb/s | bench `test=types`, goals |
| Coverage, mutants | 90%, 85% and 70% | lines 99.6%, branches 99.2%, mutants 29 of 30 and 17 of 20 | the same | sign-off |
| Planted faults of the review table | each fails the bench | 15 of 15 | not run on the ECO's configuration | sign-off (faults) |
| Placed cells | about 50,000 planned | 70,361 synthesized, 87,297 placed | 87,328 placed, 31 added by the ECO, none moved, removed or resized | sign-off (frozen) |
| Spare cells | | 225 in nine banks | none used, 225 left, 25 in each bank | ECO record |
| Layers that a respin recuts | | | GCut, Active, LIG, LISD, SDT, SLVT and LVT under the new cells, M1 to M7 and V0 to V6 | `make eco-masks` |

Closed in release 1.3: review finding I4 (the idle cycle after a resumed
last run), with two testbenches of the iterator in CI that fail on release
1.2 (36 and 1,133 late idles) and pass with the patch, a review of the patch
(findings J1 to J3), the proofs that the ECO's netlist equals the patched RTL,
and hand-off views that keep release 1.2's pins and constraints with timing
models within 0.46 ps of release 1.2's. Closed in release 1.2: the power goal
(48.4 mW against at most 59.5 mW on the locked workload), the single-section
rate goals of release 1.1, review finding S7, the tree's region spreads, a
clock-path transition limit, spare cells, the equivalence of each gated unit
with its release 1.1 RTL and unit testbenches of the quantum yield and of the
iterator's carries. Closed in release 1.1: the line rate for 256-byte blocks
that start inside a host line (S6). Closed in release 1.0: the fixed outline,
the reset handshakes (C1), the window walk after a register reset (C2), the
post-route ECO stage, the hand-off views and their checks, and the
integration notes.

Open or weak:

- The metal-only ECO is a miss. On the spare cells of each iterator's bank
  the change missed setup at SS by 120.9, 119.0, 126.4 and 73.2 ps in four
  mappings (run 21), so release 1.3 adds 31 cells and changes seven base
  layers under them. A fifth mapping, onto inputs of the old drivers other
  than their latest, was not tried.
- Review finding J2: with the fix `test=window` takes 72 cycles more and
  `test=stray` 72 fewer, and the cause of the longer run was not traced.
- The rate goals are release 1.1's figures at the testbench's seed 1. They
  depend on the transport model's random draws, and both releases meet them
  on 91% and 95% of 500 seeds, with the same means (510.17 and 509.73 Gb/s,
  difference 0.00 with a standard error of 0.01, run 21).
- The `core_clk` insertion is 336.8 ps at SS against the 350 ps limit, and
  the latest sinks are on padded branches.
- The gating is proved unit by unit on the gated RTL of 09a9658. The
  per-iterator gates of the top level, the memory gates and the whole block
  in one job have no proof, and the testbench stands in (plan, section
  14.3).
- The memory gates' saving rests on the SRAMs' typical views, and every path
  through an SRAM is an estimate, since the SRAMs have typical timing views
  only.
- Four mutants survive sign-off's mutation check in both releases: the reply
  buffer SRAM's chip enable held high, the iterator's run-length register,
  the quantum pick of `request_generator` stuck at 0 and the iterator's
  prefetch of an outer displacement held off. The last two have unit
  testbenches that fail on them (`make quantum-yield` and `make
  iterator-prefetch`, in CI), but sign-off runs its mutants on the project
  testbench only.
- The ECO's sign-off configuration lists no planted fault, since the faults
  patch `rtl/` and the ECO reads its own copy of the RTL. They are run on
  release 1.2's configuration.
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

The test command is `make ci`. It runs the function checks of sign-off (lock,
design, bench, coverage and mutants) on the RTL, the flow through global
placement with its timing, floorplan and scan checks, the equivalence proof
of the placed netlist against the RTL, the early sign-off of the placed
design, the own checks that need no clock tree, the faulty cases that
every own check must reject, the unit testbenches of the request
generator's quantum yield and of the iterator's carries with their mutants,
the iterator's two testbenches of the section end on release 1.2 and on the
patched RTL, the function checks of sign-off on the patched RTL of release
1.3, and the check that the committed change in spare kinds is its
generator's. It took 10 min 43 s on a fresh clone of 217fbfe with an empty environment.

| Target | Result |
|---|---|
| `make` | synthesis to detailed placement, spare cells included, and equivalence |
| `make route` | clock tree, routing, the post-route ECO, final database and GDS, with timing of each mode and corner |
| `make signoff` | everything again from a clean build: release 1.2 and its hand-off views, the ECO of release 1.3 and its views, the whole sign-off of both with the release bars, the own checks on both, and the ECO's checks (`make eco-checks`) |
| `make handoff` | GDS, LEF, netlist, SPEF, the source SDC of each mode, and a stand-alone SDC and a Liberty model for each mode and corner, with the clock tree report, in `build/handoff/` |
| `make ci` | the CI checks above |
| `make own-checks`, `make own-checks-bad` | the project's own checks on the release layout, and their faulty cases |
| `make gating-equivalence` | each gated unit of 09a9658 against its release 1.1 RTL, clock gates taken as enables (`GATING_RTL=` for the working tree); `-bad` refuses two faulty gates, `-memories` and `-top` end inconclusive |
| `make power-profile` | sign-off's power by kind, region, gate, unit and register bank, with each bank's and gate's clocked and changing cycles (run on releases 1.1 and 1.2) |
| `make rate-spread` | the single-section rates over 500 transport seeds, for this RTL and that of `RATE_BASE` (release 1.1's by default) |
| `make quantum-yield` | the request generator's testbench of the quantum yield; `-bad` runs it on the surviving mutant |
| `make iterator-prefetch` | the layout iterator's testbench of its carries and prefetches; `-bad` runs it on three mutants |
| `make reply-loss` | every cycle of the single-section vector layouts of `test=types` charged to a host write or a cause of loss |
| `make eco`, `make eco-handoff`, `make eco-own-checks` | release 1.3: the patches in `eco/` applied to a copy of the RTL, synthesized, mapped and wired on the routed release 1.2 layout, with its GDS, timing, views and own checks in `build/eco/`; `ECO_CELLS=spares` wires the spare cells instead (the metal-only attempts of run 21) |
| `make eco-checks` | the register comparison of the two netlists (`eco-compare`), the changed cones by kind (`eco-cones`), equivalence of the patched RTL with the ECO's netlists, the cells and nets that the ECO changed and its faulty case, the changed GDS layers (`eco-masks`) and the faulty GDS pairs, and the slack through the ECO's cells |
| `make eco-spares` | the change in spare kinds, `eco/resumed_end_spares.v`, written again by its generator |
| `make iterator-idle`, `make iterator-end-review` | the iterator's testbenches of the section end on the patched RTL; `-release` runs each on release 1.2's RTL, which must fail with late idles |
| `make eco-rate-spread` | the single-section rates over 500 transport seeds for release 1.2's RTL and the patched RTL |
| `make model` | both protocol models (outside CI) |

The project needs the `signoff` command (the sign-off of record), OpenROAD,
Yosys, Verilator, KLayout with its Python module, ImageMagick, rumur (for
`make model`) and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are given in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macros and of the kit cells in the wrappers |
| `tb/`, `tests/cases/` | testbench, its generated cases, the own checks' faulty cases and the planted faults of the review table |
| `model/` | reference model and the case generator |
| `protocol/` | Murphi models of the reply protocol and the window pipeline |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, settings by stage |
| `eco/` | release 1.3's RTL patch, the change in spare kinds with its generator, and the scripts of the ECO on the routed layout |
| `scripts/` | the project's own checks, the power profile, the reply path's cycle count, the rate spread, the comparisons of GDS layers and hand-off views, and the unit testbenches of the quantum yield and the iterator |
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configurations of releases 1.2 and 1.3, the locked limits and the list of pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, their records, the recorded sign-off figures and the pictures |
