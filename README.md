# rndv_engine

`rndv_engine` is the rendezvous datatype engine of one port of a dual-port
400 Gb/s HPC NIC. It walks the receiver's datatype (up to four nested
contiguous, vector and indexed levels), cuts its contiguous runs into tagged
remote reads of at most 4 KiB under a per-peer window, and writes every reply
beat straight to its host address through a 512-bit byte rotator. It is built
flat in ASAP7 at 1.0 GHz with eight SRAM macros, three clocks (`core_clk`,
`reg_clk`, `scan_clk`) and two modes (`func`, `shift`).

![routed layout of release 1.1](runs/layout_eco.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.1, signed off.** Release 1.1 is the routed layout of release 1.0
with one functional ECO: the release queue of the reply path has eight
entries in place of four, so that 256-byte blocks that start inside a host
line reach the line rate (review finding S6). The RTL, constraints and flow of
release 1.0 are unchanged in `rtl/`, `constraints/` and `flow/`, and the
ECO's RTL patch and scripts are in `eco/`. `make signoff` on a clean checkout
of commit 55adbe4 rebuilt release 1.0 from synthesis to GDS and then the
ECO on its routed database, wrote the hand-off views of both, and gave
**SIGNOFF PASS** with the release bars for each (`signoff/rndv_engine.toml`
and `signoff/rndv_engine_eco.toml`), and every own check passed on both
layouts ([runs/15_release_1_1.rst](runs/15_release_1_1.rst)). The figures below
come from that run. The loss that the ECO removes is traced in
[runs/13_reply_loss.rst](runs/13_reply_loss.rst), and the ECO itself in
[runs/14_functional_eco.rst](runs/14_functional_eco.rst).

The outline is fixed at the frozen netlist's die of 178.58 x 214.38 um
(38,284 um2) and core of 174.26 x 210.06 um, and the ECO kept the pins, their
order and the outline, as sign-off's frozen check confirms. `make eco-handoff`
writes the views of release 1.1 into `build/eco/handoff/`, and `make handoff`
those of release 1.0 into `build/handoff/`. The clock tree reports by region
and gate of run 15 are [runs/clock_regions.rpt](runs/clock_regions.rpt)
(release 1.0) and [runs/clock_regions_eco.rpt](runs/clock_regions_eco.rpt)
(release 1.1).

The table below gives each target against the figures measured on the two
release layouts. "Sign-off" is the `signoff` command, "own check" a script of
`scripts/` on the same extracted layout.

| Target | Limit | Release 1.0 | Release 1.1 (ECO) | Source |
|---|---|---|---|---|
| Setup slack, func, SS / TT / FF | at least 0 | +34.1 / +184.3 / +246.5 ps | +26.1 / +178.3 / +241.5 ps | sign-off |
| Hold slack, func, SS / TT / FF | at least 0 | +36.3 / +23.8 / +15.8 ps | +39.2 / +26.1 / +16.4 ps | sign-off |
| Setup slack, shift, SS / TT / FF | at least 0 | +370.1 / +561.7 / +666.6 ps | +351.5 / +548.5 / +656.9 ps | sign-off |
| Hold slack, shift, SS / TT / FF | at least 0 | +36.3 / +23.8 / +15.8 ps | +39.2 / +26.1 / +16.4 ps | sign-off |
| Clock uncertainty | setup 30 ps, hold 8 ps | as limited | as limited | sign-off (sdc) |
| Port budgets | reply 400, descriptor response 450, read request 450, host write 500, register port 3,600 ps | as limited | as limited | sign-off (sdc) |
| `core_clk` insertion delay, func / shift | at most 350 ps | 315.5 / 316.4 ps SS, 201.4 / 201.1 ps FF | 317.4 / 318.3 ps SS, 216.1 / 215.8 ps FF | own check |
| `core_clk` skew, whole domain, both modes | at most 80 ps | 74.7 ps SS, 43.3 ps FF | 75.4 ps SS, 57.4 ps FF | own check |
| Gated `core_clk` flops | at least 85% | 90.5% of 17,899, enables +515.3 ps setup, +125.4 ps hold | 90.6% of 18,045, enables +502.6 ps setup, +134.7 ps hold | own check |
| SLVT cells | at most 28% | 6.5% | 7.3% | own check |
| Starting utilization | 53% | 52.9% (60.0% placed, no fill) | 53.2% of the patched netlist (60.6% placed) | own check |
| Die area (outline goal) | at most 38,284 um2 | 38,284 um2 | 38,284 um2, outline, pins and pin order unchanged | sign-off (goals, frozen) |
| Static IR drop | at most 3% per rail | 2.43% VSS, 2.31% VDD | 2.42% VSS, 2.30% VDD | sign-off |
| Outline | 1.2:1, long side west | 178.58 x 214.38 um | same | sign-off, floorplan check |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations | same | sign-off (routing) |
| DRC, LVS | clean | pass | pass | sign-off |
| Reset to handshake outputs | at most 500 ps (specification) | 391.0 ps | 392.3 ps | own check |
| Payload rate, workload | at least 400 Gb/s | 475.0 Gb/s | 508.4 Gb/s | bench `test=workload` |
| One section, 256-byte blocks on host lines | at least 400 Gb/s; 1.1 no lower than 1.0 | 477.2 and 476.1 Gb/s | 510.0 and 509.5 Gb/s | bench `test=types`, ECO goals |
| One section, 256-byte blocks inside host lines | at least 400 Gb/s | 393.4 Gb/s | 408.2 Gb/s | bench `test=types`, ECO goal |
| Coverage, mutants | 90%, 85% and 70% | lines 99.6%, branches 99.3%, mutants 28 of 30 and 19 of 20 | same | sign-off |
| Planted faults of the review table | each fails the bench | 15 of 15 | not listed for the ECO | sign-off (faults) |
| Placed cells | about 50,000 planned | 71,752 synthesized, 86,499 placed | 72,942 synthesized, 89,165 placed | sign-off |
| ECO changes against release 1.0 | ports, pins, pin order and outline held | | 3,440 cells added, 774 removed, 1 resized, 46 moved, 7,532 nets rerouted | sign-off (frozen) |

Closed in release 1.1: the line rate for 256-byte blocks that start inside a
host line (S6), as a functional ECO on the routed release 1.0 database with
its own sign-off. The own clock-slew check, which passed whenever the
constraints set no clock-path limit, is removed, and the clock report names
its inputs by their path in the repository. Closed in release 1.0: the fixed
outline, the reset handshakes (C1) and the window walk after a register reset
(C2), the post-route ECO stage, the hand-off SDC and timing models of both
modes with their check, the abstract check, the clock tree report for each
region and gate, and the integration notes.

Open or weak, none of which fails a check:

- With a short host credit pool, one buffered beat keeps every later beat on
  the reply buffer's path at half a beat a cycle until the input pauses
  (review finding S7). With eight release entries the input pauses less, and
  `test=descriptors` (16 credits) took 10,141 cycles against 9,133 in release
  1.0. A fix was tried on a copy of the RTL and is left to the next rebuild
  from RTL, because it touches the tag bank lookup.
- Unaligned 256-byte blocks run at 408.2 Gb/s against a bound of 409.6 Gb/s
  at one beat a cycle, so a transport slower than the testbench's gives no
  margin.
- The late arrivals within the iterator, tables and scatter regions, SRAM
  clock pins included, spread over 53.2, 57.4 and 46.5 ps at SS in release
  1.1 (52.3, 57.5 and 15.8 ps in release 1.0) against the tree builder's
  40 ps bound. The scatter region's latest sinks are the ECO's new flops. The
  plan's section 8.2 states the spreads and what the next rebuild of the tree
  would try, with a clock-path transition limit in its constraints.
- The ECO's setup slack at SS is +26.1 ps, on a path from a tag bank SRAM to
  the host credit counter, and rests on the SRAMs' typical views. The SRAMs
  have typical timing views only, so every path through them is an estimate
  at SS and FF.
- The ECO's sign-off lists no planted fault, since no check that can catch a
  fault sees the rate of one section; only its goals bound that rate.
- ASAP7 has no LVS deck and no antenna rules in the kit's technology file;
  sign-off's DRC deck ran on 80 of 396 windows and left out 44,938 markers of
  rules that stock blocks break (43,664 in release 1.0).
- The reset bound to `csr_ack` is timed by the own reset-port check, not by
  sign-off, because its 3.6 ns output delay cannot be absorbed by a reset
  bound of at most 1 ns.
- The stand-alone SDC keeps the reconvergence credit of the block's clock
  tree in its output budgets (up to 42.4 ps at SS in release 1.1), which a
  parent's registers do not share; the integration notes, section 1.3, say
  how to take it off.
- Three mutants survive in each release: the iterator's run-length register,
  which by reasoning (not proof) no port can show, and two that change only
  `hostwr_data` while `hostwr_valid` is low (a clock gate's test enable, an
  SRAM enable while idle). The specification's section 14.1 gives the
  reasons.
- The S1 case of `test=release` hits a window one cycle wide; a pipeline
  change of more than about five cycles fails the bench's range check.
- The hand-off views were written and checked against the block, but not used
  at a level above it. No ATPG was run; the scan check shifts a pattern
  through every chain.

The runs and their records are in [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command is `make ci`. It runs the function checks of sign-off (lock,
design, bench, coverage and mutants) on the RTL and on the ECO's patched copy,
the flow through global placement with its timing, floorplan and scan checks,
the equivalence proof of the placed netlist against the RTL, the early
sign-off of the placed design, the own checks that need no clock tree, and the
faulty cases that every own check must reject. It took 9 min 33 s on a fresh
clone of 55adbe4 with an empty environment.

| Target | Result |
|---|---|
| `make` | synthesis to detailed placement, and equivalence |
| `make route` | clock tree, routing, the post-route ECO, final database and GDS, with timing of each mode and corner |
| `make eco` | release 1.1: the patches of `eco/` applied to a copy of the RTL, its synthesis, the edits of the routed release 1.0 database, incremental routing, the timing repair, the final database and GDS, with timing of each mode and corner |
| `make eco-equivalence` | the patched RTL against the ECO's synthesized netlist, and that against the ECO's final netlist |
| `make signoff` | everything again from a clean build for both releases, their hand-off views, the whole sign-off of each with the release bars and the own checks on each layout |
| `make handoff`, `make eco-handoff` | GDS, LEF, netlist, SPEF, the source SDC of each mode, and a stand-alone SDC and a Liberty model for each mode and corner, with the clock tree report, in `build/handoff/` (release 1.0) or `build/eco/handoff/` (release 1.1) |
| `make ci` | the CI checks above |
| `make own-checks`, `make eco-own-checks`, `make own-checks-bad` | the project's own checks on release 1.0 or 1.1, and their faulty cases |
| `make reply-loss`, `make reply-loss-eco` | every cycle of the single-section layouts of `test=types` charged to a host write or a cause of loss, on the RTL or the patched copy |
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
| `eco/` | the RTL patch of release 1.1 and the scripts of its functional ECO |
| `scripts/` | the project's own checks, and the reply path's cycle count |
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, their records, the recorded sign-off figures and the pictures |
