=================================================
Run 14: release 1.1 as a functional ECO
=================================================

Release 1.1 is the routed release 1.0 layout with the patch
``eco/release_queue.patch`` (run 13), applied as a functional ECO. The RTL,
constraints and flow of release 1.0 are unchanged, and ``make eco`` works on
copies:

1. The patch is applied to a copy of ``rtl/``, and the copy is synthesized
   with the release's script and settings.
2. ``eco/cones.py`` compares the fan-in cone of every register, SRAM input,
   gate enable and output port of the release's netlist with the patched
   one, by structure, by exhaustive evaluation up to 16 inputs, or else by a
   signature of 4,096 random patterns, and writes the changed cones as
   edits of the routed database. New flops are scan flops named as in the
   patched netlist.
3. ``eco/patch.tcl`` makes the edits on the release's final database,
   removes the cells left driving nothing, places each new cell at the
   centre of its connections, gives the new flops leaf buffers of their own
   on their gate's tree and puts them on the nearest scan chains, repairs
   the new cones on placement estimates with every old cell held, legalizes
   with every old cell locked, and routes the touched nets incrementally.
4. The release's own ``flow/eco.tcl`` repairs the extracted layout,
   ``eco/clock_skew.tcl`` upsizes the ``core_clk`` leaves that ended beyond
   the release's skew, ``flow/eco.tcl`` runs again, and the release's
   ``flow/final.tcl`` and ``flow/gds.py`` write the final database, SPEF and
   GDS.

``make eco`` took 1 min 31 s at 8 threads, and the sign-off run of the ECO
with ``--record`` (``signoff/rndv_engine_eco.toml``) took 18 min 35 s and
gave SIGNOFF PASS. The layout is that of commit 97c2cfa.

.. code-block:: text

   cones: 490 endpoints of 21327 changed
   cones: flops added                      146
   cones: gates added                     1115
   patch: 490 pins rewired, 1266 cells added (146 flops), 774 removed, 44 moved, 3620 nets routed again
   clock_skew: earliest 241.9 ps, latest 322.1 ps, 1 leaves beyond 75.0 ps to upsize
   clock_skew: clkbuf_leaf_22__020157_ from BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
   eco: nothing to repair, setup +18.4 ps, hold +17.8 ps, margins 0 and 15 ps
   PASS  frozen       4 of 4 items passed, 198 s
   PASS  slack        42 of 42 items passed, 157 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rndv_engine-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's frozen check found the ports, pins, pin order and outline of
release 1.0 unchanged, and gave the figures below against the release's final
layout.

=================  ======
Figure             Count
=================  ======
cells added        3,440
cells removed      774
cells resized      1
cells moved        46
nets rerouted      7,532
=================  ======

Of the 3,440 cells added, 2,043 come from the patch stage (1,115 cone gates,
146 flops, 5 clock leaves and 777 buffers of the cones' repair) and 1,397 are
hold buffers of the first repair. The cell resized is the upsized clock leaf.
Only the release queue and the counters and flags around it change in
function, but the comparison rebuilds every cone that it cannot match, so 490
endpoints were rebuilt. Both equivalence jobs (``make eco-equivalence``)
prove the final netlist equal to the patched RTL.

Closing the ECO
===============

The first runs of the stage showed four faults, each fixed before the next.

- The cones come from synthesis without wires, and the routed layout's own
  repair can only resize. After the edits the worst setup slack at SS was
  -1,741.8 ps, and sizing alone reached -168.3 ps. A repair of the whole
  block on placement estimates reached +12.2 ps, but resized 38,866 cells and
  removed 7,248 buffers, which is no ECO. The new cones are now repaired
  before routing with every old cell held and no cell moved (setup margin
  40 ps), and the routed layout then needs no further setup repair.
- All 144 new flops of the release queue first went to one clock leaf, and
  the skew of the domain rose to 100.2 ps at SS. At most four flops a leaf
  still gave 88.5 ps, because the loaded leaves slowed by up to 17 ps. The
  new flops now get four leaf buffers of their own, each hung on a separate
  parent net of the scatter gate's tree, since four on one parent slowed its
  old leaves by 21 ps.
- One new leaf copied a ``BUFx4`` neighbour and drove 36 flops, so sign-off
  found a clock slew of 61.4 ps at TT against 60 ps. New leaves now take the
  tree's largest buffer.
- With new leaves the skew was still 80.7 ps at SS against 80 ps, although
  the tables region holds no new cell. Its latest leaf arrived 6.6 ps later
  than in release 1.0 with the same clock routes, because the new wires
  beside its trunk raised the extracted capacitance of
  ``clknet_2_2__f__020157_`` from 19.4 to 23.4 fF. New flops had gone to
  every chain in equal shares of 10, which drew scan wires across the die,
  and to scan enable nets four at a time. A chain now takes at most 40, an
  enable net 16, and the new leaves hang on separate parents, which gave
  78.5 ps, and 80.2 ps once the new leaves took the largest buffer. The clock
  stage now upsizes the one late leaf, and the skew is 75.4 ps.

Slack
=====

The worst slack of each mode and corner from sign-off is given below in ps,
for release 1.0 (run 12) and for the ECO.

=====  ======  ===========  ===========  ==========  ==========
Mode   Corner  Setup, 1.0   Setup, 1.1   Hold, 1.0   Hold, 1.1
=====  ======  ===========  ===========  ==========  ==========
func   SS      +34.1        +26.1        +36.3       +39.2
func   TT      +184.3       +178.3       +23.8       +26.1
func   FF      +246.5       +241.5       +15.8       +16.4
shift  SS      +370.1       +351.5       +36.3       +39.2
shift  TT      +561.7       +548.5       +23.8       +26.1
shift  FF      +666.6       +656.9       +15.8       +16.4
=====  ======  ===========  ===========  ==========  ==========

The worst setup path at SS now runs from the read data of tag bank 1 to the
host credit counter ``u_scatter.credit_q[6]``, whose cone the patch rebuilt,
and rests on the SRAM's typical view. The own checks passed on the ECO
layout: scan shift through 16 chains of 1,179 to 1,232 flops, ``core_clk``
insertion 317.4 ps and skew 75.4 ps at SS (216.1 and 57.4 ps at FF), 90.6% of
18,045 flops gated, SLVT 7.3%, reset to the handshake outputs 392.3 ps, and
the abstract and timing model checks.

Not run or not judged
=====================

The ECO's sign-off configuration lists no planted fault, because no check
that can catch a fault sees the rate of one section, which only a goal
bounds. The cone comparison by signature can take an unchanged cone for a
changed one, never the reverse unnoticed, because the equivalence proofs and
sign-off's equivalence check judge the result.
