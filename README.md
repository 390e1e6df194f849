# rndv_engine

`rndv_engine` is the rendezvous datatype engine of one port of a dual-port
400 Gb/s HPC NIC. It walks the receiver's datatype (up to four nested
contiguous, vector and indexed levels), cuts its contiguous runs into tagged
remote reads of at most 4 KiB under a per-peer window, and writes every reply
beat straight to its host address through a 512-bit byte rotator. It is built
flat in ASAP7 at 1.0 GHz with eight SRAM macros, three clocks (`core_clk`,
`reg_clk`, `scan_clk`) and two modes (`func`, `shift`).

![routed layout](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.0, signed off.** `make signoff` on a clean checkout of commit
58ad62d rebuilt the block and its hand-off views from synthesis to GDS,
ran sign-off with the release bars (nothing pending) and gave **SIGNOFF PASS**
in both modes at SS, TT and FF, and every own check passed
([runs/12_release.rst](runs/12_release.rst)). The figures below come from that
run. The RTL was frozen at de41165 and changed once after the freeze, at
de3b54f, for the two findings C1 and C2 of the review table (the ports close
at the asynchronous assertion of each reset, and a register reset restarts
the window walk). The outline is fixed at the frozen netlist's die of
178.58 x 214.38 um (38,284 um2) and core of 174.26 x 210.06 um.

The integration notes are [doc/integration.rst](doc/integration.rst), and
`make handoff` writes the views into `build/handoff/`.

The table below gives each target against the figure measured on the release
layout. "Sign-off" is the `signoff` command, "own check" a script of
`scripts/` on the same extracted layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | at least 0 | +34.1 / +184.3 / +246.5 ps | sign-off |
| Hold slack, func, SS / TT / FF | at least 0 | +36.3 / +23.8 / +15.8 ps | sign-off |
| Setup slack, shift, SS / TT / FF | at least 0 | +370.1 / +561.7 / +666.6 ps | sign-off |
| Hold slack, shift, SS / TT / FF | at least 0 | +36.3 / +23.8 / +15.8 ps | sign-off |
| Clock uncertainty | setup 30 ps, hold 8 ps | as limited | sign-off (sdc) |
| Port budgets | reply 400, descriptor response 450, read request 450, host write 500, register port 3,600 ps | as limited | sign-off (sdc) |
| `core_clk` insertion delay, func and shift | at most 350 ps | 315.5 / 316.4 ps SS, 201.4 / 201.1 ps FF | own check |
| `core_clk` skew, whole domain, func and shift | at most 80 ps | 74.7 ps SS, 43.3 ps FF in both modes (107.7 ps SS with derates counted) | own check |
| Gated `core_clk` flops | at least 85% | 90.5% of 17,899, every enable met (setup +515.3 ps, hold +125.4 ps worst) | own check |
| SLVT cells | at most 28% | 6.5% | own check |
| Starting utilization | 53% | 52.9% in the fixed outline (60.0% placed, no fill) | own check, floorplan check |
| Die area (outline goal) | at most 38,284 um2 | 38,284 um2 | sign-off (goals) |
| Static IR drop | at most 3% per rail | 2.43% VSS, 2.31% VDD | sign-off |
| Outline | 1.2:1, long side west | 178.58 x 214.38 um | sign-off, floorplan check |
| Signal layers | M1 to M7 | M2 to M7 used, 0 router violations | sign-off (routing) |
| DRC, LVS | clean | pass | sign-off |
| Reset to handshake outputs | at most 500 ps (specification) | 391.0 ps worst | own check |
| Payload rate, 256-byte blocks | at least 400 Gb/s | 475.0 Gb/s (workload), 477.2 and 476.1 Gb/s on one section | bench `test=workload`, `test=types` |
| Coverage, mutants | 90%, 85% and 70% | lines 99.6%, branches 99.3%, mutants 28 of 30 and 19 of 20 | sign-off |
| Planted faults of the review table | each fails the bench | 15 of 15 | sign-off (faults) |
| Placed cells | about 50,000 planned | 71,752 synthesized, 86,499 placed (the planned size is corrected, N stays 2) | sign-off |

Closed in this release: the fixed outline, the reset handshakes (C1) and the
window walk after a register reset (C2), single-section line rate (S6, for
line-aligned blocks), the figures of the plan that rested on benches outside
the repository, a directed run for F2 and for S1, the post-route ECO stage
(run 10), the shift-mode insertion (the `scan_clk` port buffer), the hand-off
SDC and timing models of both modes with their check, the abstract check, the
clock tree report for each region and gate, and the integration notes.

Open or weak, none of which fails a check:

- 256-byte blocks that start inside a host line arrive as five beats and give
  393.4 Gb/s on any number of iterators, under the 400 Gb/s line rate. The
  reply path, not the iterator, sets it (review finding S6).
- The SRAMs have typical timing views only, so paths through them are
  estimates at SS and FF.
- ASAP7 has no LVS deck and no antenna rules in the kit's technology file;
  sign-off's DRC deck ran on 80 of 396 windows and left out 43,664 markers of
  rules that stock blocks break.
- The skew of the whole domain is 74.7 ps at SS against the limit of 80 ps,
  and 107.7 ps if the early and late derates are counted.
- The reset bound to `csr_ack` is timed by the own reset-port check, not by
  sign-off, because its 3.6 ns output delay cannot be absorbed by a reset
  bound of at most 1 ns.
- The stand-alone SDC keeps the reconvergence credit of the block's clock
  tree in its output budgets (up to 41.6 ps at SS), which a parent's registers
  do not share; the integration notes, section 1.3, say how to take it off.
- Three mutants survive: the iterator's run-length register, which by
  reasoning (not proof) no port can show, and two that change only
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
design, bench, coverage and mutants), the flow through global placement with
its timing, floorplan and scan checks, the equivalence proof of the placed
netlist against the RTL, the early sign-off of the placed design, the own
checks that need no clock tree, and the faulty cases that every own check must
reject. It took 6 min 16 s on a fresh clone of 58ad62d with an empty environment.

| Target | Result |
|---|---|
| `make` | synthesis to detailed placement, and equivalence |
| `make route` | clock tree, routing, the post-route ECO, final database and GDS, with timing of each mode and corner |
| `make signoff` | everything again from a clean build, the hand-off views, the whole sign-off with the release bars and the own checks |
| `make handoff` | GDS, LEF, netlist, SPEF, the source SDC of each mode, and a stand-alone SDC and a Liberty model for each mode and corner, with the clock tree report, in `build/handoff/` |
| `make ci` | the CI checks above |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and their faulty cases |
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
| `scripts/` | the project's own checks |
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs, their records, the recorded sign-off figures and the pictures |
