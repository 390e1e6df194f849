======================================
Run 06: first routed layout, sign-off
======================================

The first route stopped in the detailed router:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tag_table.u_tag_bank0.u_macro/rd_out[0] (fakeram_256x128).

The SRAM pins sit 0.060 um above the macro origin and the M4 tracks at
0.012 + 0.048k um. Macros snapped only to the 0.27 um rows left five of eight
off the tracks. They are now placed on a 2.16 um step (eight rows, 45 tracks),
and the router ended with no violation. Fill needed the fillers of all three
threshold flavours.

The first full sign-off on the routed layout ended in SIGNOFF FAIL with 18
checks passed. Seven checks could not read the final netlist:

.. code-block:: text

   final.v:354628: ERROR: Cannot add cell `\scan_enable_chain_10' because a signal with the same name was already created

The scan and clock stages had named nets after the buffers that drive them,
and a Verilog module holds wires and instances in one name space. The final
stage now renames each such net. Slack also failed (-3.1 ps at SS) because
global-route repair had padded 4,538 hold buffers against shift-mode misses
that, as in run 05, came from reading the shift SDC before its scenes
existed. The global-route stage now reads both SDCs again after its scenes.
