=============================================
Run 23: register interface fixes, release 1.5
=============================================

Release 1.5 fixes two defects of release 1.4's register interface, M1 and
M2 of the review table, in both speed grades, as an ECO on each grade's
routed release 1.4 layout. The RTL of release 1.4 and its scripts stay as
they are, and the fixes and their tests are patches in ``eco/`` that make
applies to copies. This record covers the defects and their tests, the
independent review of the patches, the netlist comparison, three metal-only
mappings onto the spare banks, which all missed setup at SS, the ECO of new
cells that release 1.5 is, and the sign-off of both grades. The figures come
from the builds of commit 09bba3b, on which ``signoff run`` with
``--record`` wrote the rows of ``rndv_engine-eco`` and
``rndv_engine-1g1-eco`` in ``runs/signoff.csv``, unless a section names
another run.

1 Defects and fixes
===================

M1 lies in the first ``reg_clk`` cycle of a core reset. STATUS bit 0 is the
register ``rst_reg_cross_q`` and rises at the first edge that sees
``core_rst_n`` low, while the completion queue's register side is cleared
through its own reset one edge later. A COMPLETION read taken at that edge
found the head entry still valid, was acknowledged with bit 31 set and the
slot number, and also set STATUS bit 1, since it needs the core. The
entry was then discarded by the reset. ``eco/m1_completion_read.patch``
qualifies the COMPLETION read value by ``core_down``, as the DROPPED read
already was.

M2 lies in a full completion queue. ``message_control`` cleared a slot's
active bit at the pick, the edge at which the slot was offered, and with the
queue full the offer waited while the slot was free. A POST to it was then
taken as a new message. ``eco/m2_slot_active_at_accept.patch`` clears the
bit at the edge at which the queue accepts the completion,
``completion_valid_q`` and ``completion_ready`` both high, at
``completion_slot_q``. The clear needs the ``slot_active`` gate open at that
edge, and the offered slot's registered finished flag holds it open from
the pick to the accept, which a comment in the patch states.

2 Tests and review
==================

The testbench in ``tb/`` is locked and passes every run at both periods on
release 1.4 with both defects in it. ``eco/bench/completion_cases.patch``
adds a run to a copy of it, ``+test=completion``, and a check in every run:
a COMPLETION read that returns bit 31 set at an edge where STATUS bit 0 must
be set is an error. The run drives an access at an exact ``reg_clk`` edge
of a core reset, a COMPLETION read, a CMD_PUSH, a DROPPED read or a STATUS
read, over the edges from three before the fall to five after it, around
the release and around the end of the window walk, at two reset timings
(166 episodes). In each, the access must read 0 and set STATUS bit 1 where
bit 0 must be set, be normal before the fall, and never give a mixed
outcome where either is allowed. For M2 it fills the queue with slots 0 to
7, lets slot 8 finish and wait, posts to slot 8 again with counts 0 and 2,
sweeps a POST across the cycle of the accept, and applies a register reset
and a core reset while slot 8 waits.

.. code-block:: text

   eco-bench: +test=completion at 1.0 ns: BENCH PASS, 0 reset access misses, 0 waiting slot misses, FIGURE cycles 231196
   eco-bench: +test=completion at 0.909 ns: BENCH PASS, 0 reset access misses, 0 waiting slot misses, FIGURE cycles 247704
   eco-bench-release: release 1.4 at 1.0 ns: BENCH FAIL (3 errors), 2 reset access misses, 9 waiting slot misses
   eco-bench-release: release 1.4 at 0.909 ns: BENCH FAIL (3 errors), 2 reset access misses, 9 waiting slot misses

On release 1.4 the M1 misses are the COMPLETION reads at the first edge
that sees the reset, which read 0x80000005 with bit 1 set, and the M2
misses are both second POSTs (slot 8 read twice, and two reads sent for the
count of 2), three early points of each sweep and the register reset after
a second POST. ``make eco-bench-cycles`` runs every run of the design
description on ``tb/`` with ``rtl/`` and on the patched testbench with the
patched RTL at both periods. Every count is equal, including both
``test=resets`` runs, whose polls do land in M1's cycle and whose count is
unchanged. The new check makes ``test=resets`` fail on release 1.4, with a
read that returned 0x80000001. Sign-off holds twelve testbench runs at most
(its design check refused a thirteenth), so the new run is the extra bench
of both ECO configurations, where coverage and mutants count it, and CI
runs ``eco-bench`` and ``eco-bench-release``.

The patches were reviewed against the Interface Specification before any
layout, by directed cases on release 1.4, on each patch alone and on both,
at both periods. The review's failing cases and findings are V1 to V5 of
the review table. On release 1.4 its reset sweep gave 16 errors, all the
COMPLETION read at the first edge of ``core_down``, and its POST race 36.
On the patches, 384 reset points and the race gave none. The review also
proved by induction that the gate is open at every accept (``make
completion-accept-proof``), found ``busy``, the gate enables and all 19
outputs of ``message_control`` equal to release 1.4's in every cycle of
6.0 million cycles of a side-by-side testbench, and proved the patched
``csr_block`` equal to release 1.4's everywhere but at the COMPLETION read
value.

3 The change in the netlist
===========================

``make eco-compare`` proved release 1.4's synthesized netlist and the
patched RTL's different in each grade. The comparison reports 16
differences unless told otherwise, and its first run named only
``slot_active[0]`` to ``[8]`` beside the seven ``csr_rdata`` bits. With the
report raised and a cut-short list refused, it names exactly the 71
registers of the two fixes in both grades, the seven COMPLETION bits of
``csr_rdata`` (31 and 5 to 0) and the 64 bits of ``slot_active``, and every
edit of the ECO lands on one of them.

4 Metal-only mappings
=====================

``eco/spare_map.py`` maps the change onto the spare cells of the release
layout. In the old logic of each ``slot_active`` bit, the pick enters at
one pin, 64 in all, and each takes a constant once the valid flag is held
set. With those pins tied, each bit's old logic gives the patched next state
without an accept, which the script checks by simulation on every bit.
Each bit then needs its old next state while the decoded accept of its slot
is low: a spare AO22 of the old next state and two decoded lines, or two
NOR2 and an inverter. The accept and the decoding of ``completion_slot_q``
take 34 spares, and the COMPLETION bits one NAND2 of a COMPLETION read (two
release nets, found by simulation) and ``core_down``, with an AND of it
into each bit. Each mapping was proved equal to the patched RTL by the
ECO's equivalence jobs, changed no cell and routed with no violation
(``make eco-spare-attempts``, each in a folder of its own).

==================================  =========  =============  ===============  ===========  =====================
Mapping (``ECO_SPARE_MAPPING``)     Spares     Distance,      Setup, func, SS  TNS          Equivalence
                                    used       median / max
==================================  =========  =============  ===============  ===========  =====================
``packed``, the nearest spare of    180        54.9 / 88.4    -382.2 ps        -7,919 ps    equal to patched RTL
each gate, AO22 or two NOR2
``direct``, an AO22 for each bit    110        56.1 / 122.9   -382.9 ps        -9,266 ps    equal to patched RTL
``grouped``, each bit's gates in    186        54.8 / 95.8    -272.4 ps        -4,880 ps    equal to patched RTL
one bank, buffers on the far
sources and the 16 decoded lines
==================================  =========  =============  ===============  ===========  =====================

Distances are Manhattan, in um, from each spare to where it is needed, from
``edits.rpt`` of each mapping, and the timing is the router's at SS. One
bank lies within 12 um of the centre of the 64 ``slot_active`` flops and six
within 25 um, so half of the spares lie more than 50 um from the bit they
serve. In the first mapping the worst path ran from the queue's read
pointer through its full compare, whose last gate, a NAND2xp5, took
164.8 ps on its new wire, the accept and a decoded line driving eight far
gates (260.3 ps on that line) and a clear gate to a final gate in another
bank (264.0 ps). The second gave each bit one AO22 but took banks up to
123 um away, and the old logic's last gate, an OAI22xp33, spent 447.1 ps
driving out to its bank and the AO22 246.5 ps back. The third kept each
bit's gates together and buffered the far sources and the lines, and the
old logic's last OAI22xp33 still spent 357.4 ps on the wire to its bank. For each spare of a mapping, ``spare_cells.rpt`` gives its bank, its
distance from where it is needed and, on its worst setup path at SS, the
delay of the wire into it and its own. The third mapping's figures by kind
follow, in um and ps.

=========  ======  ========================  ==========================
Function   Spares  Distance, median / max    Wire and cell, median / max
=========  ======  ========================  ==========================
AO22       35      62.3 / 92.0               147.2 / 192.8
NOR2       69      65.0 / 95.8               63.7 / 157.4
INV        38      62.3 / 92.7               67.6 / 100.3
NAND2      17      22.3 / 29.5               70.4 / 107.0
BUF        18      48.2 / 69.3               107.6 / 125.8
AND2       8       15.8 / 30.2               72.4 / 81.4
=========  ======  ========================  ==========================

These figures leave out the delay that the old logic's last gate adds when
it drives the long wire out to its spare, which was the largest stage of
each worst path above. The constant-one inverter is on no timed path. The
spare rule of the plan,
section 11.2, places banks among registers of at most 16 bits, and
``slot_active`` is 64 bits wide. The metal-only aim is a miss, and release
1.5 places new cells, listed in ``signoff/pending`` as ``eco_metal_only``.

5 Release 1.5
=============

``eco/cones.py`` copies the changed registers' fan-in cones of the patched
synthesized netlist onto the release's final netlist, and reuses a release
net wherever one carries the same function: by structure, or by simulation
over 4,096 random cycles and 32 cycles for each of the comparison's 71
witnesses. ``eco/insert.tcl`` places each new cell at the centre of the
pins that it joins and legalizes with every cell of release 1.4 locked,
sizes and buffers the new cells with every old cell held, and checks after
each step that no cell of release 1.4 moved. The old logic stays in place,
and the 71 nets that fed the moved data pins are taken off their drivers.
The clock nets are fixed wiring while the changed nets are routed.

=================================================  ===============  ===============
ECO of new cells                                   1.0 GHz grade    1.1 GHz grade
=================================================  ===============  ===============
cells copied from the patched netlist              275              290
release nets reused, by structure / by function    27 / 121         41 / 105
buffers and sizes added by the repair              148              85
cells added in all                                 423              375
distance from first place, median / largest        0.51 / 8.45 um   0.76 / 4.28 um
nets routed again, of them clock nets              719, 0           702, 0
release nets moved by the router to make way       66               215
filler cells placed again                          1,905            1,593
router timing, setup func SS / hold FF             +37.3 / +17.1    +21.3 / +17.0
=================================================  ===============  ===============

.. code-block:: text

   PASS rerouted: 519697 cells compared, 0 moved or resized, 423 added, 0 removed, 1905 filler changes; 91163 nets
        compared, 423 new, 71 removed, 362 rerouted, 296 with changed pins; 0 special nets changed; 66 nets rerouted
        that the edit did not change; 0 clock nets rerouted
   eco-rerouted-clock-bad: refused as expected
   PASS gds_layers: placement ECO, masks to recut GCut Active LIG LISD SDT SLVT LVT M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4
        V5 V6, base layers change only under 375 added cells and 1593 filler cells
   eco rtl Verdict: EQUIVALENT (exit 0) ...
   eco layout Verdict: EQUIVALENT (exit 0) ...

The first two lines are the 1.0 GHz grade's, the third the 1.1 GHz
grade's. The equivalence jobs prove the patched RTL equal to its
synthesized netlist and that netlist equal to the ECO's final netlist, in
both grades. Each ECO configuration's frozen check keeps release 1.4's
placement, clock tree, pins, pin order and outline, and the wires and vias
of M8 and M9 (V7 and V8). It holds no base layers, which the new cells
change, and not M1, where the new cells' pins take vias from M2. A respin of
release 1.5 recuts the base layers and every metal and via layer up to M7.

6 Sign-off
==========

``signoff run`` with ``--record`` gave SIGNOFF PASS for both ECO
configurations, with 29 checks each and the frozen check among them.

.. code-block:: text

   PASS  frozen       9 of 9 items passed      placement, clock_tree, pins, pin_order, outline, layers M8 M9 V7 V8
   PASS  equiv        6 of 6 items passed      patched RTL's netlist against the ECO's final netlist
   PASS  bench        17 of 17 items passed    the twelve runs on the patched testbench and RTL
   PASS  coverage     3 of 3 items passed      lines 99.59%, branches 99.18%, the completion run included
   PASS  mutants      2 of 2 items passed      29 of 30, and 17 of 20 in control logic
   SIGNOFF PASS rndv_engine-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rndv_engine-1g1-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted 423 cells added in the 1.0 GHz grade and 375 in the
1.1 GHz grade, none moved, removed or resized, and 854 and 988 nets
rerouted, fill wiring included. Both goals tables pass with release 1.4's
goals of each grade, the period of 0.909 ns included. Every own check
passes on the 1.1 GHz grade's ECO layout, and every one but the timing
model check on the 1.0 GHz grade's (section 9). In the per-cell report of
the ECO (``9_final.change.rpt``) the worst setup slack through a new cell at
SS is +70.8 ps in the 1.0 GHz grade and +21.3 ps in the 1.1 GHz grade, and
the worst hold slack at FF +40.9 and +26.3 ps, on the router's timer.

7 Worst paths
=============

The worst setup path at SS and the worst hold path at FF of each mode are
excerpted below from sign-off's reports.

.. code-block:: text

   1.0 GHz, func SS setup +48.6 ps, core_clk, release 1.4's path
     from u_flow_control.drain_amount[0]
     to   u_flow_control.window_wdata[30]
     launch clock 324.2 ps, 30 stages, arrival 1,221.4 ps
      104.1 ps  drain_amount[0]/QN (SDFHx1_ASAP7_75t_R)
       44.5 ps  FAx1_ASAP7_75t_L, carry out, and 42.3 ps in two MAJx2

   1.0 GHz, func FF hold +15.7 ps, core_clk
     from u_message_control.slots_above[27]
     to   u_message_control.slots_above[11], a scan hop, clock to output 42.9 ps

   1.0 GHz, shift SS setup +401.2 ps, path delay (reset bound of 1,000 ps)
     from reg_rst_n
     to   u_csr_block.u_command_queue.entry_q[1][129]
     17 stages, arrival 559.2 ps, 104.6 ps in an HB1xp67 hold buffer

   1.0 GHz, shift FF hold +15.7 ps, scan_clk, the same path as in func mode

   1.1 GHz, func SS setup +25.0 ps, core_clk
     from readreq_ready
     to   u_tag_table.request_queue[0][97]
     launch clock 330.9 ps, 10 stages, arrival 1,095.4 ps
       56.4 ps  HB1xp67_ASAP7_75t_R hold buffer, and 36.2 ps in a second one
       31.8 ps  OAI322xp33_ASAP7_75t_L

   1.1 GHz, func FF hold +16.2 ps, core_clk, release 1.4's path
     from u_scatter.s1_data[305]
     to   u_scatter.s2_data[476], a scan hop, clock to output 37.6 ps

   1.1 GHz, shift SS setup +256.1 ps, path delay (reset bound of 909 ps)
     from core_rst_n
     to   enable_iterator_q
     14 stages, arrival 610.7 ps, 86.8 ps in an INVx2 of u_core_reset_sync

   1.1 GHz, shift FF hold +16.2 ps, scan_clk, the same path as in func mode

No worst path runs through a cell of the ECO. Two moved against release
1.4: the 1.1 GHz grade's functional setup path is now an input path from
``readreq_ready`` through two hold buffers into the tag table's request
queue, 4.7 ps below release 1.4's worst, and the 1.0 GHz grade's hold path
at FF is a scan hop of ``message_control``, 0.3 ps below release 1.4's.
The router moved 66 and 215 release nets to make way for the new ones,
and no further cause was traced.

8 Before and after
==================

Release 1.4's figures come from run 22's record runs (commit 1dd4232) and
release 1.5's from this run's. Own checks ran on the same extracted
layouts.

=========================================  ===============  ===============  ===============  ===============
Figure                                     1.4, 1.0 GHz     1.5, 1.0 GHz     1.4, 1.1 GHz     1.5, 1.1 GHz
=========================================  ===============  ===============  ===============  ===============
COMPLETION read at a core reset's first    0x80000005,      0, bit 1 set     0x80000005,      0, bit 1 set
edge, with an entry queued                 bit 1 set                         bit 1 set
POST to a slot waiting in a full queue     new message      ignored          new message      ignored
setup slack, func, SS / TT / FF (ps)       +48.6 / +188.5   +48.6 / +188.0   +29.7 / +131.2   +25.0 / +128.8
                                           / +249.1         / +248.4         / +178.9         / +180.6
hold slack, func, SS / FF (ps)             +37.8 / +16.0    +37.8 / +15.7    +38.3 / +16.2    +38.3 / +16.2
setup slack, shift, SS (ps)                +403.3           +401.2           +266.2           +256.1
power on the workload, TT                  48.5477 mW       48.5608 mW       50.8432 mW       50.8533 mW
placed cells                               89,603           90,026           89,540           89,915
``core_clk`` insertion, func, SS (ps)      330.1            331.2            337.5            337.5
``core_clk`` skew, SS / FF (ps)            51.4 / 41.4      49.7 / 42.5      47.0 / 35.4      46.3 / 35.1
clock-path transition, SS (ps)             64.3             64.3             71.4             71.4
gate enables, worst setup at SS (ps)       +129.9           +131.0           +92.9            +92.8
reset to handshake outputs (ps)            425.7            425.9            333.8            344.7
timing models against the flat block       5.516 ps, miss   5.513 ps, miss   0.825 ps         0.662 ps
payload rate, workload (Gb/s)              508.4            508.4            558.5            558.5
spare cells in use                         none             none             none             none
=========================================  ===============  ===============  ===============  ===============

The clock wires are release 1.4's. The insertion of the 1.0 GHz grade grew
by 1.1 ps and its skew fell by 1.7 ps, with the tree's cells and wires
unchanged, and the cause was not traced. The 1.1 GHz grade keeps its 337.5 ps and
71.4 ps against limits of 350 and 75 ps. The power rises by 0.013 and 0.010 mW with
the new cells. The cycle counts of every
run are release 1.4's (section 2).

9 Hand-off views and own checks
===============================

Each grade's hand-off views were written again from its ECO layout, into
``build/eco/handoff`` and ``build/1g1/eco/handoff``, and the own checks ran
on each ECO layout with its views. The LEF is release 1.4's in both
grades: the abstract check passed all 12 items, with the same pins, sides,
layers and obstructions. The timing model check of the 1.1 GHz grade passed
with 0.662 ps at most. That of the 1.0 GHz grade fails as release 1.4's
did, on the same figure, now 5.513 ps off:

.. code-block:: text

   FAIL timing_model: shift slow csr hold: model 44.056 against flat 49.569 (-5.513 ps, tolerance 5.0 ps)
   PASS timing_model: 48 group slacks, largest model difference 0.662 ps

The row ``timing_model_1g0`` of ``signoff/pending`` carries the new figure.
The spare reach check passed on both ECO layouts with every spare still
free, since the ECO uses none.

10 Release run
==============

``make signoff`` on a clean checkout of commit f6de841 rebuilt both grades
of release 1.4 from synthesis to GDS with their hand-off views, built both
ECOs with theirs, and ran all four sign-offs with the release bars, the own
checks on all four layouts and the ECO checks of both grades, in 1 h 51 min
36 s.

.. code-block:: text

   SIGNOFF PASS rndv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: failed: timing-model
   SIGNOFF PASS rndv_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: failed: timing-model
   SIGNOFF PASS rndv_engine-1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: all passed
   SIGNOFF PASS rndv_engine-1g1-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: all passed

The record checks passed, and every sign-off figure of both ECO
configurations but the simulation time equals that of the record runs. The
ECO checks of both grades passed, with the figures of sections 2, 3 and 5.
The target ends with an error because of the timing model check of the
1.0 GHz grade, which stands in ``signoff/pending``. CI passed on 6bb5a33 in
11 min 18 s, beside the release run.

11 Not done or not checked
==========================

- The metal-only ECO is a miss (section 4). Its best mapping missed setup at
  SS by 272.4 ps in the 1.0 GHz grade, and none was laid out in the
  1.1 GHz grade, whose state flops have less slack.
- The per-cell delays of the mappings (section 4) were made after the
  release run, on the mappings' own layouts, with ``make eco-spare-cells``.
- The ECO configurations list no planted faults, because the faults patch
  ``rtl/``. They run on release 1.4's configurations.
- The completion run is an extra bench of sign-off, not one of its bench
  runs, and at a release sign-off does not count an extra bench. CI and
  ``make signoff`` run it on both RTLs.
- The completion run's bounds at the reset's rise (1 ns) and of a POST that
  must be taken (32 cycles after the read) are its own choices, and the
  cycle in which the POST meets the accept is inferred from the outcome.
- Reads of STATUS and CMD_SPACE at the first edge of a core reset may still
  show the queues (V1); the Interface Specification states it.

12 Later findings
=================

The three metal-only mappings of section 4 were three placements of one
logic mapping, 64 per-bit clears of ``slot_active`` fed by a decoded accept
with the pick pins tied off (N1). A change of another kind, such as
offering a completion only when the queue can take it, was not tried.

``make signoff`` on a clean checkout of 2a271c1 can stop at the netlist
comparison of the 1.0 GHz grade's ECO (N5). On another machine the
equivalence tool reported 60 of the 71 differing points in about 5 s, ran
no SAT stage, left 40,796 points undecided and marked the list cut short.
The comparison target refused the list, so nothing was signed off. Two more
runs there gave 61 and 60 points. On the project's build machine every run
listed all 71 points (section 3). The cause and the fix at the head are in
run 24, section 4.
