=============================================
Run 21: resumed-run fix, release 1.3
=============================================

Release 1.2 (run 20) leaves an iterator idle one cycle late after a section
whose only run is resumed with run_done other than 0 and taken in the cycle
it is first offered (review finding I4). This record covers the RTL patch
that fixes it, its tests and review, the attempts to make it a change of the
metal and via layers alone on release 1.2's spare cells, the ECO that
release 1.3 is, and the sign-off of that ECO. The figures come from the
build of commit e9827ee, on which ``signoff run`` with ``--record`` renewed
the ``rndv_engine-eco`` rows of ``runs/signoff.csv``.

1 Cause and fix
===============

A resumed run is already offered when the ready state emits it, because the
first state loads it ahead. Where that run is the section's last, the ready
state went on to the done state, and the done state set ``iterator_idle``
one edge after the run was taken. The patch ``eco/resumed_end.patch`` adds
one term: in the ready state, with ``skip_first``, every level at its last
index and ``run_ready`` high, the state goes straight to idle and
``iterator_idle`` is set on the same edge. The patch changes the next state
of the three state registers and the idle register of each iterator and
nothing else. ``rtl/`` stays release 1.2's. The reference model is
transaction-level and does not model the idle cycle, so it needs no change.

2 Tests and review
==================

Two testbenches of the iterator alone were written from Plan 4.6, and both
are in CI. Each has a target that must pass on the patched unit and one that
must fail on release 1.2's unit on the testbench's own verdict.

.. code-block:: text

   PASS iterator_idle: 462 sections, 270 resumed single-run sections, 463 idles checked, 462 busy edges
        checked, 1230 runs taken, 246 flushes while busy, 108 while idle, 200 grants on the idle edge
   FAIL iterator_idle: 36 misses, 36 late idles (largest 1 cycles), 0 early idles, 462 sections, ...
   PASS iterator_end_review: 4036 sections (36 directed), 26812 runs, 1150 resumed last runs taken at
        their first offer each idle in the next cycle, 1609 grants in the first idle cycle ..., gated and
        free copies equal in every cycle, no input at a closed gate
   FAIL iterator_end_review: 1133 misses, 1133 late idles, 0 copy differences, 0 inputs at a closed gate

The first drives resumed single-run sections at three run_done values on
each leaf kind, with ``run_ready`` in the first offered cycle or later, a
flush before, at or after the take and a grant in the first idle cycle. The
second runs the unit behind a model of its own regional gate beside a copy
on the free clock. Sign-off's bench check passes all 17 items on the
patched RTL.

The patch was reviewed against Plan 4.6 and Plan 8 before any layout work.
With the fix ``busy`` falls one edge earlier and the iterator's gate passes
one edge after the take, against two before. The review worked every flop
that still changes after the take (``run_valid``, ``skip_first``,
``length_phase``, the multiplier, the request and expect registers), a grant
on the idle edge, flushes around the take, store reads in flight and shift
mode, by simulation, by reasoning and by a bounded proof that the edge
after next changes no flop once the inputs that may not meet a closed gate
are low. The proof assumed four state conditions that the testbench checks
in every cycle, and it is not part of the repository. The review found no
fault in the patch and gave three notes (J1 to J3 in the review table).

3 The change in the netlist
===========================

``make eco-compare`` proved release 1.2's synthesized netlist and the
patched RTL's different, register by register, in 2.4 s, at exactly the
eight registers that the patch changes. ``make eco-cones`` gives their
fan-in cones. Synthesis rebuilds them whole, so most of their cells have no
structural twin in release 1.2.

============================================  ===============  ===============
Cones of the changed registers                Iterator 0       Iterator 1
============================================  ===============  ===============
cells, release 1.2 / resynthesized            1,364 / 1,334    1,311 / 1,337
resynthesized cells with no twin              958 in 42 kinds  1,025 in 42 kinds
the same with no net of their function in     263 in 34 kinds  321 in 34 kinds
release 1.2, by simulation
of those, in the bank's kinds (NAND2, NOR2,   107              155
INV, AOI22, OAI22, AO22, BUF)
============================================  ===============  ===============

A bank holds 25 cells, so the resynthesized cones cannot be taken over. The
change was written by hand in the bank's kinds instead, and
``eco/spare_change.py`` checks it against the patch's equations over all
1,024 input values and writes it as ``eco/resumed_end_spares.v``. It takes
12 cells of a bank: NAND2 4 of 4, NOR2 2 of 4, INV 3 of 4, AO22 2 of 2 and
AOI22 1 of 2. Iterator 1's ``run_ready`` exists in release 1.2 only
inverted (the simulation of ``eco/match_nets.py`` found one net of each
iterator's ``run_ready``, iterator 1's inverted), which takes a fourth INV.

4 Metal-only attempts
=====================

Each attempt wired the change onto the spares of each iterator's bank on the
routed release 1.2 database, freed only the pins that it used from their
ties, and routed the changed nets (``ECO_CELLS=spares``). The change takes
no cell's function away, since every old driver keeps its net and gains a
load in the bank. The freed tie cells (43 in the first attempt) stay in
place with their outputs unconnected, and ``8_change_cells.rpt`` of each
attempt lists them with the spares used. No cell moved in
any of them. In the first two the rerouted check found no net outside the
change rerouted, and the GDS comparison of the first named M2 to M7 and V1
to V6 as the masks to recut, with every base layer unchanged. None met
setup at SS.

===========================================  ============  ==========  ===========  ==============
Attempt (make variables)                     Setup, SS     TNS         Spares used  Other nets
                                                                                    rerouted
===========================================  ============  ==========  ===========  ==============
``ECO_MAPPING=direct``                       -120.9 ps     -540.3 ps   25 of 50     0
``ECO_MAPPING=buffered``, the bank's         -119.0 ps     -629.4 ps   29 of 50     0
buffers driving two wires back
the same with ``ECO_NET_LAYERS=M4-M7`` at    -126.4 ps     -512.1 ps   29 of 50     434
twice the spacing
``ECO_MAPPING=rebuilt``, ``run_ready``       -73.2 ps      -174.2 ps   26 of 50     2
rebuilt from copies of load and pick
===========================================  ============  ==========  ===========  ==============

The banks stand at the centroids of their regions, 20 to 30 um from the
state flops and 25 to 50 um from the drivers of ``run_ready``, which lie in
the request generator. In the first attempt the branch to bank 0 took the
wire load of ``run_ready[0]``, a NOR2xp33, from 2.7 to 9.5 fF, its delay
from 80 to 167 ps and its slew from 123 to 341 ps, which slowed every path
through it. The paths to the state flops also run out to the bank and back
from their old drivers, OAI32xp33 cells. On iterator 0's ``state[2]`` that
detour alone cost 228 ps in the fourth attempt, against the 135 to 236 ps
of slack that the state flops had in release 1.2. Buffers in the bank can
only drive the wires back, and the upper layers at twice the spacing made
the worst path slower and moved 434 other nets. Rebuilding ``run_ready``
from the request generator's load and pick took the load off its driver,
but the only inverted copies of the load term are an INVxp33 that feeds
``run_ready[0]`` and an INVxp67 that feeds iterator 1's ``emit``, and the
second was taken (``ECO_NETS="0:load_n=net11727 0:pick_n=net8152
1:load_n=net11727 1:pick_n=net8150"``). The worst path then ran from
``slot_index`` through the old OAI32xp33 to the bank and back, -73.2 ps.
A fifth mapping was considered and not tried: forcing the old drivers'
output through their other inputs, so that the latest input keeps its wire.
It still needs ``run_ready`` or a copy of the load term in the bank, and that
load alone cost the state flops' paths about 150 ps in the first attempt
(87 ps on the NOR2xp33 and 70 ps on the gate behind it), which leaves them
no margin. The metal-only aim is a miss, and release 1.3 goes on as a
placement ECO.

5 Release 1.3
=============

The same mapping is built with new cells of the spare kinds, each placed at
the mean place of the pins that it joins and legalized with every cell of
release 1.2 held (``ECO_CELLS=new``, the default). The 25 logic cells and 6
tie cells lie within 1 um of their mean places, beside the state flops, the
idle flops and the drivers of ``run_ready``. Filler cells in their rows are
placed again. The router routed the 31 new nets and the 20 nets whose pins
changed, and moved 2 neighbours to make way (``make eco-rerouted``).

.. code-block:: text

   PASS rerouted: 526370 cells compared, 0 moved or resized, 31 added, 0 removed, 125 filler changes;
        90054 nets compared, 31 new, 0 removed, 22 rerouted, 20 with changed pins; ...
   eco rtl Verdict: EQUIVALENT (exit 0) ...
   eco layout Verdict: EQUIVALENT (exit 0) ...
   PASS gds_layers: placement ECO, masks to recut GCut Active LIG LISD SDT SLVT LVT M1 M2 M3 M4 M5 M6
        M7 V0 V1 V2 V3 V4 V5 V6, base layers change only under 31 added cells and 125 filler cells

The equivalence jobs prove the patched RTL equal to its synthesized netlist,
and that netlist equal to the ECO's final netlist. A respin of release 1.3
recuts the seven base layers above and every metal and via layer up to M7.
``make eco-rerouted-bad`` and ``make gds-layers-bad`` show both checks
refusing faulty pairs. Sign-off of the ECO's configuration
(``signoff/rndv_engine_eco.toml``) gave SIGNOFF PASS with 29 checks, the
frozen check counting 31 cells added and none moved, removed or resized,
and every own check passed on the ECO's layout. Its frozen check keeps the
placement, the tree, the pins, their order and the outline. It cannot keep
the base layers, which the new cells change.

6 Before and after
==================

Figures of release 1.2 come from run 20's release run, those of release 1.3
from the record run of this one. Power is sign-off's on ``test=workload``
at TT.

===============================================  ============================  ============================
Figure                                           Release 1.2 (2dd686f)         Release 1.3 (e9827ee)
===============================================  ============================  ============================
setup slack func, SS / TT / FF                   +47.973 / +191.015 / +252.230  +47.972 / +191.010 / +252.225
                                                 ps                            ps
hold slack func, SS / TT / FF                    +34.8 / +21.9 / +14.6 ps      +34.8 / +21.9 / +14.6 ps
setup slack shift, SS / TT / FF                  +436.8 / +609.0 / +706.8 ps   +436.8 / +609.0 / +706.8 ps
hold slack shift, FF                             +14.104 ps                    +14.098 ps
``core_clk`` insertion func, SS / FF (own)       335.9 / 220.0 ps              336.0 / 220.1 ps
``core_clk`` insertion shift, SS / FF (own)      336.8 / 219.6 ps              336.8 / 219.7 ps
``core_clk`` skew, SS / FF (own check)           59.3 / 39.2 ps                59.3 / 39.2 ps
worst clock pin slew, SS / TT / FF               64.4 / 58.2 / 56.5 ps         64.4 / 58.2 / 56.5 ps
static drop, ``VSS``                             1.564%                        1.564%
power, workload energy                           48.4252 mW, 246.267 nJ        48.4257 mW, 246.269 nJ
gated ``core_clk`` flops                         92.0% of 18,047               92.0% of 18,047
placed cells, cell area                          87,297, 12,505.7 um2          87,328, 12,507.8 um2
spare cells used and left, each bank             none used, 25 left            none used, 25 left
single section, vector and indexed               510.2 and 510.0 Gb/s          510.2 and 510.0 Gb/s
===============================================  ============================  ============================

The tree is release 1.2's. Its insertion moved by 0.1 ps through the wires
of the new nets beside it, and 13.2 ps remain under the 350 ps limit.

7 New paths
===========

``make eco`` reports the worst slack through each new cell and the wire of
each net that it drives, in both modes at SS, TT and FF
(``9_final.change.rpt``). In ``func`` at SS the least setup slack through a
new cell is +88.9 ps, through the AO22 to iterator 0's ``state[1]``, and the
least hold slack +105.4 ps. At FF they are +504.5 ps and +50.2 ps. The
longest new wire is 38.2 um, from iterator 1's NAND2 of ``run_ready`` to its
flops. Some lines at SS:

.. code-block:: text

   # func slow: cell, output net, wire um, setup slack ps, hold slack ps
   eco_resumed_0_nand2_2            eco_resumed_0_end_early_n       14.7      345.2      178.4
   eco_resumed_0_ao22_1             eco_resumed_0_state_d_1          4.3       88.9      147.8
   eco_resumed_0_nand2_3            eco_resumed_0_idle_d            13.7      140.4      178.4
   eco_resumed_1_nand2_2            eco_resumed_1_end_early_n       38.2      309.9      241.8
   eco_resumed_1_aoi22_0            eco_resumed_1_state_d_2_n        2.7      130.0      118.0

8 Hand-off views and rates
==========================

``scripts/compare_views.py`` compares the views of the two releases. The
LEF is unchanged, the stand-alone SDCs keep their commands with port budgets
moved by at most 0.062 ps, and every table of the timing models lies within
0.23, 0.21, 0.46 and 0.17 ps of release 1.2's (func and shift, SS and FF).
The timing model check passes on release 1.3 with 1.105 ps at most.

``make eco-rate-spread`` ran ``test=types`` on seeds 1 to 500 for release
1.2's RTL and the patched RTL (9 min 45 s). The single-section layouts
resume no section, and every mean is unchanged:

.. code-block:: text

     figure (Gb/s)                          design         mean     sd     min     max  seed 1     goal met
     single_section_vector_gbps             rtl/         510.17   0.18   509.6   510.5   510.2   455 of 500
     single_section_vector_gbps             patched      510.17   0.18   509.6   510.5   510.2   455 of 500
                                            difference     0.00   0.01
     single_section_indexed_gbps            rtl/         509.73   0.20   509.1   510.3   510.0   474 of 500
     single_section_indexed_gbps            patched      509.73   0.20   509.1   510.3   510.0   474 of 500
                                            difference     0.00   0.01
     single_section_vector_unaligned_gbps   rtl/         408.44   0.11   408.0   408.7   408.5   497 of 500
     single_section_vector_unaligned_gbps   patched      408.44   0.11   408.0   408.7   408.5   497 of 500
                                            difference     0.00   0.01

Sign-off's figures at seed 1 are 510.2, 510.0 and 408.5 Gb/s, and every
goal is met. ``test=window`` takes 72 cycles more and ``test=stray`` 72
fewer (review finding J2).

9 Release run
=============

``make signoff`` on a clean checkout of commit 217fbfe rebuilt release 1.2
from synthesis to GDS, built its ECO, wrote the hand-off views of both and
ran both sign-offs with the release bars, the own checks on both layouts
and ``make eco-checks``, in 55 min 38 s. A first release run, on a15a4a5,
had found the ECO's sign-off without the patched RTL's netlist, since the
ECO's edits did not depend on it, and commit 217fbfe makes them depend on
the comparison of the two netlists.

.. code-block:: text

   SIGNOFF PASS rndv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: all passed
   SIGNOFF PASS rndv_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: all passed
   eco: 8 registers changed
   eco rtl Verdict: EQUIVALENT (exit 0) ...
   eco layout Verdict: EQUIVALENT (exit 0) ...
   PASS rerouted: 526370 cells compared, 0 moved or resized, 31 added, 0 removed, 125 filler changes; ...
   eco-rerouted-bad: refused as expected
   PASS gds_layers: placement ECO, masks to recut GCut Active LIG LISD SDT SLVT LVT M1 M2 M3 M4 M5 M6
        M7 V0 V1 V2 V3 V4 V5 V6, base layers change only under 31 added cells and 125 filler cells
   gds-layers-bad: every edited pair gave its expected verdict

Both record checks passed, and every figure but the simulation time equals
that of the record runs.
CI passes on 217fbfe in 10 min 43 s.

10 Not checked
==============

- The metal-only change does not meet setup at SS, so release 1.3 changes
  base layers. The fifth mapping of section 4 was not tried.
- The review's bounded proof rests on four state conditions that were not
  proved, and it is not in the repository.
- The mutation check of sign-off keeps its four survivors of release 1.2.
- The cause of J2's longer window run was not traced.
