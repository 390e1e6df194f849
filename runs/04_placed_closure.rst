==========================================
Run 04: placed timing closed in func mode
==========================================

After run 03 the worst paths were read for 400 endpoints after global (GP)
and detailed placement (DP), slow corner, ideal clocks.

.. code-block:: text

   DP  -21.5  gen_iterator[1].u_layout_iterator.slot_stride[1][1]/QN -> run_local[51]/D
   GP  -83.7  u_scatter.s1_data[2]/QN -> scan_out[13]
   GP -203.7  u_flow_control.walk_count[1]/QN -> walk_count[7]/D

The iterator's step operand was a 4:1 stride select behind a five-way operand
priority in front of the 64-bit walk adder. The stride flops drive about
12 fF through xp33 gates, and the first three gates took 527 ps. The stride is
now registered a cycle early (strides change only at a grant or during the
level load, and a step comes at least two cycles later; an assertion checks
the copy), and the first run's local address has an adder of its own. Each
scan chain now ends on its domain's flop nearest to its ``scan_out`` pin. The
``walk_count`` path appeared only before the design repair of detailed
placement and did not come back.

The figures before and after are given in the following table (ps).

=====  =======  ==============  ==============  ==============  ======
Run    Cells    GP func WNS     DP func WNS     DP shift WNS    DP hold
=====  =======  ==============  ==============  ==============  ======
03     72,052   -203.7          -21.5           +1006.3         +9.8
04     72,227   +12.8           +44.2           +1007.3         +12.8
=====  =======  ==============  ==============  ==============  ======

TNS is 0 at both stages in both modes. The bench passed after each change and
both equivalence jobs were proved. Global-placement slack varies by tens of
picoseconds between netlists, since one path vanished without a change to
it. The fast corner and hold repair were not run at this stage.
