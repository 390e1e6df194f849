=============================================
Run 22: two speed grades, release 1.4
=============================================

Release 1.4 builds one RTL in two speed grades, each with its own layout
from synthesis to GDS and its own sign-off: ``rndv_engine`` with
``core_clk`` at 1.0 GHz and ``rndv_engine-1g1`` at 1.1 GHz (0.909 ns). The
RTL is release 1.3's, with the fix of review finding I4 folded into
``rtl/``. This record covers the timing of release 1.3 at 0.909 ns, the
budget and closure of the faster grade, the new spare banks, the rates and
cycle counts at both periods, the trace of review note J2, the proof of the
idle iterator behind its gate, and both grades' layouts and sign-off. The
figures of the grades come from the builds of commit 1dd4232, on which
``signoff run`` with ``--record`` wrote the rows of both configurations in
``runs/signoff.csv``, unless a section names another run.

1 Release 1.3 at 0.909 ns
=========================

Release 1.3's routed layout (commit 217fbfe) was timed at 0.909 ns with no
new layout, in both modes at SS, TT and FF, by ``make timing-classes``
(``runs/timing_classes_1g3_909.rpt``). The report gives every endpoint's
worst slack by unit and by class, and a histogram of setup slack at SS by
unit. It uses the router's timer on the flow's extraction, which read the
same layout at 1 ns 10.4 ps worse at SS than sign-off (+37.55 ps against
+47.97 ps), so the counts below lean to the pessimistic side. Setup fails
at SS in ``func`` only, and hold is unchanged.

=========================  ==========  =======  ==========  ===========
Class, func at SS          Endpoints   Failing  Worst (ps)  TNS (ps)
=========================  ==========  =======  ==========  ===========
register to register       34,908      99       -53.5       -1,148.2
input ``readreq_ready``    203         46       -20.5       -286.9
input ``descreq_ready``,   328         18       -22.4       -56.7
``descrsp_*``
input ``reply_*``          1,096       3        -15.0       -29.4
fine-grain gate enables    64          0        +8.2
outputs ``hostwr_*``,      700         0        +20.3
``descreq_*``
SRAM reads                 716         0        +39.1
SRAM writes                1,094       0        +56.2
=========================  ==========  =======  ==========  ===========

By unit the misses lie in ``tag_table`` (46), the two iterators (35 and 21),
``flow_control`` (26), ``message_control`` (15) and ``scatter`` (5). The
worst path runs in ``message_control`` from a slot's down count to its
outstanding count (-53.5 ps), and the worst of ``flow_control`` from the
window SRAM's read data to its write data (-38.3 ps). The inputs lose the
whole 91 ps, since their budgets are fixed in ps. The binding gate enable
is the request generator's park stage gate, +8.2 ps from ``take_copy_q``,
as review finding P1 expected. Every class passes at TT and FF and in shift
mode (+331.8 ps at SS). The plan's section 8.7 takes its budget from this
report.

2 The 1.1 GHz grade
===================

Every failing path was synthesized and repaired for 1 ns, and none misses
by more than the 91 ps that the period takes, so the first step was the
flow itself at the new period, before any change of structure. The grade's
constraints take ``CORE_PERIOD_PS=909``, synthesis maps against it and
every repair stage works to it. That closed every class, and no RTL change
was made. Its synthesis took SLVT from 5.7% to 6.8% of cells, and the
placed layout has 9.0% against the limit of 28%.

The same report on the 1.1 GHz layout (``runs/timing_classes_1g1.rpt``)
has no failing endpoint. The classes of section 1 compare as below, setup
at SS in ``func``.

=========================  =================  =================
Class                      Release 1.3,       1.1 GHz grade
                           at 0.909 ns
=========================  =================  =================
register to register       -53.5 ps (99)      +22.5 ps
input ``readreq_ready``    -20.5 ps (46)      +30.9 ps
input ``descreq_ready``,   -22.4 ps (18)      +31.6 ps
``descrsp_*``
input ``reply_*``          -15.0 ps (3)       +36.4 ps
fine-grain gate enables    +8.2 ps            +154.2 ps
=========================  =================  =================

The setup histograms by unit at the end of each report show where the
margin went. In release 1.3 at 0.909 ns the lowest bins hold the misses of
section 1, and in the 1.1 GHz grade most endpoints below +50 ps lie in
``tag_table`` (95), ``flow_control`` (22) and ``message_control`` (5). For the 1.0 GHz grade, ``runs/timing_classes_1g3_1000.rpt``
and ``runs/timing_classes_1g0.rpt`` give release 1.3 and the rebuilt grade
at 1 ns. Neither has a failing endpoint, and the router's timer gives
+37.5 ps at SS in both, against sign-off's +48.0 and +48.6 ps.

The own gating check gives the worst fine-grain enable of the grade as the
descriptor response gate on the ungated clock, +92.9 ps at SS, and the
park stage gate +154.2 ps. Hold at every enable is at least +86.7 ps at FF.
No bank needs a per-flop load select, a shorter tree or the loss of its
gate (review finding P1).

3 Spare cells
=============

The banks of release 1.3 stood at their regions' centroids, and four
metal-only mappings missed setup by 73 to 126 ps (run 21). The plan's
section 11.2 derives a reach of 12 um from run 21's figures. A flop of a
register of at most 16 bits counts as a control flop (1,733 of 19,268).
Each region's banks, ``reg_clk``'s included, are placed among its control
flops until each lies within 12 um of one, and each bank holds two
``DFFHQNx2`` flops, an ``ICGx2``, two each of ``NAND2x1p5``, ``NOR2x1p5``
and ``INVx3``, and one each of ``AOI22x1``, ``OAI22x1``, ``AO22x2`` and
``BUFx4``. A first build left the register port's flops 19 to 23 um from a
spare, since only the ``core_clk`` regions had banks. The ``reg_clk``
domain got banks of its own, and the own spare check
(``make own-check-spare-reach``) then measured the final layouts as below.

=================================================  ==============  ==============
Spare cells, final layout                          1.0 GHz grade   1.1 GHz grade
=================================================  ==============  ==============
banks                                              112             117
spare cells and ties                               1,456 and       1,521 and
                                                   1,456           1,521
share of cells without fill and taps               3.25%           3.40%
largest distance from a control flop, by kind      9.8 to 12.9 um  9.2 to 13.9 um
power on the workload, with their tree branches    0.262 mW        0.340 mW
                                                   (0.54%)         (0.67%)
=================================================  ==============  ==============

The spares' power is almost all the spare flops' clock pins (0.184 and
0.203 mW) and the tree branches that reach them (0.076 and 0.136 mW), from
``make power-profile`` on each grade's sign-off run.

4 Rates and cycle counts
========================

``rtl/`` equals release 1.3's RTL (``rtl/`` of 217fbfe with
``eco/resumed_end.patch``) file for file, and no RTL change was made for
timing, so every testbench run has release 1.3's cycle count at both
periods: at 1.0 ns sign-off's runs take exactly the cycles of run 21
(``test=window`` 16,829, ``test=stray`` 39,973, ``test=release`` 63,363).
Sign-off's bench check gave the figures below (review findings P2 and
P3).

======================================  ====================  ====================
Figure                                  1.0 ns                0.909 ns
======================================  ====================  ====================
``test=workload``: payload, cycles      508.4 Gb/s, 4,125     558.5 Gb/s, 4,131
``test=types``: vector, indexed,        510.2, 510.0, 408.5   561.3, 560.7,
unaligned vector (Gb/s)                                       449.3
``test=types``: four indexed levels     336.7 Gb/s            370.2 Gb/s
of 128-byte blocks
``test=types``: cycles of the run       132,741               134,061
every run of the testbench              BENCH PASS (17)       BENCH PASS (17)
======================================  ====================  ====================

At +period_ns=0.909 the testbench toggles its clock every 455 ps, since its
half period is rounded to its 1 ps precision, so the simulated ``core_clk``
runs at 0.910 ns. Its rates divide the cycles by 0.909 ns. Sign-off's
workload power is taken over the simulated time and is therefore about 0.1%
low for 1.1 GHz. ``make power-profile`` counts the probe's cycles against
the simulated clock.

``make rate-spread`` ran ``test=types`` on seeds 1 to 500 at both periods,
for release 1.3's RTL from its commit and for ``rtl/``, each against its
grade's goals (18 min 14 s). Every seed gave the same figures for both,
and every run ended with BENCH PASS.

.. code-block:: text

   period    figure (Gb/s)          mean     sd    seed 1   seeds meeting the goal
   1.0 ns    vector               510.17   0.18    510.2   455 of 500 (510.0)
             indexed              509.73   0.20    510.0   474 of 500 (509.5)
             vector unaligned     408.44   0.11    408.5   497 of 500 (408.2)
   0.909 ns  vector               561.25   0.20    561.3   263 of 500 (561.3)
             indexed              560.78   0.21    560.7   384 of 500 (560.7)
             vector unaligned     449.33   0.11    449.3   404 of 500 (449.3)
             difference of the two RTLs: 0.00 +- 0.01 in every mean

The goals of the 1.1 GHz grade are seed 1's figures, which lie near the
means, so they are met on 263, 384 and 404 of 500 seeds, and all three at
once on 152. The payload goal comes from ``test=workload``, which the
spread does not run.

5 Review note J2 and the fold
=============================

With the fix of I4, ``test=window`` took 72 cycles more and ``test=stray``
72 fewer. Both RTLs were run with a probe that traced every grant, park,
wake, release, window command, completion and register access and each
read's random draw. In ``test=window`` the fix first shows at cycle 1,432,
where iterator 1 goes idle one cycle earlier after the resumed last run of
a section. Its grant search starts a cycle earlier, reads its checkpoint
ahead of that section's park write instead of behind it, and grants slot 1
two cycles earlier, so the read request leaves at cycle 1,460 against
1,462. The transport model draws every latency, beat order and
``readreq_ready`` from one random stream, so every later draw differs. Slot
1's 42 one-byte round trips take 907 cycles of latency against 859, and the
testbench's completion polls, every 24 cycles, see the group done three
polls later. ``test=stray`` ends three polls earlier in the same way. With
a copy of the transport model that keys each latency to its request and
always picks the oldest beat, both RTLs gave equal totals (window 17,165
and stray 39,677 cycles). The probe and that copy were run from a scratch
folder and are not in the repository. The change is a legal schedule, and
the review table's J2 row gives it.

The patch is folded into ``rtl/``. ``make iterator-idle`` and ``make
iterator-end-review`` run on ``rtl/`` and pass, and their release targets
take release 1.2's unit from commit 2dd686f and fail on 36 and 1,133 late
idles as before.

6 Idle proof
============

The review of I4 cited a bounded proof whose four assumed state conditions
were not recorded. ``make iterator-idle-proof`` replaces it. The top forms
each iterator's gate enable as a flop of ``busy``, ``grant_soon``, the
store request and the core reset, so the edge that ends an idle cycle still
reaches the unit and the next one is the first that the gate takes away.
From any cycle in which the iterator is idle with no store request and no
grant due, and with the inputs that may not meet a closed gate held low
after it (grant, flush, ``run_ready``, store grant and data, reset), the
proof shows that none of the unit's 1,836 flop bits changes at the next two
edges. Its one state condition is that ``iterator_idle`` implies the idle
state. A second task proves that condition from reset by induction, and
both iterator testbenches assert it in every cycle. The job ends PASS in
5.5 s. ``make iterator-idle-proof-bad`` runs it on a mutant that reloads
the remote address while idle, which fails at that flop alone in 1.6 s.
The proof does not cover scan mode, the top level, or an idle iterator that
offers a run.

7 Worst paths
=============

The worst setup path at SS and the worst hold path at FF of each mode are
excerpted below from sign-off's reports, with the stages of largest delay.

.. code-block:: text

   1.0 GHz, func SS setup +48.6 ps, core_clk
     from u_flow_control.drain_amount[0]
     to   u_flow_control.window_wdata[30]
     launch clock 324.2 ps, 30 stages, arrival 1,221.5 ps
      104.1 ps  drain_amount[0]/QN (SDFHx1_ASAP7_75t_R)
       44.5 ps  FAx1_ASAP7_75t_L, carry out
       42.3 ps  MAJx2_ASAP7_75t_L, and 42.3 ps in a second one

   1.0 GHz, func FF hold +16.0 ps, core_clk
     from u_scatter.s2_data[377]
     to   u_scatter.s2_data[481], a scan hop, clock to output 37.5 ps

   1.0 GHz, shift SS setup +403.3 ps, path delay (reset bound of 1,000 ps)
     from reg_rst_n
     to   u_csr_block.u_command_queue.entry_q[1][129]
     17 stages, arrival 557.0 ps
      104.6 ps  HB1xp67_ASAP7_75t_R hold buffer
       67.6 ps  u_reg_reset_sync/stage2_q clear to QN

   1.0 GHz, shift FF hold +16.0 ps, scan_clk
     the same path as in func mode

   1.1 GHz, func SS setup +29.7 ps, core_clk
     from u_request_generator.park_stage_add[0]
     to   u_request_generator.park_checkpoint[83]
     launch clock 329.2 ps, 23 stages, arrival 1,118.7 ps
       95.1 ps  park_stage_add[0]/QN (SDFHx1_ASAP7_75t_R)
       45.1 ps  FAx1_ASAP7_75t_L, carry out, and 43.2 and 43.0 ps in two more

   1.1 GHz, func FF hold +16.2 ps, core_clk
     from u_scatter.s1_data[305]
     to   u_scatter.s2_data[476], a scan hop, clock to output 37.6 ps

   1.1 GHz, shift SS setup +266.2 ps, path delay (reset bound of 909 ps)
     from core_rst_n
     to   enable_iterator_q
     12 stages, arrival 601.2 ps
       86.9 ps  INVx2_ASAP7_75t_R in u_core_reset_sync
       85.8 ps  HB1xp67_ASAP7_75t_R hold buffer
       82.7 ps  u_core_reset_sync/stage2_q clear to QN

   1.1 GHz, shift FF hold +16.2 ps, scan_clk
     the same path as in func mode

Both functional setup paths are adders: the window drain of
``flow_control`` in the 1.0 GHz grade, and the park checkpoint of
``request_generator`` in the 1.1 GHz grade, whose park stage gate was the
binding enable of release 1.3 at 0.909 ns. Both hold paths run from one
flop of ``scatter`` straight into another with no logic between, a scan
hop, which the post-route ECO holds to at least 15 ps at FF. In shift mode
the worst setup path is a reset bound, as in run 12.

8 Clock tree by region and gate
===============================

``runs/clock_regions_1g0.rpt`` and ``runs/clock_regions_1g1.rpt`` give each
grade's tree by region and gate, in both modes at SS and FF. The summary
lines follow.

.. code-block:: text

   1.0 GHz
   Summary func  slow: 18269 sinks (8 SRAMs), insertion 330.1 ps, skew 51.4 ps (core_clk limits 350 and 80 ps)
   Regions func  slow: widest skew with lead 13.1 ps, in iterator (tree bound 40 ps)
   Summary func  fast: 18269 sinks (8 SRAMs), insertion 222.4 ps, skew 41.4 ps (core_clk limits 350 and 80 ps)
   Summary shift slow: 18269 sinks (8 SRAMs), insertion 330.4 ps, skew 51.4 ps (core_clk limits 350 and 80 ps)
   Summary shift fast: 18269 sinks (8 SRAMs), insertion 221.9 ps, skew 41.4 ps (core_clk limits 350 and 80 ps)
   1.1 GHz
   Summary func  slow: 18275 sinks (8 SRAMs), insertion 337.5 ps, skew 47.0 ps (core_clk limits 350 and 80 ps)
   Regions func  slow: widest skew with lead 10.4 ps, in iterator (tree bound 40 ps)
   Summary func  fast: 18275 sinks (8 SRAMs), insertion 224.9 ps, skew 35.4 ps (core_clk limits 350 and 80 ps)
   Summary shift slow: 18275 sinks (8 SRAMs), insertion 338.3 ps, skew 47.0 ps (core_clk limits 350 and 80 ps)
   Summary shift fast: 18275 sinks (8 SRAMs), insertion 224.6 ps, skew 35.4 ps (core_clk limits 350 and 80 ps)

The spare flops add sinks to each region (18,269 and 18,275 against
18,091). The insertion of the 1.1 GHz grade is 11.7 ps under its limit, and
its clock-path transition 71.4 ps at SS against 75 ps, at the clock pin of
iterator 0's address gate of level 0.

9 Before and after
==================

Release 1.3's figures come from run 21. Power is sign-off's on
``test=workload`` at TT.

=============================================  ===================  ===================  ===================
Figure                                         Release 1.3          1.4, 1.0 GHz         1.4, 1.1 GHz
=============================================  ===================  ===================  ===================
setup slack func, SS / TT / FF (ps)            +48.0 / +191.0 /     +48.6 / +188.5 /     +29.7 / +131.2 /
                                               +252.2               +249.1               +178.9
hold slack func, SS / TT / FF (ps)             +34.8 / +21.9 /      +37.8 / +24.3 /      +38.3 / +24.1 /
                                               +14.6                +16.0                +16.2
setup slack shift, SS (ps)                     +436.8               +403.3               +266.2
``core_clk`` insertion, SS / FF (ps)           336.8 / 220.1        330.4 / 222.4        338.3 / 224.9
``core_clk`` skew, SS / FF (ps)                59.3 / 39.2          51.4 / 41.4          47.0 / 35.4
worst clock pin slew, SS / TT / FF (ps)        64.4 / 58.2 / 56.5   64.3 / 57.1 / 54.7   71.4 / 60.5 / 57.7
gate enables, setup at SS / hold at FF (ps)    +99.2 / +83.5        +129.9 / +99.0       +92.9 / +86.7
static drop                                    1.564%               1.560%               1.584%
power (mW), workload energy (nJ)               48.43, 246.3         48.55, 246.9         50.84, 236.9
clock tree, flops, logic, SRAM views (mW)      n/a                  5.01, 10.86, 4.29,   5.62, 11.94, 4.59,
                                                                    4.39                 4.70
synthesized cells, SLVT share placed           70,444, 7.3%         70,444, 7.5%         70,363, 9.0%
placed cells, cell area (um2)                  87,328, 12,508       89,603, 12,779       89,540, 12,780
spare cells and ties                           225 and 477          1,456 and 1,456      1,521 and 1,521
=============================================  ===================  ===================  ===================

The SRAM views' power is sign-off's macro power less the 24.0 mW assumed for
the eight SRAMs. The 1.1 GHz grade draws 2.3 mW more than the 1.0 GHz grade
for 10% more cycles a second, since the SRAMs' assumed 24.0 mW does not
scale. Its workload energy is 4% lower, because the same work takes the
same cycles and the assumed SRAM power is paid over a shorter time.

10 Hand-off views
=================

``make handoff`` writes each grade's views into a folder named for it
(review finding P6). The own checks of the views gave the results below.

.. code-block:: text

   1.0 GHz  PASS abstract: 12 items, build/handoff_1g0/rndv_engine.lef against build/layout/9_final.def
   1.0 GHz  FAIL timing_model: shift slow csr hold: model 42.133 against flat 47.649 (-5.516 ps, tolerance 5.0 ps)
   1.1 GHz  PASS abstract: 12 items, build/1g1/handoff_1g1/rndv_engine.lef against build/1g1/layout/9_final.def
   1.1 GHz  PASS timing_model: 48 group slacks, largest model difference 0.825 ps

The one failing figure of the 1.0 GHz grade was taken apart input by
input. Under the stand-alone constraints of shift mode at SS, 866 of the
867 inputs have the same hold slack in the model as in the flat block within
1.7 ps, and ``csr_wdata[16]`` has 42.133 ps against 47.649 ps. Its path runs
through the port's hold buffer (``HB1xp67``) and two ``OAI21xp33`` cells,
101.5 ps, into ``u_csr_block.default_window[16]``. OpenSTA on the same
netlist and SPEF gives 47.40 ps, so the flat figure stands. In the session
that writes the model, the router's timer gives that path a hold check of
205.2 ps from the pin, while the model's table holds 210.8 ps at the same
slews, so the model writer itself adds about 5.5 ps, about 5% of the data
path, as if it took the early derate twice. Writing the derates as in the
source constraints, or keeping the inputs' drivers in the model's
constraints, changed nothing. Without the early derate the input came within
0.4 ps, but ``csr_req`` then moved 6.6 ps the other way, so that is no
remedy. OpenSTA's own model writer, tried as a stand-in, gives 69.2 ps
(21 ps optimistic), since its checks carry no derate. The model is
pessimistic at this input, which is safe for a parent, and the miss stands
in ``signoff/pending``.

11 Layouts
==========

.. image:: layout.png
   :width: 45%

.. image:: layout_1g1.png
   :width: 45%

The 1.0 GHz grade is on the left and the 1.1 GHz grade on the right. The
floorplan, macros and pins are those of release 1.0 in both.

12 Release run
==============

``make signoff`` on a clean checkout of commit 227b494 rebuilt both grades
from synthesis to GDS, wrote the hand-off views of both, and ran both
sign-offs with the release bars and the own checks on both layouts, in
57 min 39 s.

.. code-block:: text

   SIGNOFF PASS rndv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: failed: timing-model
   FAIL timing_model: shift slow csr hold: model 42.133 against flat 47.649 (-5.516 ps, tolerance 5.0 ps)
   SIGNOFF PASS rndv_engine-1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: all passed

Both record checks passed, and every figure but the simulation time equals
that of the record runs. The target ends with an error because of the one
own check, which stands in ``signoff/pending``. CI passes on 227b494 in
9 min 35 s, beside the release run.

13 Not checked
==============

- The timing model check of the 1.0 GHz grade misses at one input (section
  10).
- The slack reports by class use the router's timer, which read release
  1.3's layout 10.4 ps worse at SS than sign-off. Sign-off was not run on
  release 1.3 at 0.909 ns.
- The testbench runs its 0.909 ns clock at 0.910 ns (section 4), and it
  fails below about 0.85 ns, so no faster grade was tried.
- The 1.1 GHz goals are seed 1's figures and are met on 263 to 404 of 500
  seeds.
- No ECO was made on the new spare banks, so the reach that plan 11.2
  derives is not yet shown by a change.
- The idle proof assumes the top's grant look-ahead and the inputs held low
  at a closed gate, and covers neither scan mode nor the top level.
- CI runs the mutants in the 1.0 GHz grade only.
- The J2 probe and the transport model copy of section 5 are not in the
  repository.
