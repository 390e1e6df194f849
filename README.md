# rndv_engine

`rndv_engine` is the rendezvous datatype engine of one port of a dual-port
400 Gb/s HPC NIC. It walks the receiver's datatype (up to four nested
contiguous, vector and indexed levels), cuts its contiguous runs into tagged
remote reads of at most 4 KiB under a per-peer window, and writes every reply
beat straight to its host address through a 512-bit byte rotator. It is built
flat in ASAP7 at 1.0 GHz with eight SRAM macros, three clocks (`core_clk`,
`reg_clk`, `scan_clk`) and two modes (`func`, `shift`).

![routed layout of release 1.2](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.2: signed off. `make signoff` on a clean checkout of commit
2dd686f gave SIGNOFF PASS with the release bars, and every own check
passed.**
Release 1.2 is rebuilt from the RTL, with release 1.1's eight-entry release
queue folded into `rtl/`, and cuts the power spent on clocks that carry no
work: one regional gate for each iterator, 65 fine-grain gates on register
banks that load from a strobe and otherwise hold (8,994 flops), and a gate on
the clock pin of each of the six SRAMs of the iterator and tables regions,
opened by its chip enable. A buffered reply beat now turns direct at the head
of the input queue (review finding S7), the clock tree is rebuilt with the
SRAM branches as sinks of their regions and a 75 ps clock-path transition
limit, and nine banks of spare cells are placed for a later metal-only ECO.
The layout iterator folds a carry over inner levels that are not indexed
into one cycle and asks for an outer level's next displacement as the level
takes an element, which brings the single-section rates of 256-byte blocks
to release 1.1's goals, and the clock tree is now estimated on the router's
clock layers, which took 18 to 22 ps off its latest sink
([runs/20_iterator_fold.rst](runs/20_iterator_fold.rst)). The outline, pins,
pin order, floorplan and grid of release 1.0 are kept. `make signoff` on a
clean checkout of commit 2dd686f rebuilt release 1.2 from synthesis to GDS,
wrote its hand-off views and ran the whole sign-off with the release bars
and every own check in 23 min 22 s: 30 checks passed, nothing is pending,
and every own check passed (run 20). Its figures equal those of `signoff run
--record` on the build of ea5d44d, which renewed `runs/signoff.csv`. The
figures of release 1.2 below come from that run, and those of release 1.1
from run 15 on commit 55adbe4, which still builds release 1.1. The first build of
release 1.2 (run 17, commit 9743d63) missed the two rate goals, and runs 18
and 19 hold its power profile, the gates proved unit by unit, the rate
spread that explained the miss and the quantum yield testbench. The power of
release 1.1 by region, unit and bank, which is the reason for the changes,
is in [runs/16_power_profile.rst](runs/16_power_profile.rst).

The table below gives each target against the figures measured on the two
release layouts. "Sign-off" is the `signoff` command, "own check" a script of
`scripts/` on the same extracted layout.

| Target | Limit | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Power on the workload, TT | release goal at most 59.5 mW | 70.4 mW | 48.4 mW | sign-off (power, goals) |
| Clock, sequential, combinational, macro power | | 7.2, 19.5, 4.5, 39.2 mW | 5.1, 10.8, 4.2, 28.4 mW | sign-off (power) |
| Workload energy | | 358.2 nJ | 246.3 nJ | sign-off (power) |
| Setup slack, func, SS / TT / FF | at least 0 | +26.1 / +178.3 / +241.5 ps | +48.0 / +191.0 / +252.2 ps | sign-off |
| Hold slack, func, SS / TT / FF | at least 0 | +39.2 / +26.1 / +16.4 ps | +34.8 / +21.9 / +14.6 ps | sign-off |
| Setup slack, shift, SS / TT / FF | at least 0 | +351.5 / +548.5 / +656.9 ps | +436.8 / +609.0 / +706.8 ps | sign-off |
| Hold slack, shift, SS / TT / FF | at least 0 | +39.2 / +26.1 / +16.4 ps | +34.8 / +21.9 / +14.1 ps | sign-off |
| Clock uncertainty | setup 30 ps, hold 8 ps | as limited | as limited | sign-off (sdc) |
| Port budgets | reply 400, descriptor response 450, read request 450, host write 500, register port 3,600 ps | as limited | as limited | sign-off (sdc) |
| Clock-path transition | 75 ps at every corner (release 1.2's constraints) | not limited | 64.4 ps SS, 58.2 ps TT, 56.5 ps FF at worst over 21,642 clock pins | sign-off (electrical), own check |
| `core_clk` insertion delay, func / shift | at most 350 ps | 317.4 / 318.3 ps SS, 216.1 / 215.8 ps FF | 335.9 / 336.8 ps SS, 220.0 / 219.6 ps FF | own check |
| `core_clk` skew, whole domain, both modes | at most 80 ps | 75.4 ps SS, 57.4 ps FF | 59.3 ps SS, 39.2 ps FF | own check |
| Widest region spread at SS, as built / with the SRAM lead counted | tree bound 40 ps | 57.4 ps (tables) / not reported | 57.3 ps (iterator) / 22.3 ps (iterator) | clock report |
| Gated `core_clk` flops | at least 85% | 90.6% of 18,045 | 92.0% of 18,047, 8,994 behind fine gates; enables +99.2 ps setup, +83.5 ps hold | own check |
| SLVT cells | at most 28% | 7.3% | 7.3% | own check |
| Starting utilization | 53% | 53.2% (60.6% placed) | 52.6% (60.4% placed) | own check |
| Die area (outline goal) | at most 38,284 um2 | 38,284 um2 | 38,284 um2, outline, pins and pin order of release 1.0 | sign-off (goals) |
| Static IR drop | at most 3% per rail | 2.42% VSS, 2.30% VDD | 1.56% VSS, 1.49% VDD | sign-off |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations | same | sign-off (routing) |
| DRC, LVS | clean | pass | pass | sign-off |
| Reset to handshake outputs | at most 500 ps (specification) | 392.3 ps | 369.0 ps | own check |
| Payload rate, workload | at least 400 Gb/s; 1.2 at least 508.4 | 508.4 Gb/s | 508.4 Gb/s | bench `test=workload`, goals |
| One section, 256-byte blocks on host lines | at least 400 Gb/s; 1.2 at least 510.0 and 509.5 | 510.0 and 509.5 Gb/s | 510.2 and 510.0 Gb/s | bench `test=types`, goals |
| One section, 256-byte blocks inside host lines | at least 400 Gb/s; 1.2 at least 408.2 | 408.2 Gb/s | 408.5 Gb/s | bench `test=types`, goals |
| Reply path, 16 credits (`test=descriptors`) | | 10,141 cycles | 7,285 cycles | bench |
| Coverage, mutants | 90%, 85% and 70% | lines 99.6%, branches 99.3%, mutants 28 of 30 and 19 of 20 | lines 99.6%, branches 99.2%, mutants 29 of 30 and 17 of 20 | sign-off |
| Planted faults of the review table | each fails the bench | 15 of 15 (release 1.0) | 15 of 15 | sign-off (faults) |
| Placed cells | about 50,000 planned | 72,942 synthesized, 89,165 placed | 70,361 synthesized, 87,297 placed | sign-off |

Closed in release 1.2: the power goal (48.4 mW against at most 59.5 mW on
the locked workload), the single-section rate goals of release 1.1 (510.2
and 510.0 Gb/s against 510.0 and 509.5, met on 455 and 474 of 500 transport
seeds by `make rate-spread`), review finding S7 (`test=descriptors` takes
7,285 cycles against 10,141), the region spreads of the tree against its
bound (every region within 40 ps with the SRAM lead counted, the widest 22.3
ps), a clock-path transition limit in the constraints with an own check of
every clock pin, spare cells, the equivalence of each gated unit with its
release 1.1 RTL, and unit testbenches of the quantum yield and of the
iterator's carries that catch the mutants which sign-off leaves alive.
Closed in release 1.1: the line rate for 256-byte blocks that start inside a
host line (S6). Closed in release 1.0: the fixed outline, the reset
handshakes (C1), the window walk after a register reset (C2), the post-route
ECO stage, the hand-off views and their checks, and the integration notes.

Open or weak:

- The rate goals are release 1.1's figures at the testbench's seed 1. They
  depend on the transport model's random draws, and the release RTL meets
  them on 91% and 95% of 500 seeds, with means of 510.17 and 509.73 Gb/s
  (run 20).
- The `core_clk` insertion is 336.8 ps at SS against the 350 ps limit. The
  tree builder's estimate now lies within 2.4 ps of the routed tree on
  average (run 20), but the latest sinks are still on padded branches, about
  one padding step over the latest unpadded one. A resumed single-run
  section leaves its iterator idle one cycle late (review finding I4).
- The gating is proved unit by unit (`make gating-equivalence`, run 19) on
  the gated RTL of 09a9658: each of the six changed units equals its release
  1.1 RTL with the clock gates taken as enables. The folded sweep changes the
  iterator's run timing, so its unit is no longer equivalent to release
  1.1's, as expected. Three parts are not proved. The per-iterator gates of
  the top level rest on the testbench assertions at each gate and on the
  testbench. The memory gates, compared with the macro's simulation model as
  logic, and the whole block in one job end inconclusive, and the testbench
  stands in (plan, section 14.3). Gated window write data in `flow_control`
  gave a difference at the window SRAM's data pins that was not traced, so
  that unit keeps release 1.1's clocking.
- The memory gates' saving rests on the SRAMs' typical views, which charge
  the same energy at every clock edge whatever the chip enable. The SRAMs
  have typical timing views only, so every path through them is an estimate.
- Four mutants survive sign-off's mutation check (29 of 30 and 17 of 20
  caught, above the limits): the reply buffer SRAM's chip enable held high
  and the iterator's run-length register, both explained in the plan's
  section 14.1, the quantum pick of `request_generator` stuck at 0, and the
  iterator's prefetch of an outer displacement during the sweep held off.
  The last two have unit testbenches that fail on them (`make quantum-yield`
  and `make iterator-prefetch`, in CI), but sign-off runs its mutants on the
  project testbench only.
- The starting utilization is 52.6%, within a point of 53%, because the gates
  removed hold muxes from a netlist placed in the fixed outline.
- The unaligned 256-byte blocks run at 408.5 Gb/s against a bound of 409.6
  Gb/s at one beat a cycle.
- ASAP7 has no LVS deck and no antenna rules in the kit's technology file,
  and sign-off's DRC deck runs on 80 of 396 windows a run. Four more draws
  of 80 windows on the first release 1.2 layout (seeds 2 to 5, run 19)
  passed too, but the draws overlap and the windows covered in all were not
  counted.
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
every own check must reject, and the unit testbenches of the request
generator's quantum yield and of the iterator's carries with their mutants.
It took 5 min 44 s on a fresh clone of 2dd686f with an empty environment.

| Target | Result |
|---|---|
| `make` | synthesis to detailed placement, spare cells included, and equivalence |
| `make route` | clock tree, routing, the post-route ECO, final database and GDS, with timing of each mode and corner |
| `make signoff` | everything again from a clean build, the hand-off views, the whole sign-off with the release bars and the own checks |
| `make handoff` | GDS, LEF, netlist, SPEF, the source SDC of each mode, and a stand-alone SDC and a Liberty model for each mode and corner, with the clock tree report, in `build/handoff/` |
| `make ci` | the CI checks above |
| `make own-checks`, `make own-checks-bad` | the project's own checks on the release layout, and their faulty cases |
| `make gating-equivalence` | each gated unit of 09a9658 against its release 1.1 RTL, clock gates taken as enables (`GATING_RTL=` for the working tree); `-bad` refuses two faulty gates, `-memories` and `-top` end inconclusive |
| `make power-profile` | sign-off's power by kind, region, gate, unit and register bank, with each bank's and gate's clocked and changing cycles (run on releases 1.1 and 1.2) |
| `make rate-spread` | the single-section rates over 500 transport seeds, for this RTL and that of `RATE_BASE` (release 1.1's by default) |
| `make quantum-yield` | the request generator's testbench of the quantum yield; `-bad` runs it on the surviving mutant |
| `make iterator-prefetch` | the layout iterator's testbench of its carries and prefetches; `-bad` runs it on three mutants |
| `make reply-loss` | every cycle of the single-section vector layouts of `test=types` charged to a host write or a cause of loss |
| `make eco`, `make eco-equivalence`, `make eco-handoff`, `make eco-own-checks` | a functional ECO of the patches in `eco/` on the routed release layout; there is no patch in release 1.2, so these are not run |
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
| `eco/` | the scripts of a functional ECO on the routed layout, run once a patch is placed there |
| `scripts/` | the project's own checks, the power profile, the reply path's cycle count, the rate spread and the unit testbenches of the quantum yield and the iterator |
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configuration, the locked limits and the list of pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, their records, the recorded sign-off figures and the pictures |
