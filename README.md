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

**Signed off.** `make signoff` on a clean checkout of commit d392dbb rebuilt
the block to GDS and gave **SIGNOFF PASS** in both modes at SS, TT and FF, and
every own check passed ([runs/09_make_signoff.rst](runs/09_make_signoff.rst)).
The figures are those of run 08 on the same layout
([runs/08_signoff_pass.rst](runs/08_signoff_pass.rst)). No item is pending. The RTL is frozen at commit de41165: from
there on an RTL change needs a reason from a report, a review or a failing
test, written in its commit. At 53% starting utilization the frozen netlist
gives a die of 178.58 x 214.38 um (38,284 um2) and a core of
174.26 x 210.06 um.

The table below gives each target against the figure measured on that layout.
"Sign-off" is the `signoff` command's run 08 (repeated by run 09), "own
check" a script of `scripts/` on the same extracted layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, func, SS / FF | at least 0 | +53.2 ps / +254.1 ps | sign-off |
| Hold slack, func, SS / FF | at least 0 | +25.5 ps / +8.9 ps | sign-off |
| Setup slack, shift, SS / FF | at least 0 | +990.7 ps / +994.9 ps | sign-off |
| Hold slack, shift, SS / FF | at least 0 | +25.5 ps / +8.9 ps | sign-off |
| Clock uncertainty | setup 30 ps, hold 8 ps | as limited | sign-off (sdc) |
| Port budgets | reply 400, descriptor response 450, read request 450, host write 500, register port 3,600 ps | as limited | sign-off (sdc) |
| `core_clk` insertion delay | at most 350 ps | 300.5 ps SS, 191.4 ps FF | own check |
| `core_clk` skew, whole domain | at most 80 ps | 62.7 ps SS, 37.6 ps FF (95.4 ps SS with derates counted) | own check |
| Gated `core_clk` flops | at least 85% | 90.5% of 17,899, every enable met (setup +477 ps, hold +135 ps worst) | own check |
| SLVT cells | at most 28% | 5.6% | own check |
| Starting utilization | 53% | 53.0% (59.6% placed, no fill) | own check |
| Static IR drop | at most 3% per rail | 2.43% (17.0 mV) | sign-off |
| Outline | 1.2:1, long side west | 178.58 x 214.38 um | sign-off, floorplan check |
| Signal layers | M1 to M7 | M2 to M7 used, 0 router violations | sign-off (routing) |
| DRC, LVS | clean | pass | sign-off |
| Payload rate, 256-byte blocks | at least 400 Gb/s | 475 Gb/s | bench `test=workload` |
| Coverage, mutants | 90%, 85% and 70% | lines 99.6%, branches 99.2%, mutants 28 of 30 and 19 of 20 | sign-off |
| Placed cells | about 50,000 planned | 72,227 synthesized, 83,723 placed (the planned size is corrected, N stays 2) | sign-off |

Known weaknesses, none of which fails a check:

- The SRAMs have typical timing views only, so paths through them are
  estimates at SS and FF.
- ASAP7 has no LVS deck and no antenna rules; sign-off's DRC deck ran on 80
  of 396 windows and left out 41,581 markers of rules that stock blocks break.
- Hold at FF has 8.9 ps of margin.
- Three mutants survive: one in the iterator's run-length register, which by
  reasoning (not proof) no port can show, and two without an effect at the
  ports (a clock gate's test enable, an SRAM enable while idle). The
  specification's section 14.1 gives the reasons.
- The hand-off views (`make handoff`) were written but not used at a level
  above this block.
- No ATPG was run; the scan check shifts a pattern through every chain.

The runs and their records are in [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command is `make ci`. It runs the function checks of sign-off (lock,
design, bench, coverage and mutants), the flow through global placement with
its timing, floorplan and scan checks, the equivalence proof of the placed
netlist against the RTL, the early sign-off of the placed design, the own
checks that need no clock tree, and the faulty cases that every own check must
reject. It takes about eight minutes on 8 cores.

| Target | Result |
|---|---|
| `make` | synthesis to detailed placement, and equivalence |
| `make route` | clock tree, routing, final database and GDS, with timing of each mode and corner |
| `make signoff` | everything again from a clean build, the whole sign-off and the own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff/` |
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
| `tb/`, `tests/cases/` | testbench, its generated cases and the own checks' faulty cases |
| `model/` | reference model and the case generator |
| `protocol/` | Murphi models of the reply protocol and the window pipeline |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, settings by stage |
| `scripts/` | the project's own checks |
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs, their records, the recorded sign-off figures and the pictures |
