=============================================
Run 17: release 1.2, rebuilt with clock gates
=============================================

Release 1.2 is rebuilt from the RTL with the clock power changes of the
plan's section 8.3, the S7 turn of the reply path and the rebuilt clock
tree. ``make signoff`` on a clean checkout of 9743d63 rebuilt the block from
synthesis to GDS, wrote the hand-off views, and ran sign-off with the release
bars and every own check, in 26 min 24 s. Before it, ``signoff run --record``
on a build of the same files (commit 6ae216e) renewed ``runs/signoff.csv``
(commit cd7c8aa) and gave SIGNOFF OPEN with 28 checks passed and the goals
open. Release 1.1's figures are those of run 15 (commit 55adbe4).

.. code-block:: text

   FAIL  goals        6 of 8 items passed, 0 s
           fail bench_single_section_vector_gbps: 509.7 (at least 510) [open: 509.7 Gb/s against release 1.1's 510.0: the reply path loses no cycle (make
           fail bench_single_section_indexed_gbps: 509.3 (at least 509.5) [open: 509.3 Gb/s against release 1.1's 509.5, after the same change of the ear
   SIGNOFF FAIL rndv_engine (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
   PASS  electrical   13 of 13 items passed, 253 s
   PASS  slack        42 of 42 items passed, 257 s
   PASS  power        4 of 4 items passed, 342 s
   PASS  clocks       13 of 13 items passed, 1281 s
   PASS  faults       15 of 15 items passed, 132 s
   PASS  record       26 of 26 items passed, 0 s
   PASS scan_shift: 16 chains of 1179..1202 flops, 2088 bits compared after 1330 shift cycles
   PASS reset_ports slow: worst 392.3 ps from a reset pin to a handshake output (limit 500 ps), SPEF
   PASS clock_tree shift slow: insertion 338.8 ps (limit 350), skew 55.2 ps (limit 80), 18091 sinks, SPEF
   PASS clock_gating slow: 92.0% of 18047 core_clk flops gated (limit 85%), enable slack setup 105.5 ps, hold 181.8 ps, gates 4 regional, 2 per-iterator,
   PASS clock_slew func slow: worst 58.0 ps at u_flow_control.stage_entry[3]$_DFFE_PP_/CLK, limit 75 ps, 0 of 21448 clock pins over, SPEF
   PASS cell_mix: SLVT 6.6% of 88242 cells (limit 28%), utilization starting 52.5% (target 53%), placed 60.7%
   PASS timing_model: 48 group slacks, largest model difference 1.919 ps

Every check of sign-off passed except the goals. The power goal is met, and
the two single-section rate goals of 256-byte blocks on host lines are
missed by 0.3 and 0.2 Gb/s. They are listed in ``signoff/pending``, but the
release bars fail a pending item too, so the verdict is SIGNOFF FAIL and
release 1.2 is not signed off. Every own check passed, and ``make signoff``
therefore ended with an error on sign-off's verdict alone. The reply path loses no cycle on the vector
layout (``make reply-loss``: 6 cycles of pipeline fill, 25 of the first
read's round trip and 5 of idle transport, against 6, 20 and 5 in release
1.1). The S7 turn ends the earlier layouts of ``test=types`` sooner, so the
transport model's random draws fall differently.

Before and after
================

The figures of the two release runs are compared below. Power is sign-off's
on ``test=workload`` at TT.

====================================================  ============================  ==========================
Figure                                                Release 1.1 (run 15)          Release 1.2
====================================================  ============================  ==========================
power                                                 70.4 mW                       48.3 mW
clock tree, sequential, combinational                 7.2, 19.5, 4.5 mW             4.8, 10.7, 4.3 mW
SRAMs, own views and 3 mW each                        15.2 and 24.0 mW              4.4 and 24.0 mW
internal, switching, leakage                          35.9, 9.5, 1.1 mW             16.0, 7.2, 1.1 mW
workload energy                                       358.2 nJ                      245.6 nJ
synthesized cells, cell area                          72,942, 10,052 um2            69,975, 9,785 um2
placed cells, placed cell area                        89,165, 12,605 um2            88,242, 12,613 um2
setup slack func, SS / TT / FF                        +26.1 / +178.3 / +241.5 ps    +58.2 / +178.0 / +240.0 ps
hold slack func, SS / TT / FF                         +39.2 / +26.1 / +16.4 ps      +26.7 / +20.8 / +14.9 ps
setup slack shift, SS / TT / FF                       +351.5 / +548.5 / +656.9 ps   +497.7 / +644.9 / +731.3 ps
``core_clk`` insertion, SS / FF (own check)           318.3 / 216.1 ps              338.8 / 220.5 ps
``core_clk`` skew, SS / FF (own check)                75.4 / 57.4 ps                55.2 / 36.7 ps
widest region spread as built, SS                     57.4 ps (tables)              51.6 ps (tables)
widest region spread with the SRAM lead counted, SS   not reported                  20.1 ps (iterator)
worst clock pin slew, SS / TT / FF (own check)        not measured                  58.0 / 49.1 / 48.6 ps
gated share of ``core_clk`` flops                     90.6% of 18,045               92.0% of 18,047
clock gates                                           4                             4 regional, 2 iterator,
                                                                                    65 fine-grain, 6 memory
static drop, ``VSS`` / ``VDD``                        2.42% / 2.30%                 1.56% / 1.48%
``test=descriptors``                                  10,141 cycles                 7,285 cycles
====================================================  ============================  ==========================

Sign-off's power of each unit, summed from its instance report, is given
below in mW. The top level holds the clock tree, the gates' wrappers and the
logic that synthesis placed outside the units.

=======================  ===========  ===========
Unit                     Release 1.1  Release 1.2
=======================  ===========  ===========
top level                11.72        9.08
``u_message_control``    8.37         1.40
``u_scatter``            7.24         7.23
``u_tag_table``          6.29         3.53
``u_descriptor_fetch``   3.95         0.35
``u_flow_control``       3.05         1.16
``gen_iterator[0]``      1.89         0.15
``gen_iterator[1]``      1.89         0.15
``u_request_generator``  1.13         0.31
``u_csr_block``          0.58         0.58
``u_reply_buffer``       0.33         0.33
=======================  ===========  ===========

Closure on the way
==================

The first sign-off of the gated RTL failed four checks, and each cause was
fixed before the recorded run.

- RTL: sign-off's reading of the RTL left seven arrays as memories with
  several write clocks, which its mapping cannot turn into flops, because
  the fine-grain gates of a group of slots or levels write parts of one
  array. The arrays are declared packed (commit adef143).
- Faults: the disk filled while the planted faults copied the project. Old
  build folders were removed and the faults passed 15 of 15.
- Record: the recorded figures were release 1.0's and were renewed.
- Insertion (own check): the latest sink came at 352.0 ps at SS against the
  350 ps limit, and at 359.1 ps once the arrays were packed. The path to it
  crossed three buffers between an iterator's gate and a fine-grain gate and
  three more below the fine-grain gate for 65 flops. Each layout was taken
  from the netlist to the final stage in about 6 minutes, with the results
  below at SS in func mode.

  ===========================================  =========  ======  ===========
  Tree                                         Insertion  Skew    Setup slack
  ===========================================  =========  ======  ===========
  ``ICGx4`` gates, no ``BUFx16f``              359.1 ps   62.5    +48.6 ps
  with ``BUFx16f``                             346.0 ps   70.6    +61.7 ps
  with ``ICGx5p33DC`` gates                    342.6 ps   56.0    +37.1 ps
  skew bound of 30 ps                          347.3 ps   62.8    +58.0 ps
  leaf clusters of 40 sinks                    382.2 ps   61.2    +38.9 ps
  clusters of 40, ``ICGx5p33DC``, ``BUFx16f``  364.1 ps   53.5    +37.7 ps
  ``ICGx5p33DC`` gates and ``BUFx16f``         338.5 ps   54.1    +35.0 ps
  ===========================================  =========  ======  ===========

  The last is kept (commit 31fe504). Larger leaf clusters made the leaves
  slower.
- Electrical: on that layout the register clock mux's select inverter stood
  44 um from its mux, and its input slew at the mux was 337 ps at SS against
  the library's 320. The inverter is now placed beside its mux once the tree
  is built (commit 6ae216e).

Equivalence of the gates
========================

``make gating-equivalence`` compares release 1.1's RTL with the gated RTL of
09a9658, with the gates taken as enables. It did not close. With the memory
gates in place the two differed at the SRAMs' clock pins, which the check
compares as pins, so the candidate keeps release 1.1's SRAM wrappers. With
gated window write data in ``flow_control`` it reported a difference at the
window SRAM's data input in frame 49 with no trace at a port, which was not
traced further, and ``flow_control`` went back to release 1.1's clocking. On
09a9658 it ended INCONCLUSIVE after its budget of 1,500 s (no relation
between the registers found), and again with the reset named. The testbench,
whose 17 items gave release 1.1's figures on 09a9658, stands in.

Not run or not judged
=====================

``make power-profile`` stops on release 1.2's spare cells, whose outputs are
not connected, so the unit figures above are sums of sign-off's instance
report, and the figures by region and bank were not made for release 1.2.
The SRAMs' power rests on their typical views. No ATPG was run. The
testbench's rates were not compared over seeds in this run.
