==========================================
Run 12: release 1.0, make signoff
==========================================

``make signoff`` was run on a fresh clone of commit 58ad62d with an empty
build folder. It rebuilt the block from synthesis to GDS at 4 threads, wrote
the hand-off views, ran sign-off with the release bars at 8 cores and ran the
own checks. It took 27 min 36 s in all. The netlist and the final DEF equal
those of run 11, and the record check compared every main figure with
``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 203 s
   PASS  slack        42 of 42 items passed, 271 s
   PASS  drc          3 of 3 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 1078 s
   PASS  faults       15 of 15 items passed, 148 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rndv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS reset_ports slow: worst 391.0 ps from a reset pin to a handshake output (limit 500 ps), SPEF
   PASS clock_tree shift slow: insertion 316.4 ps (limit 350), skew 74.7 ps (limit 80), 17907 sinks, SPEF
   PASS abstract: 12 items, .../build/handoff/rndv_engine.lef against .../build/layout/9_final.def
   PASS timing_model: 48 group slacks, largest model difference 1.056 ps
   own-checks: all passed

No item is pending. Antenna is not applicable, because the kit's technology
file has no antenna rules, and the DRC deck ran on 80 of the die's 396
windows and left 43,664 markers in 15 rules that stock blocks break unjudged.

The slack of each mode and corner from the sign-off report is given below, in
ps.

=====  ========  ========  ========  ========  ========  ========
Mode   SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
=====  ========  ========  ========  ========  ========  ========
func   +34.1     +36.3     +184.3    +23.8     +246.5    +15.8
shift  +370.1    +36.3     +561.7    +23.8     +666.6    +15.8
=====  ========  ========  ========  ========  ========  ========

Worst paths
===========

The worst setup path at SS and the worst hold path at FF of each mode are
excerpted below from sign-off's reports, with the stages of largest delay.

.. code-block:: text

   func SS setup +34.1 ps, core_clk
     from gen_iterator[0].u_layout_iterator.slot_index[2][5]
     to   gen_iterator[0].u_layout_iterator.slot_address[0][41]
     launch clock 290.1 ps, capture clock 236.8 ps early, 30 logic stages, arrival 1159.2 ps
       91.9 ps  slot_index[2][5]/QN (SDFHx2_ASAP7_75t_L)
       46.1 ps  OAI21xp33_ASAP7_75t_R
       44.9 ps  OR3x2_ASAP7_75t_SL, and 38.9 ps in a second one
       40.2 ps  A2O1A1Ixp33_ASAP7_75t_L
       37.8 ps  OR2x6_ASAP7_75t_SL, fanout 31

   func FF hold +15.8 ps, core_clk
     from u_request_generator.park_stage_add[0]
     to   u_descriptor_fetch.descreq_addr[58]/SI, a scan hop
     launch clock 159.3 ps, clock to output 31.6 ps, no logic

   shift SS setup +370.1 ps, path delay (reset bound of 1,000 ps)
     from core_rst_n
     to   u_descriptor_fetch.response_data[248], through the descrsp_valid gate
     arrival 610.5 ps
       87.4 ps  u_core_reset_sync/stage2_q clear to QN
       85.1 ps  BUFx4 driving 42 loads of the reset-gated valid
       59.4 ps  HB2xp67 hold buffer, and two HB1xp67 after it

   shift FF hold +15.8 ps, scan_clk
     the same scan hop as in func mode, through the root mux

The functional setup path is the iterator's next slot address, which adds the
strides of the levels that a carry moves. Both ends hang on the iterator
gate's tree. The launch clock arrives at 290.1 ps and the capture clock, early,
at 236.8 ps, so 53.3 ps of skew falls against the path, and the reconvergence
credit returns 22.4 ps of it. The worst hold path
is a scan hop between two flops on one clock leaf; the ECO stage held every
endpoint to at least 15 ps at FF.

In shift mode the worst setup path is a reset bound. Since the ports close at
the reset (review finding C1), ``core_rst_n`` reaches the capture flops of
``descrsp_valid`` through its gate, and these paths are bounded to 1 ns like
every reset path. The worst ``scan_clk`` register path has +4,858 ps: it runs
from the ``csr_addr[9]`` input, whose shift-mode budget is 4,000 ps of the
10 ns period, to ``u_csr_block.csr_rdata[12]``, about 1 ns of clock and logic. In run
08 the shift-mode worst of +990.7 ps was the recovery check of
``u_reg_reset_sync`` under the same 1 ns reset bound, with 41 ps of arrival,
and not a register path of about 5 ns.

Clock tree by region and gate
=============================

``runs/clock_regions.rpt`` is the clock tree report of this run for each
regional gate, the ungated branch, the SRAM clock pins, the output flops and
the whole domain, in both modes at SS and FF, as ``make clock-report`` and
``make handoff`` write it. Its summary lines are these:

.. code-block:: text

   Summary func  slow: 17907 sinks (8 SRAMs), insertion 315.5 ps, skew 74.7 ps (core_clk limits 350 and 80 ps)
   Summary func  fast: 17907 sinks (8 SRAMs), insertion 201.4 ps, skew 43.3 ps (core_clk limits 350 and 80 ps)
   Summary shift slow: 17907 sinks (8 SRAMs), insertion 316.4 ps, skew 74.7 ps (core_clk limits 350 and 80 ps)
   Summary shift fast: 17907 sinks (8 SRAMs), insertion 201.1 ps, skew 43.3 ps (core_clk limits 350 and 80 ps)

The tables region sets the domain's skew: its latest sink arrives at
315.5 ps at SS, against the iterator region's earliest at 240.8 ps. With the early and late derates counted the spread is 107.7 ps.

Not run or not judged
=====================

The SRAMs have typical timing views only, so their paths are estimates at SS
and FF. No LVS deck for ASAP7 is part of the flow beyond sign-off's own, no
ATPG was run, and the hand-off views were checked against the block but not
used at a level above it.
