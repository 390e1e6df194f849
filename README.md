# rndv_engine

`rndv_engine` is the rendezvous datatype engine of one port of a dual-port
400 Gb/s HPC NIC. It walks the receiver's datatype (up to four nested
contiguous, vector and indexed levels), cuts its contiguous runs into tagged
remote reads of at most 4 KiB under a per-peer window, and writes every reply
beat straight to its host address through a 512-bit byte rotator. It is built
flat in ASAP7 at 1.0 GHz with eight SRAM macros, three clocks (`core_clk`,
`reg_clk`, `scan_clk`) and two modes (`func`, `shift`).

![placement](runs/placement.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The RTL, the testbench, the protocol models
and the flow through detailed placement are in place; the clock tree, routing,
GDS and the full sign-off run are not. The table below gives each target
against the latest measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload rate, 256-byte blocks | at least 400 Gb/s | 475 Gb/s | bench `test=workload`, CI of 0af8734 |
| Bench, coverage, mutants | pass | pass (lines 99.6%, branches 99.1%) | sign-off function checks, CI of 0af8734 |
| Synthesized cells | about 50,000 planned, 100,000 ceiling | 72,052 | first synthesis, CI of 0af8734 |
| Starting utilization | 53% | 53.0% | floorplan, CI of 0af8734 |
| Outline | 1.2:1, long side west | 178.42 x 214.11 um die | floorplan, CI of 0af8734 |
| SLVT cells | at most 28% | 7.5% at synthesis | first synthesis, CI of 0af8734 |
| Setup, func, SS | slack at least 0 | -203.7 ps at global placement | CI of 0af8734 (ideal clocks) |
| Setup, shift, SS | slack at least 0 | +1006 ps at global placement | CI of 0af8734 |
| Hold, both modes | slack at least 0 | not measured after the clock tree | open |
| Insertion delay, skew | 350 ps, 80 ps | not measured | open |
| Gated flops | at least 85% | 90.4% of core_clk flops, estimated on the synthesized netlist | first synthesis |
| Static IR drop | at most 3% per rail | not measured | open |
| DRC, LVS | clean | not run | open |

Open items are listed in [signoff/pending](signoff/pending) and in
[runs/](runs/runs.rst).

## Building and testing

The test command is `make ci`. It runs the function checks of sign-off (lock,
design, bench, coverage and mutants), the flow through global placement with
its timing, floorplan and scan checks, the equivalence proof of the placed
netlist against the RTL, and the early sign-off of the placed design. It takes
about seven minutes on 8 cores.

| Target | Result |
|---|---|
| `make` | synthesis, floorplan, power grid, scan, placement and equivalence |
| `make ci` | the CI checks above |
| `make model` | both protocol models (outside CI) |
| `make clean` | removes the build folder's results |

The project needs the `signoff` command (the sign-off of record), OpenROAD,
Yosys, Verilator, KLayout, rumur (for `make model`) and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis, layout, simulation
and equivalence tools, their versions and the step each one runs are given in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macros and of the kit cells in the wrappers |
| `tb/`, `tests/cases/` | testbench and its generated cases |
| `model/` | reference model and the case generator |
| `protocol/` | Murphi models of the reply protocol and the window pipeline |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, settings by stage |
| `scripts/` | the project's own checks |
| `tools/` | tool-specific scripts and command lines |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and their records |
