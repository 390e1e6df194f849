=====================================================
Run 24: release 1.6, fixes folded and compact outline
=====================================================

Release 1.6 folds release 1.5's two register interface fixes into ``rtl/``
and its completion cases into the testbench, rebuilds both speed grades from
that RTL with no change of floorplan, constraints or flow, and adds the
compact derivative, the same RTL at 1.0 GHz in an outline of 32,496 um2
(Plan, section 16). The figures come from builds of the sources of commit
ae98f1a, on which ``signoff run`` with ``--record`` wrote the rows of
``rndv_engine``, ``rndv_engine-1g1`` and ``rndv_engine-compact`` in
``runs/signoff.csv``, unless a section names another run.

1 The fold
==========

The locked testbench is now release 1.4's with release 1.5's completion
cases applied as they stood, and ``tb/`` is that file, so ``signoff lock``
passes. ``rtl/`` carries release 1.5's two patches as written. The
completion run is the extra bench of every configuration, and the
``slot_active`` accept proof runs on ``rtl/``:

.. code-block:: text

   completion-accept-proof: accept PASS
   completion-accept-proof: reach PASS
   completion-accept-proof-bad: release failed as expected at held_active step 50
   completion-accept-proof-bad: mutant failed as expected at accept_gate step 50
   completion-bench-release: release 1.4 at 1.0 ns: BENCH FAIL (3 errors), 2 reset access misses, 9 waiting slot misses
   completion-bench-release: release 1.4 at 0.909 ns: BENCH FAIL (3 errors), 2 reset access misses, 9 waiting slot misses

Release 1.4's unit and RTL are taken from commit 1dd4232. ``make
bench-cycles`` builds release 1.5's testbench and RTL from commit 2a271c1
with its patches, and runs every bench run and the completion run on it and
on ``tb/`` with ``rtl/`` at both periods. All 26 pairs pass with equal cycle
counts, of which a few are listed below.

===============================  ========  ==============  ==============
Run                              Period    Release 1.5     tb/ and rtl/
===============================  ========  ==============  ==============
``test=workload``                1.0 ns    4,125           4,125
``test=workload``                0.909 ns  4,131           4,131
``test=types``                   1.0 ns    132,741         132,741
``test=resets``                  0.909 ns  420,737         420,737
``test=completion``              1.0 ns    231,196         231,196
``test=completion``              0.909 ns  247,704         247,704
===============================  ========  ==============  ==============

The 15 planted faults of the review table apply to the folded RTL, and
sign-off's fault check found each of them failing the bench in all three
configurations (``faults 15 of 15 items passed``).

2 Rebuilt grades
================

``make route handoff`` rebuilt both grades from synthesis, and both pass
sign-off with their own goals and every own check. Release 1.5's figures
are those of run 23 on its ECO layouts. Own checks ran on the same extracted
layouts.

=========================================  ===============  ===============  ===============  ===============
Figure                                     1.5, 1.0 GHz     1.6, 1.0 GHz     1.5, 1.1 GHz     1.6, 1.1 GHz
=========================================  ===============  ===============  ===============  ===============
setup slack, func, SS / TT / FF (ps)       +48.6 / +188.0   +32.3 / +165.1   +25.0 / +128.8   +36.7 / +134.0
                                           / +248.4         / +231.5         / +180.6         / +179.7
hold slack, func, SS / FF (ps)             +37.8 / +15.7    +35.7 / +13.9    +38.3 / +16.2    +38.0 / +13.0
setup slack, shift, SS (ps)                +401.2           +397.1           +256.1           +378.2
hold slack, shift, FF (ps)                 +15.7            +13.9            +16.2            +12.1
power on the workload, TT                  48.5608 mW       48.7364 mW       50.8533 mW       51.1166 mW
IR drop                                    1.56%            1.56%            1.58%            1.59%
synthesized and placed cells               70,081, 90,026   70,081, 88,620   70,060, 89,915   70,060, 89,028
``core_clk`` insertion, func, SS (ps)      331.2            319.6            337.5            325.2
``core_clk`` skew, SS / FF (ps)            49.7 / 42.5      49.3 / 38.2      46.3 / 35.1      49.3 / 33.6
clock-path transition, SS (ps)             64.3             62.0             71.4             67.0
gate enables, setup at SS / hold at FF     +131.0 / +99.2   +143.4 / +69.2   +92.8 / +86.8    +122.5 / +67.5
reset to handshake outputs (ps)            425.9            392.4            344.7            324.7
SLVT cells                                 7.5%             7.2%             9.0%             8.6%
timing models against the flat block       5.513 ps, miss   1.617 ps         0.662 ps         0.770 ps
payload rate, workload (Gb/s)              508.4            508.4            558.5            558.5
single-section rates (Gb/s)                510.2, 510.0,    the same         561.3, 560.7,    the same
                                           408.5                             449.3
=========================================  ===============  ===============  ===============  ===============

Both grades meet release 1.5's goals of their grade (59.5 and 63.0 mW, and
the four rates). The rebuilt 1.0 GHz grade loses 16.3 ps of setup slack at
SS on a new worst path in ``message_control``'s POST product sum (section
6), and the 1.1 GHz grade gains 11.7 ps. Each tree was built again: the
latest sink at SS comes 11.6 and 12.3 ps earlier, and the 1.1 GHz grade's
clock-path transition falls from 71.4 to 67.0 ps.

The 1.0 GHz grade's timing model check, which missed in releases 1.4 and
1.5 by about 0.5 ps on one hold figure of the register port in shift mode
at SS, passes at 1.617 ps. That group now reads 53.478 ps flat and 53.945
ps in the model. Whether the one input whose model check lay 5.5 ps above
its path is still off, under a group worst set by another input, was not
traced. The row ``timing_model_1g0`` has left ``signoff/pending``, which is
now empty.

3 The input ``readreq_ready`` (N3)
==================================

Release 1.5's worst 1.1 GHz path ran from ``readreq_ready`` through two
hold buffers into ``u_tag_table.request_queue``. That input needs no hold
delay. Its budget counts from the mean arrival of ``core_clk``, and the
request queue's clock comes about 35 ps later at FF, so a path needs about
50 ps with the hold time and the 8 ps uncertainty. In release 1.4's layout
of the grade, replayed from its clock tree stage, every endpoint of the
input met hold by 14.1 ps or more against the 3 ps margin before the
global-route stage's hold repair. That repair also pads endpoints that pass
narrowly, and it put 11 cells on the cone; run to repair missed endpoints
only, it put none there. In the rebuilt grade the same paths are about
13 ps longer (a BUFx3 setup buffer where release 1.4 had an INVx4), the
worst endpoint had 26.7 ps before the repair, and none of the 559 cells of
the input's cone is a hold cell. Sign-off gives the input's worst path
+43.3 ps at SS and no hold cell on it.

Repairing only the missed endpoints is a flow change, which the rebuilt
grades do not make, so the padding stands and is listed. It shows
elsewhere: the rebuilt 1.1 GHz grade's worst setup path carries a 54.2 ps
hold buffer (section 6), and the compact derivative's worst setup path is
``readreq_ready`` through two hold buffers of 59.7 and 52.2 ps, at +78.2 ps.

4 The netlist comparison (N5)
=============================

On another machine, ``make signoff`` of release 1.5 stopped at the 1.0 GHz
ECO's netlist comparison: the equivalence tool named 60 of the 71 changed
registers in about 5 s, ran no SAT stage, left 40,796 points undecided and
marked the list cut short, and the target refused it. The tool's default
search stops at its first difference and names the rest from a diagnosis
that has a fixed share of the run time. On one core shared with two busy
processes, release 1.5's saved job named 53 to 60 ``slot_active`` bits in
three runs, with about 40,800 points undecided. With a wall budget of 2 to
6 s the tool skipped the diagnosis, named one point and did not mark the
list as cut short, so the old target passed a list of one.

The comparison now sweeps every compare point with the SAT stage, and fails
with its reason on an undecided point, a report cut short, a count that
the list does not match or an empty list (``tools/README.rst``). On release
1.5's saved job it named the same 71 registers in four runs at 1 thread,
four at 4, three at 8 and three on the loaded core, and a 1 s budget was
refused:

.. code-block:: text

   comparison: 10284 compare points not decided, the list is incomplete

At the head, ``make eco-compare`` with release 1.4's two units as the
change, on the rebuilt 1.0 GHz layout, named the same 71 registers in three
runs (7 ``csr_rdata`` bits and 64 ``slot_active`` bits). The witnesses that
the cone copy reads still come from a run of the default search, and they
depend on the run time and the thread count, so the cells that an ECO
matches can differ from one machine to another. The equivalence check of
the ECO proves the result either way.

5 Compact derivative
====================

5.1 Measurement and budget
--------------------------

Release 1.4's routed 1.0 GHz layout was measured by band (``make
measure-bands``) before the first compact layout. The cells outside the fill
take 12,938 um2, 48.0% of the free area, and the global router's guides use
at most 25.3% of a layer's tracks in any band. The band widths follow from
an equal share of the compact core's free area, 60.9%, as the Plan, section
16.2, derives: 39.6 um for the west band and 19.0 um for the table channel,
where the release layouts have 45 and 24 um.

5.2 Attempts
------------

Two layouts of the compact outline were built, both with the release
layouts' flow and settings apart from the outline, the band widths and a
global placement density of 0.70. The first had band widths of 40 and 21 um,
set before the measurement. The second has the widths of the measurement
and is the derivative. Both routed with 0 violations.

===============================  =================  =================
Figure, the flow's own timing    Widths 40 / 21 um  Widths 39.6 / 19.0 um
===============================  =================  =================
global route, setup at SS        +32.1 ps           +63.5 ps
global route, overflow           16                 5
routed, setup, func, SS          +38.1 ps           +67.4 ps
routed, hold, shift, FF          +15.0 ps           +11.7 ps
===============================  =================  =================

No attempt missed a target, so the 32,500 um2 goal is met, and no fallback
was needed.

5.3 Area by kind
----------------

The compact layout's cells by kind are compared with the 1.0 GHz grade of
release 1.6 below, in um2 with the share of the free area.

======================================  =================  =================
Kind                                    1.6, 1.0 GHz       compact
======================================  =================  =================
logic from synthesis                    9,657.2            9,690.5
sizing growth, logic and clock cells    55.9               111.3
scan flop growth and scan buffers       1,434.0            1,434.6
setup repair                            149.4              131.2
hold buffers                            421.5              497.3
placement and slew repair               362.6              386.1
port buffers                            100.6              100.7
clock tree                              231.6              217.0
spares, taps and ties                   457.3              455.9
all cells                               12,869.9 (47.8%)   13,024.5 (61.3%)
free area                               26,933.8           21,262.1
======================================  =================  =================

Every band of the compact layout holds 47% to 65% of its free area (west
band 64.8%, column A 47.3%, table channel 60.0%, column B 65.1%, east
region 61.3%). No area was recovered. The only kind without a role that
keeps it, the sizing growth of logic, is 78.7 um2 in the compact layout,
and the layout met every target with it.

5.4 Congestion, clock and power
-------------------------------

The routed compact layout is shown below (``runs/layout_compact.png``), with
the same columns and order of macros as the release layouts.

.. image:: layout_compact.png
   :width: 50%

The congestion map of the global route is ``runs/congestion_compact.png``
(``make congestion-map GRADE=compact``), drawn from the router's own usage
of each global cell. Four cells are over capacity, against seven in the
1.0 GHz grade, and the peak of 102.9% lies in both at the table channel's
edge against the south tag bank. 14.3% of the cells are at 90% or more,
against 10.2%, and the busy area of the west band is wider.

.. image:: congestion_compact.png
   :width: 50%

The tree keeps the release layouts' structure and gates. Its report by
region and gate is ``runs/clock_regions_compact.rpt``:

.. code-block:: text

   Summary func  slow: 18279 sinks (8 SRAMs), insertion 333.4 ps, skew 47.4 ps (core_clk limits 350 and 80 ps)
   Summary func  fast: 18279 sinks (8 SRAMs), insertion 219.5 ps, skew 39.2 ps (core_clk limits 350 and 80 ps)
   Regions func  slow: widest skew with lead 15.3 ps, in iterator (tree bound 40 ps)
   PASS clock_slew func slow: worst 60.0 ps at u_tag_table.u_tag_bank0.u_macro_gate/u_icg/CLK, limit 75 ps

The latest sink is 13.8 ps later than in the 1.0 GHz grade, at 333.4 ps
against 350 ps. The power grid was built by the same script with the
release pitches, and the first routed compact layout drops 0.97% (6.8 mV)
on ``VDD`` and 0.96% on ``VSS`` at 48.5 mW, less than the 1.56% of the
release outline and the 1.84% that the plan estimated. The cause of the
lower figure was not traced. The strap pitch of 21.6 um on M7 to M9 was
derived again from that figure: if the drop grew with the square of the
pitch, the 3% limit would allow 21.6 x (3 / 0.97) ^ 0.5 = 38 um, so the
pitch stays as it is, and the IR figure of the record run counts.

6 Worst paths
=============

The worst setup path at SS and the worst hold path at FF of each mode are
excerpted below from sign-off's reports of the record runs.

.. code-block:: text

   1.0 GHz, func SS setup +32.3 ps, core_clk
     from u_message_control.post_product[0]
     to   u_message_control.post_sum_low[19]
     launch clock 307.6 ps, 22 stages, arrival 1,195.9 ps
      109.4 ps  post_product[0]/QN (SDFHx1_ASAP7_75t_R), then two FAx1 carries of 46.3 ps
   1.0 GHz, func and shift FF hold +13.9 ps
     from u_tag_table.available[376] to u_descriptor_fetch.response_data[122], a scan hop
   1.0 GHz, shift SS setup +397.1 ps, path delay from reg_rst_n
     to u_csr_block.u_command_queue.entry_q[3][185], 15 stages, 114.3 ps in an HB1xp67

   1.1 GHz, func SS setup +36.7 ps, core_clk
     from u_flow_control.write_back_copy[1]
     to   u_flow_control.window_wdata[23]
     launch clock 320.3 ps, 25 stages, arrival 1,119.3 ps
       54.2 ps  hold14073 (HB2xp67_ASAP7_75t_R), 51.6 ps NOR4xp25
   1.1 GHz, func FF hold +13.0 ps, shift FF +12.1 ps
     from descrsp_data[149] to u_descriptor_fetch.response_data[149], 43.6 ps hold buffer
   1.1 GHz, shift SS setup +378.2 ps, path delay from reg_rst_n
     to u_csr_block.u_command_queue.entry_q[2][84], 16 stages

   compact, func SS setup +78.2 ps, core_clk
     from readreq_ready
     to   u_tag_table.request_queue[1][81]
     launch clock 323.9 ps, 10 stages, arrival 1,134.8 ps
       59.7 ps  hold12577 (HB2xp67_ASAP7_75t_R), 52.2 ps hold15346 (HB1xp67_ASAP7_75t_R)
   compact, func FF hold +15.3 ps, shift FF +14.3 ps
     from descrsp_data[66] to u_descriptor_fetch.response_data[66], 45.5 ps hold buffer
   compact, shift SS setup +433.5 ps, path delay from core_rst_n
     to rst_tables_q, 9 stages, 97.9 ps in an INVxp67

7 Compact against the 1.0 GHz grade
===================================

The compact derivative is compared with the 1.0 GHz grade of release 1.6
below. Both are the same RTL at 1.0 GHz with the same goals.

=========================================  ====================  ====================
Figure                                     1.6, 1.0 GHz          compact
=========================================  ====================  ====================
die, core                                  38,284 and 36,605     32,496 and 30,951
                                           um2                   um2
starting and placed utilization            52.6%, 60.9%          62.2%, 72.6%
setup slack, func, SS / TT / FF (ps)       +32.3 / +165.1        +78.2 / +192.1
                                           / +231.5              / +254.9
hold slack, func, SS / FF (ps)             +35.7 / +13.9         +35.1 / +15.3
setup and hold slack, shift (ps)           +397.1 and +13.9      +433.5 and +14.3
power on the workload, TT                  48.7364 mW            48.4810 mW
IR drop                                    1.56%                 0.97%
placed cells, cell area                    88,620, 12,710 um2    90,112, 12,877 um2
wire length                                624,513 um            611,331 um
``core_clk`` insertion, func, SS / FF      319.6 / 207.0 ps      333.4 / 219.5 ps
``core_clk`` skew, SS / FF                 49.3 / 38.2 ps        47.4 / 39.2 ps
clock-path transition, SS                  62.0 ps               60.0 ps
gated flops, enables setup / hold          92.0%, +143.4 /       92.0%, +173.5 /
                                           +69.2 ps              +70.1 ps
SLVT cells                                 7.2%                  10.8%
reset to handshake outputs                 392.4 ps              357.0 ps
spare banks, largest distance by kind      114, 9.0 to 12.0 um   118, 8.7 to 14.3 um
timing models against the flat block       1.617 ps              1.631 ps
rates (Gb/s)                               508.4, 510.2, 510.0,  the same
                                           408.5
coverage, mutants                          99.6%, 99.2%; 29 of   the same
                                           30 and 17 of 20
=========================================  ====================  ====================

The compact layout's wires are 2.1% shorter and its setup slack larger,
with 1.3% more cell area, most of it hold buffers and upsized logic. Its
share of SLVT cells rises from 7.2% to 10.8%.

8 Sign-off
==========

Each record run gave SIGNOFF PASS, 29 checks passed and frozen, antenna,
rebuilt, levels and record not applicable:

.. code-block:: text

   PASS  goals        8 of 8 items passed
   PASS  faults       15 of 15 items passed, 214 s
   SIGNOFF PASS rndv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rndv_engine-1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS rndv_engine-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The compact configuration's goals include ``die_area_um2`` at most 32,500
(32,496.2) and ``period_ns`` at most 1.0. Every own check passed on each of
the three layouts, among them the floorplan check of the compact outline at
62.2% starting utilization, and ``check-floorplan-compact-bad`` refused the
1.0 GHz grade's placement on its utilization and its die area.

9 Release run
==============

``make signoff`` on a clean checkout of commit ae98f1a built the three
configurations side by side from synthesis to GDS with their hand-off views,
then ran the three sign-offs with the release bars and the own checks on
each layout, in 1 h 9 min 7 s:

.. code-block:: text

   SIGNOFF PASS rndv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: all passed
   SIGNOFF PASS rndv_engine-1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: all passed
   SIGNOFF PASS rndv_engine-compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: all passed

Each record check passed its 26 items, and every one of the 119 sign-off
figures of each configuration equals that of its record run, except the
simulation time. CI passed on a fresh clone of ad688e6 with an empty
environment in 12 min 37 s, beside the release run, and on 10df0f5 in
11 min 51 s, beside the record runs.

10 Not checked
==============

No area was recovered in the compact layout, and none was needed. The
padding of the global-route stage's hold repair stands in all three
configurations (section 3). The lower IR drop of the compact outline was not
explained, and the timing model's offset on one input of the 1.0 GHz grade
was not traced further. The witnesses of an ECO's cone copy still depend on
the machine (section 4).
