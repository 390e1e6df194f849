=========================================
Run 10: timing ECO on the routed layout
=========================================

The flow now has a timing ECO stage between detailed routing and the final
database. It extracts the routed layout, times both modes at SS and FF, and
repairs slew, capacitance, setup and hold by sizing and buffering to the ECO
margins of the flow settings. Only the new and resized cells are legalized,
with every other cell locked. The nets whose pins changed or moved lose their
wires and are routed again incrementally, the antenna check is repeated and
the fill is put back. With nothing to repair the stage says so and passes the
routed layout on unchanged.

The stage was run on the routed database of run 08, the signed-off layout of
the frozen netlist, with a hold margin of 15 ps against the 3 ps of the
earlier stages. It took 26 s on 4 threads (4.5 GB), of which the detailed
route took 3 s, and the final stage after it took 4 s. The layout is that of
d392dbb, and the stage is the one added with this record.

.. code-block:: text

   eco: before func_fast  setup   +248.3 ps  hold     +9.1 ps
   [INFO RSZ-0046] Found 80 endpoints with hold violations.
   [INFO RSZ-0132] Resized 95 instances.
   [INFO RSZ-0032] Inserted 2320 hold buffers.
   eco: 2320 cells added, 95 resized or moved, 0 removed
   eco: 4606 nets to route again
   eco: 0 routing violations
   eco: after  func_fast  setup   +248.4 ps  hold    +17.9 ps

The slack of each mode and corner is given below in ps, from the flow's timing
of the final database with its extracted parasitics, as ``make route`` reports
it.

=====  ======  ============  ===========  ===========  ==========
Mode   Corner  Setup before  Setup after  Hold before  Hold after
=====  ======  ============  ===========  ===========  ==========
func   SS      +42.6         +42.6        +25.7        +42.7
func   FF      +252.2        +252.3       +9.1         +17.9
shift  SS      +990.3        +990.3       +25.7        +40.6
shift  FF      +994.8        +994.8       +9.1         +17.9
=====  ======  ============  ===========  ===========  ==========

Sign-off's slack, electrical, placement, routing and DRC checks were run on
the result with ``--only`` and passed. Its slack is compared below with that
of run 08 on the layout without the ECO, in ps.

=====  ======  ============  ===========  ===========  ==========
Mode   Corner  Setup before  Setup after  Hold before  Hold after
=====  ======  ============  ===========  ===========  ==========
func   SS      +53.2         +52.9        +25.5        +42.3
func   TT      +188.2        +188.6       +16.0        +27.7
func   FF      +254.1        +254.1       +8.9         +17.2
shift  SS      +990.7        +990.7       +25.5        +42.3
shift  TT      +994.9        +994.9       +16.0        +27.7
shift  FF      +994.9        +994.9       +8.9         +15.5
=====  ======  ============  ===========  ===========  ==========

The 2,320 hold buffers (``HB1xp67_ASAP7_75t_R``) raise the placed cells from
83,723 to 86,043 and sign-off's cell area from 12,222 to 12,357 um2 (placed
utilization 59.6% to 60.0%, SLVT 5.4%). Setup lost at most 0.3 ps, and the
router left no violation. The margin of 15 ps is kept, since it costs neither
setup nor DRC and raises the worst hold at FF from 8.9 to 15.5 ps.

Hold repair added far more buffers than the 80 endpoints that it found under
15 ps would need, because it also pads endpoints just above the margin.
Endpoints under 20 ps in functional mode at FF fell from 1,551 to 188.

The own checks of scan shift, cell mix and clock gating passed on the result,
and so did the clock-tree check in functional mode. In shift mode the
clock-tree check read 353.8 ps of insertion at SS, over the 350 ps limit, on
this layout and on that of run 08 alike, since the ECO adds no clock cells.
The cause, the smallest buffer on the ``scan_clk`` port, is fixed in the
clock tree stage of 8707c93.

The DRC deck ran on 80 of 396 windows and left 41,617 markers of rules that
stock blocks break unjudged (41,581 in run 08). Sign-off's clocks, crossings,
IR drop, LVS, equivalence and function checks were not run on the result, so
the README and run 08 still give the figures of the layout without the ECO.

With the earlier stages' hold margin of 3 ps the stage printed ``eco:
nothing to repair, setup +42.6 ps, hold +9.1 ps`` on the same database, and
its output was identical to its input byte for byte.

The router's DRT-1231 stop did not occur. Its fallback, which destroys every
signal wire and routes again on the guides, was tried once by raising the
error by hand in a scratch session. The route ended with no violation, at
+34.9 ps of setup at SS and +16.8 ps of hold at FF in the stage's own report.
