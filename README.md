# rndv_engine

`rndv_engine` is the rendezvous datatype engine of one port of a dual-port
400 Gb/s HPC NIC. It walks the receiver's datatype (up to four nested
contiguous, vector and indexed levels), cuts its contiguous runs into tagged
remote reads of at most 4 KiB under a per-peer window, and writes every reply
beat straight to its host address through a 512-bit byte rotator. It is built
flat in ASAP7 with eight SRAM macros, three clocks (`core_clk`, `reg_clk`,
`scan_clk`) and two modes (`func`, `shift`). One RTL is built in three
configurations: two speed grades in the release outline, with `core_clk` at
1.0 GHz and at 1.1 GHz, and a compact derivative at 1.0 GHz in an outline of
at most 32,500 um2.

![routed layout of the 1.0 GHz grade](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst). The runs are listed in
[runs/runs.rst](runs/runs.rst), and releases 1.0 to 1.5 in
[runs/releases.rst](runs/releases.rst).

## Status

**Release 1.6 is signed off in all three configurations.** `make signoff`
on a clean checkout of commit ae98f1a rebuilt the 1.0 GHz grade, the 1.1 GHz
grade and the compact derivative from synthesis to GDS with their hand-off
views, and gave SIGNOFF PASS with the release bars for each (30 checks, the
record check included), with every own check passing on each layout, in
1 h 9 min 7 s. Every sign-off figure but the simulation time equals that of
run 24's record runs, and `signoff/pending` is empty.

Release 1.6 folds release 1.5's two register interface fixes (review
findings M1 and M2) into `rtl/` and their directed cases into the
testbench, and rebuilds both speed grades from that RTL with no change of
floorplan, constraints or flow. The compact derivative fits a chip slot of
32,500 um2: a die of 164.65 x 197.37 um (32,496 um2) at 62.2% starting
utilization, with the same bands, macro columns and pins as the release
outline and band widths derived from release 1.4's measured cell area (plan,
section 16). Its layout with those widths, the second after one with widths
set before the measurement, met every target (run 24).
Closed in release 1.6 are review findings D1 to D5 of the plan and N1 to N5
of release 1.5, among them a netlist comparison of the ECO stage that
decides every point (N5), and the history of releases 1.0 to 1.5 has moved
to `runs/`.

Each target is given below against the measured figures. "Sign-off" is the
`signoff` command, "own check" a script of `scripts/` on the same layout.
Release 1.5's figures come from run 23's record runs on the builds of
09bba3b, and release 1.6's from run 24's on builds of ae98f1a.

| Target | Limit | 1.5, 1.0 GHz | 1.6, 1.0 GHz | 1.5, 1.1 GHz | 1.6, 1.1 GHz | compact | Source |
|---|---|---|---|---|---|---|---|
| COMPLETION read at a core reset's first edge | reads 0 (interface, 5.3) | 0 | 0 | 0 | 0 | 0 | completion run |
| POST to a slot waiting in a full queue | ignored (interface, 6) | ignored | ignored | ignored | ignored | ignored | completion run |
| `core_clk` period | 1.0 ns; grade 0.909 ns | 1.0 ns | 1.0 ns | 0.909 ns | 0.909 ns | 1.0 ns | sign-off (sdc, goals) |
| Power on the workload, TT | at most 59.5 mW; 63.0 mW at 1.1 GHz | 48.5608 mW | 48.7364 mW | 50.8533 mW | 51.1166 mW | 48.4810 mW | sign-off (power, goals) |
| Setup slack, func, SS / TT / FF | at least 0 | +48.6 / +188.0 / +248.4 ps | +32.3 / +165.1 / +231.5 ps | +25.0 / +128.8 / +180.6 ps | +36.7 / +134.0 / +179.7 ps | +78.2 / +192.1 / +254.9 ps | sign-off |
| Hold slack, func, SS / TT / FF | at least 0 | +37.8 / +24.3 / +15.7 ps | +35.7 / +24.5 / +13.9 ps | +38.3 / +24.1 / +16.2 ps | +38.0 / +24.7 / +13.0 ps | +35.1 / +22.9 / +15.3 ps | sign-off |
| Setup slack, shift, SS / TT / FF | at least 0 | +401.2 / +583.2 / +685.4 ps | +397.1 / +574.7 / +677.1 ps | +256.1 / +470.3 / +590.2 ps | +378.2 / +536.9 / +622.8 ps | +433.5 / +616.2 / +709.6 ps | sign-off |
| Hold slack, shift, FF | at least 0 | +15.7 ps | +13.9 ps | +16.2 ps | +12.1 ps | +14.3 ps | sign-off |
| Clock uncertainty | setup 30 ps, hold 8 ps | as limited | as limited | as limited | as limited | as limited | sign-off (sdc) |
| Port budgets | reply 400, descriptor response 450, read request 450, host write 500, register port 3,600 ps | as limited | as limited | as limited | as limited | as limited | sign-off (sdc) |
| Clock-path transition, SS / TT / FF | 75 ps at every corner | 64.3 / 57.1 / 54.7 ps | 62.0 / 57.4 / 57.2 ps | 71.4 / 60.5 / 57.7 ps | 67.0 / 61.3 / 59.6 ps | 60.0 / 50.7 / 49.7 ps | sign-off (electrical), own check |
| `core_clk` insertion, func / shift, SS | at most 350 ps | 331.2 / 331.6 ps | 319.6 / 320.0 ps | 337.5 / 338.4 ps | 325.2 / 325.3 ps | 333.4 / 333.8 ps | own check |
| `core_clk` skew, SS / FF | at most 80 ps | 49.7 / 42.5 ps | 49.3 / 38.2 ps | 46.3 / 35.1 ps | 49.3 / 33.6 ps | 47.4 / 39.2 ps | own check |
| Gated `core_clk` flops | at least 85% | 92.0% of 18,047 | 92.0% of 18,047 | 92.0% of 18,047 | 92.0% of 18,047 | 92.0% of 18,047 | own check |
| Gate enables, worst setup at SS / hold at FF | met at SS and FF | +131.0 / +99.2 ps | +143.4 / +69.2 ps | +92.8 / +86.8 ps | +122.5 / +67.5 ps | +173.5 / +70.1 ps | own check |
| SLVT cells | at most 28% | 7.5% | 7.2% | 9.0% | 8.6% | 10.8% | own check |
| Starting utilization | 53%; 62.2% compact | 52.6% (61.2% placed) | 52.6% (60.9% placed) | 52.6% (61.2% placed) | 52.6% (61.1% placed) | 62.2% (72.6% placed) | own check |
| Die area (outline goal) | at most 38,284 um2; 32,500 um2 compact | 38,284 um2 | 38,284 um2 | 38,284 um2 | 38,284 um2 | 32,496 um2 | sign-off (goals) |
| Static IR drop | at most 3% per rail | 1.56% | 1.56% | 1.58% | 1.59% | 0.97% | sign-off |
| Signal layers | M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations | M2 to M7, 0 router violations | M2 to M7, 0 router violations | M2 to M7, 0 router violations | sign-off (routing) |
| DRC, LVS | clean | pass | pass | pass | pass | pass | sign-off |
| Reset to handshake outputs | at most 500 ps (specification) | 425.9 ps | 392.4 ps | 344.7 ps | 324.7 ps | 357.0 ps | own check |
| Payload rate, workload | at least 400 Gb/s; goals 508.4 and 558.5 | 508.4 Gb/s | 508.4 Gb/s | 558.5 Gb/s | 558.5 Gb/s | 508.4 Gb/s | bench `test=workload`, goals |
| One section, 256-byte blocks on host lines | goals 510.0 and 509.5; 561.3 and 560.7 at 1.1 GHz | 510.2 and 510.0 Gb/s | 510.2 and 510.0 Gb/s | 561.3 and 560.7 Gb/s | 561.3 and 560.7 Gb/s | 510.2 and 510.0 Gb/s | bench `test=types`, goals |
| One section, 256-byte blocks inside host lines | goal 408.2; 449.3 at 1.1 GHz | 408.5 Gb/s | 408.5 Gb/s | 449.3 Gb/s | 449.3 Gb/s | 408.5 Gb/s | bench `test=types`, goals |
| Coverage, mutants | 90%, 85% and 70% | lines 99.6%, branches 99.2%, mutants 29 of 30 and 17 of 20, on the patched RTL | lines 99.6%, branches 99.2%, mutants 29 of 30 and 17 of 20 | lines 99.6%, branches 99.2%, mutants 29 of 30 and 17 of 20, on the patched RTL | lines 99.6%, branches 99.2%, mutants 29 of 30 and 17 of 20 | lines 99.6%, branches 99.2%, mutants 29 of 30 and 17 of 20 | sign-off |
| Planted faults of the review table | each fails the bench | not listed, they patch `rtl/` | 15 of 15 | not listed | 15 of 15 | 15 of 15 | sign-off (faults) |
| Placed cells | about 50,000 planned | 90,026 | 88,620 | 89,915 | 89,028 | 90,112 | sign-off |
| Spare cells | every control flop within 18 um of each kind | all still free | 1,482 in 114 banks, within 12.0 um | all still free | 1,456 in 112 banks, within 17.4 um | 1,534 in 118 banks, within 14.3 um | own check |
| Timing models against the flat block | within 5 ps | 5.513 ps, a miss | 1.617 ps | 0.662 ps | 0.770 ps | 1.631 ps | own check |

Open or weak:

- The global-route stage's hold repair also pads endpoints that already meet
  hold, which put release 1.5's 1.1 GHz worst path through two hold buffers
  (N3). The rebuilt grades keep the flow, so the padding stands: the
  compact layout's worst setup path carries 111.9 ps of it, with +78.2 ps
  left.
- The ECO stage's netlist comparison now decides every point (N5), but the
  witnesses that its cone copy reads still depend on run time and threads,
  so an ECO's matched cells can differ between machines.
- The compact layout drops 0.97% of IR against the release outline's 1.56%,
  and the cause was not traced. No cell area was recovered there, and none
  was needed.
- Sign-off holds twelve bench runs, so the completion run is an extra bench,
  which a release run does not count. Its bounds are its own choices, STATUS
  and CMD_SPACE may still show the queues at a core reset's first edge (V1),
  and the accept proof assumes the message unit's inputs as the block drives
  them.
- The testbench fails below about 0.85 ns, and with a Verilator seed other
  than 7 its last resets run trips two RTL assertions early (V5).
- The rate goals are seed 1's figures, missed on some of 500 transport seeds
  (run 22).
- The idle and gating proofs leave out the top level, the memory gates and
  scan mode. Every SRAM path and the memory gates' saving rest on the SRAMs'
  typical views only.
- Four mutants survive sign-off (two are caught by unit testbenches in CI), and
  CI runs the mutants in the 1.0 GHz grade only.
- The release outline starts at 52.6% utilization against 53%. ASAP7 has no
  LVS deck or antenna rules, and sign-off's DRC covers 80 of 396 windows.
- The `csr_ack` reset bound is timed by an own check only, and the stand-alone
  SDC keeps the tree's reconvergence credit in its output budgets. The S1 case
  of `test=release` hits a one-cycle window, no ATPG was run, and the hand-off
  views were not used above the block.

## Building and testing

The test command is `make ci`. It runs sign-off's function checks on the RTL,
the 1.0 GHz grade's flow through global placement with its timing, floorplan,
scan, equivalence, early sign-off and own checks, the 1.1 GHz grade's bench
and coverage at 0.909 ns with its placement, floorplan check and early
sign-off, and the compact derivative's placement with its floorplan checks and
early sign-off (`ci-compact`). It also runs the faulty cases of the own
checks, the unit testbenches and proofs with their mutants, and the
completion run on release 1.4's RTL, which must fail. It took 11 min 52 s on
a fresh clone of e5cc611 with an empty environment (12 min 37 s on ad688e6,
beside the release run).

`make TARGET` builds the 1.0 GHz grade in `build/`, and `GRADE=1g1` or
`GRADE=compact` the other configurations in `build/1g1/` or `build/compact/`.

| Target | Result |
|---|---|
| `make` | synthesis to detailed placement, spare cells included, and equivalence |
| `make route` | clock tree, routing, the post-route ECO, final database and GDS, with timing of each mode and corner |
| `make signoff` | everything again from a clean build for the configurations 1g0, 1g1 and compact, with their hand-off views, each one's whole sign-off with the release bars and the own checks on each layout |
| `make handoff` | GDS, LEF, netlist, SPEF, the source SDC of each mode, and a stand-alone SDC and a Liberty model for each mode and corner, with the clock tree report, in `build/handoff_1g0/`, and in `handoff_1g1/` or `handoff_compact/` in the other folders |
| `make own-checks`, `make own-checks-bad` | the project's own checks on the configuration's layout, and their faulty cases |
| `make check-floorplan-compact-bad` | with `GRADE=compact`, the compact floorplan check must refuse the 1.0 GHz grade's placement |
| `make timing-classes` | endpoint slack of the final layout by unit and class, with slack histograms by unit, at every corner in both modes |
| `make measure-bands` | cell area by kind and global-route usage by layer for each band of a routed layout |
| `make congestion-map` | the global router's usage of each global cell as a picture, with the macro outlines |
| `make rate-spread` | the single-section rates over 500 transport seeds at 1.0 and 0.909 ns, for release 1.3's RTL and for `rtl/` |
| `make iterator-idle`, `make iterator-end-review`, `make quantum-yield`, `make iterator-prefetch` | unit testbenches of the iterator's section end and carries and of the quantum yield; `-release` and `-bad` must fail |
| `make iterator-idle-proof`, `make completion-accept-proof` | the proofs that an idle iterator changes no flop behind its gate and that the `slot_active` clear lands at every accept; `-bad` must fail |
| `make gating-equivalence` | each gated unit of 09a9658 against its release 1.1 RTL, clock gates taken as enables |
| `make power-profile` | sign-off's power by kind, region, gate, unit and register bank |
| `make reply-loss` | every cycle of the single-section vector layouts of `test=types` charged to a host write or a cause of loss |
| `make completion-bench-release` | the completion run on release 1.4's RTL from its commit, which must fail at 1.0 and 0.909 ns |
| `make bench-cycles` | every bench run and the completion run on release 1.5 from its commit and on `tb/` with `rtl/`, at both periods, with equal cycle counts |
| `make eco`, `make eco-handoff`, `make eco-checks` | the ECO stage for a change given as `ECO_PATCHES` on the configuration's routed layout, its hand-off views, and its checks |
| `make model` | both protocol models (outside CI) |

Release 1.5 is built from its own commit with `git checkout 2a271c1 && make
signoff`, and release 1.3 likewise from 217fbfe. Release 1.5 is an ECO of new
cells on release 1.4's layouts and not metal-only: its three mappings onto
the spare cells, which missed setup, were placements of one logic mapping
(64 per-bit clears fed by a decoded accept), and a change of another kind,
such as offering a completion only when the queue can take it, was not
tried (N1). Its release run can stop at the netlist comparison: on another
machine the equivalence tool named 60 of the 71 changed registers and the
target refused the list (N5, [runs/releases.rst](runs/releases.rst),
section 7.5).

The project needs the `signoff` command (the sign-off of record), OpenROAD,
Yosys, SymbiYosys with Z3 and Yices (for the proofs), Verilator, KLayout with its
Python module, ImageMagick, rumur (for `make model`) and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are given in [tools/README.rst](tools/README.rst).
