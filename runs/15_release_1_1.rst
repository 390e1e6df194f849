==========================================
Run 15: release 1.1, make signoff
==========================================

``make signoff`` was run on a fresh clone of commit 55adbe4 with an empty
build folder, at 8 threads for the layout and 8 cores for sign-off. It
rebuilt release 1.0 from synthesis to GDS and its hand-off views, then the
ECO of release 1.1 on the routed release database with its equivalence
proofs and hand-off views, and ran sign-off with the release bars and the own
checks on each layout. It took 59 min 50 s in all. The final DEF of release
1.0 equals that of run 12, and the ECO's final DEF equals that of run 14,
whose figures ``runs/signoff.csv`` holds. Both record checks compared every
main figure with that file.

.. code-block:: text

   PASS  faults       15 of 15 items passed, 237 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rndv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS timing_model: 48 group slacks, largest model difference 1.056 ps
   own-checks: all passed
   eco rtl Verdict: EQUIVALENT (exit 0)
   eco layout Verdict: EQUIVALENT (exit 0)
   PASS  frozen       4 of 4 items passed, 232 s
   PASS  slack        42 of 42 items passed, 323 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rndv_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS scan_shift: 16 chains of 1179..1232 flops, 2570 bits compared after 1360 shift cycles
   PASS clock_tree func slow: insertion 317.4 ps (limit 350), skew 75.4 ps (limit 80), 18053 sinks, SPEF
   PASS timing_model: 48 group slacks, largest model difference 1.057 ps
   own-checks: all passed

No item is pending in either run. Antenna is not applicable, because the
kit's technology file has no antenna rules. The ECO's configuration lists no
planted fault (run 14). The DRC deck ran on 80 of the die's 396 windows, and
left 43,664 markers (release 1.0) and 44,938 markers (release 1.1) in 15
rules that stock blocks break unjudged.

The main figures of the two releases are given below.

===========================================  ===============  ===============
Figure                                       Release 1.0      Release 1.1
===========================================  ===============  ===============
setup slack, func, SS / TT / FF (ps)         +34.1 / +184.3   +26.1 / +178.3
                                             / +246.5         / +241.5
hold slack, func, SS / TT / FF (ps)          +36.3 / +23.8    +39.2 / +26.1
                                             / +15.8          / +16.4
setup slack, shift, SS (ps)                  +370.1           +351.5
``core_clk`` insertion and skew at SS (ps)   316.4, 74.7      318.3, 75.4
synthesized and placed cells                 71,752, 86,499   72,942, 89,165
cell area (um2)                              12,377           12,605
power (mW)                                   70.0             70.4
IR drop, worst rail                          2.43%            2.42%
payload rate, workload (Gb/s)                475.0            508.4
unaligned 256-byte blocks, one section       393.4            408.2
(Gb/s)
===========================================  ===============  ===============

``runs/clock_regions.rpt`` and ``runs/clock_regions_eco.rpt`` are the clock
tree reports of this run for release 1.0 and release 1.1, for each regional
gate, the ungated branch, the SRAM clock pins, the output flops and the whole
domain, in both modes at SS and FF, as ``make handoff`` and
``make eco-handoff`` write them. The release 1.0 report equals that of run 12.

Not run or not judged
=====================

The SRAMs have typical timing views only, so their paths are estimates at SS
and FF. No LVS deck for ASAP7 is part of the flow beyond sign-off's own, no
ATPG was run, and the hand-off views of both releases were checked against
their blocks but not used at a level above them.
