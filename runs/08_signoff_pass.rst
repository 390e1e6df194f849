=====================================
Run 08: sign-off passes on the layout
=====================================

After run 07 the constant outputs were listed with their reason, the
``reg_clk`` scan chain's ports were timed against ``reg_clk``, and every port
was given a buffer (``buffer_ports`` at detailed placement, and a buffer on
``scan_mode`` at global route, because the clock-tree stage drops buffers on
the mux select). The flow was run from synthesis to GDS in 2 min 27 s on
4 threads, and the whole sign-off on the result (``-j 12``) took 20 min 53 s.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 43 s
   PASS  crossings    9 of 9 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 225 s
   PASS  slack        42 of 42 items passed, 230 s
   PASS  drc          3 of 3 items passed, 534 s
   PASS  routing      6 of 6 items passed, 604 s
   PASS  clocks       13 of 13 items passed, 1238 s
   SIGNOFF PASS rndv_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack of each mode and corner from the sign-off report is given below, in
ps.

=====  ========  ========  ========  ========  ========  ========
Mode   SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
=====  ========  ========  ========  ========  ========  ========
func   +53.2     +25.5     +188.2    +16.0     +254.1    +8.9
shift  +990.7    +25.5     +994.9    +16.0     +994.9    +8.9
=====  ========  ========  ========  ========  ========  ========

The project's own checks on the same layout (extracted parasitics) passed.

.. code-block:: text

   PASS scan_shift: 16 chains of 1179..1193 flops, 2092 bits compared after 1321 shift cycles
   PASS reset_outputs: 0 unknown control outputs in 4800 samples over 600 ns after a 32 ns reset
   PASS clock_tree slow: insertion 300.5 ps (limit 350), skew 62.7 ps (limit 80), 17907 sinks, SPEF
   PASS clock_tree fast: insertion 191.4 ps (limit 350), skew 37.6 ps (limit 80), 17907 sinks, SPEF
   PASS clock_gating slow: 90.5% of 17899 core_clk flops gated (limit 85%), enable slack setup 477.1 ps, hold 263.9 ps, SPEF
   PASS clock_gating fast: 90.5% of 17899 core_clk flops gated (limit 85%), enable slack setup 720.2 ps, hold 135.2 ps, SPEF
   PASS cell_mix: SLVT 5.6% of 83723 cells (limit 28%), utilization starting 53.0% (target 53%), placed 59.6%

The clock-tree figures for each region at SS are these (ps, late arrivals).

======================  =====  ========  ========  =====  ========
Group                   Sinks  Late min  Late max  Skew   With OCV
======================  =====  ========  ========  =====  ========
iterator                9335   237.8     297.2     59.3   92.0
tables                  1644   245.5     300.5     55.0   89.6
scatter                 3371   256.9     277.1     20.2   57.5
buffer                  1858   260.6     291.6     31.1   67.2
ungated                 1699   264.3     280.2     15.9   53.0
``hostwr_`` outputs     635    263.9     276.2     12.4   50.7
``readreq_`` outputs    101    288.3     299.8     11.5   53.9
whole domain            17907  237.8     300.5     62.7   95.4
======================  =====  ========  ========  =====  ========

Skew is taken as the spread of late arrivals at one corner, and sign-off's
own figure is 69.1 ps. Counted with the 5% early and late derates (latest
late arrival less earliest early arrival) the spread is 95.4 ps, and the
timing analysis covers that difference. The run was recorded with
``--record`` into ``runs/signoff.csv``.

What was not judged: the SRAMs have typical timing views only, so every path
through them is an estimate at SS and FF; the DRC deck ran on 80 of 396
windows and 41,581 markers of rules that stock blocks break were not counted;
ASAP7 has no LVS deck, so the GDS was traced to the cells' pins and no device
was extracted; the SRAMs are black boxes in both; ASAP7 has no antenna rules.
