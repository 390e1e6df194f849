=====================================================
Run 16: where the power of release 1.1 goes
=====================================================

Sign-off gives release 1.1 70.4 mW at TT on ``test=workload``, of which
24.0 mW is its fixed allowance of 3 mW for each of the eight SRAMs. This run
splits the other 46.4 mW by cell kind, clock region, unit and register bank,
and sets the clock that each bank and SRAM receives against the cycles in
which it does work. It is the reason for the clock gating of the next
rebuild from RTL, and the figures below are its "before".

``make power-profile`` runs ``scripts/power_profile.py`` on a sign-off run
folder and the final netlist of the same layout. Here it was pointed at the
release 1.1 sign-off run of run 15 (commit 55adbe4), with
``POWER_SIGNOFF_DIR=build/signoff_eco`` and
``POWER_NETLIST=build/eco/layout/9_final.v``. The script reads sign-off's
power of each instance, its activity of each pin and its figures, and
checks that the netlist and the power table hold the same cells. The region
of every flop, SRAM and clock buffer is found by following its clock net back
through buffers and inverters to a regional gate, to the ``core_clk`` mux
(ungated) or to the ``reg_clk`` mux. A combinational cell takes the unit and
region that most of its loads have, so logic is charged to the registers it
feeds. The share of cycles in which a bank's clock runs comes from its clock
pins' rates in the activity file.

How often a bank's data changes cannot be read from pin rates, which give
only a bound, so the script also builds the unchanged testbench under a probe
top with the simulator's two-state build and runs ``test=workload``, the run
that sign-off's power uses. Once a cycle the probe compares every bank of the
RTL with its previous value, counts the cycles in which each regional enable
flop is high, and counts the clocked cycles with each SRAM's chip enable
asserted, split into reads and writes. All 424 banks of the netlist were
found in the RTL and counted exactly. The whole target, the probe's build
included, took 5.1 s at 2 threads and 0.56 GB.

.. code-block:: text

   total 70.432 mW, sign-off power_mw 70.432 mW
   difference +0.0000 mW (limit 0.1)
   a) fine-grain gates: 6121 flops, 5.839 mW idle (clock pins 5.834 mW)
   b) gate per iterator: 2.636 mW
   a) and b) together: 7.254 mW, since the iterator banks of a) save 1.221 mW of b) already
   c) SRAM clock gates: 8 macros, clock pins 14.030 mW, 10.794 mW idle
   PASS power_profile: 70.432 mW in 9 kinds, 8 regions, 11 units, 424 banks (424 probed), 8 macros

Power by kind
=============

The kinds below add up to sign-off's ``power_mw`` to within 0.0001 mW. Leakage
is listed once for all cells. The flop and SRAM rows hold internal and
switching power.

=========================================  ========  =========================================
Kind                                       mW        Of which
=========================================  ========  =========================================
flops, internal                            18.517    17.018 at the clock pins (estimate)
flops, switching                           1.003
clock tree buffers and inverters           7.189     2.271 internal, 4.918 switching
clock gates                                0.021
SRAMs, own timing views                    14.173    14.030 at the clock pins
combinational                              4.427
leakage                                    1.102
SRAM allowance, 8 x 3 mW                   24.000
total                                      70.432
=========================================  ========  =========================================

The internal power of a flop is that of its clock pin and of its data pins
and output together, and sign-off reports only the sum. The clock pin share
was separated from the power table itself. 12,461 of the 19,274 flops have no
toggle on any pin but the clock during the workload, so their internal power
is clock pin power alone. Their power over their clock rate gives an energy
per clock edge for each flop cell (0.604 fJ for ``SDFHx1_ASAP7_75t_R``, from
11,886 flops), which, times each flop's own clock rate, gives its clock pin
power. Four cells with no such flop (19 flops) take the lowest ratio of
their own flops as a bound. The SRAMs' clock pin power is the clock pin
energy of their timing views at the pin's rate.

Clock pins therefore take 17.0 mW in flops and 14.0 mW in SRAMs, and with
the tree 38.2 of the 46.4 mW that the cells draw. Sign-off's own figures of
the two releases are compared below.

==========================  ===========  ===========
Sign-off figure             Release 1.0  Release 1.1
==========================  ===========  ===========
power (mW)                  70.021       70.432
clock (mW)                  7.142        7.228
sequential (mW)             19.439       19.528
combinational (mW)          4.118        4.471
macros with allowance (mW)  39.322       39.205
workload (ns)               5,373.5      5,085.5
workload energy (nJ)        376.3        358.2
==========================  ===========  ===========

Regions and units
=================

The power of each clock region is given below in mW. The iterator region
also holds ``message_control``, ``request_generator`` and ``descriptor_fetch``
(plan, section 8.3). The trunk above the gates and the gates themselves are
in the ungated row. The cells on ``scan_clk`` alone and the cells with no
clocked load take less than 0.001 mW together.

================  =====  =========  ========  =====  =====  =====  =====  ======
Region            Flops  Flop int.  Flop sw.  Tree   SRAM   Comb.  Leak.  Total
================  =====  =========  ========  =====  =====  =====  =====  ======
iterator          9,332  9.620      0.018     3.763  6.881  0.281  0.419  20.981
tables            1,641  1.705      0.013     0.848  7.240  0.289  0.396  10.491
scatter           3,516  4.749      0.860     1.458  0      1.870  0.014  8.951
ungated core_clk  1,700  2.235      0.112     1.025  0      0.915  0.007  4.315
buffer            1,856  0.022      0         0.009  0.053  1.070  0.262  1.416
reg_clk           1,229  0.186      0         0.087  0      0.002  0.003  0.278
================  =====  =========  ========  =====  =====  =====  =====  ======

The gates clock the iterator region in 85.2% of the cycles, tables in
88.0%, scatter in 81.7% and buffer in 1.0%. The buffer region's 1.07 mW of
combinational power is in cells whose loads are mostly the reply buffer's
SRAM inputs and flops. These cells toggle although the buffer was never
accessed, and 0.29 mW of the figure is in cells whose only loads are the
buffer's SRAMs. The ungated flops include the reply input and skid
registers (``u_scatter.entry_data``, 1,024 flops), whose data changes in
80.6% of the cycles.

The power of each unit is given below in mW. The clock gates and the root
muxes are in the top level.

=======================  =========  ========  =====  =====  =====  =====  ======
Unit                     Flop int.  Flop sw.  Tree   SRAM   Comb.  Leak.  Total
=======================  =========  ========  =====  =====  =====  =====  ======
``u_scatter``            6.262      0.972     2.024  0      2.771  0.018  12.047
``u_message_control``    3.520      0.003     1.415  4.585  0.023  0.266  9.812
``u_tag_table``          1.157      0.009     0.581  4.867  0.232  0.262  7.109
``u_descriptor_fetch``   1.526      0         0.628  2.295  0.002  0.134  4.585
``u_flow_control``       0.548      0.004     0.267  2.373  0.056  0.134  3.382
``gen_iterator[0]``      1.884      0.002     0.754  0      0.076  0.010  2.725
``gen_iterator[1]``      1.882      0.002     0.604  0      0.077  0.009  2.574
``u_request_generator``  1.119      0.010     0.508  0      0.103  0.003  1.743
``u_reply_buffer``       0.022      0         0.009  0.053  1.070  0.262  1.416
``u_csr_block``          0.579      0         0.297  0      0.002  0.003  0.882
top level                0.018      0         0.102  0      0.013  0.001  0.156
=======================  =========  ========  =====  =====  =====  =====  ======

Banks clocked while they hold
=============================

A bank is the set of flops of one RTL register, with bit and array indices
taken off. 402 of the 424 banks change in under half of the cycles that their
clock runs. They hold 15,213 flops, and their idle cycles cost 11.64 mW, taken
as the bank's flop internal power times one less the ratio of its change
share to its clock share. The 25 costliest are listed below, with both shares
as fractions of all cycles of their clock.

==================================================  ========  =====  =====  ======  ======  =======
Bank                                                Region    Flops  mW     Clock   Change  Idle mW
==================================================  ========  =====  =====  ======  ======  =======
``u_descriptor_fetch.fifo_entry``                   iterator  1,024  1.054  0.8522  0.0012  1.053
``u_message_control.slot_type``                     iterator  512    0.527  0.8522  0.0002  0.527
``u_message_control.slot_peer``                     iterator  512    0.527  0.8522  0.0002  0.527
``u_message_control.outstanding``                   iterator  640    0.659  0.8522  0.3040  0.424
``u_descriptor_fetch.response_data``                ungated   256    0.310  1.0000  0.0010  0.309
``u_tag_table.available``                           tables    512    0.502  0.8798  0.3524  0.301
``u_csr_block.u_command_queue.command_data``        ungated   218    0.263  1.0000  0.0006  0.263
``gen_iterator[1].u_layout_iterator.slot_address``  iterator  256    0.262  0.8522  0.1337  0.221
``gen_iterator[0].u_layout_iterator.slot_address``  iterator  256    0.262  0.8522  0.1337  0.221
``u_tag_table.pending_request``                     tables    200    0.211  0.8798  0.2014  0.163
``u_scatter.release_queue``                         scatter   288    0.287  0.8166  0.3556  0.162
``u_tag_table.pending_entry``                       tables    186    0.196  0.8798  0.2014  0.151
``u_tag_table.request_queue``                       tables    200    0.214  0.8798  0.2696  0.148
``u_request_generator.tail``                        iterator  157    0.161  0.8522  0.0883  0.144
``gen_iterator[1].u_layout_iterator.leaf_word``     iterator  128    0.132  0.8522  0       0.132
``gen_iterator[0].u_layout_iterator.leaf_word``     iterator  128    0.132  0.8522  0       0.132
``u_message_control.section_parked``                iterator  128    0.132  0.8522  0       0.132
``u_message_control.section_ready``                 iterator  128    0.132  0.8522  0.0008  0.132
``u_message_control.post_bases``                    iterator  128    0.132  0.8522  0.0006  0.132
``u_message_control.grant_checkpoint_q``            iterator  128    0.132  0.8522  0.0004  0.132
``gen_iterator[0].u_layout_iterator.slot_stride``   iterator  128    0.132  0.8522  0.0008  0.132
``gen_iterator[1].u_layout_iterator.slot_stride``   iterator  128    0.132  0.8522  0.0008  0.132
``u_message_control.section_done``                  iterator  128    0.132  0.8522  0.0004  0.132
``u_csr_block.u_command_queue.entry_q``             reg_clk   872    0.132  1.0000  0.0047  0.131
``u_message_control.parked_checkpoint``             iterator  128    0.130  0.8522  0.0004  0.130
==================================================  ========  =====  =====  ======  ======  =======

The message slots' context, the descriptor landing FIFO and most of the
iterators' level registers take a clock edge in 85% of the cycles and change
in well under 1% of them. In the 5,085 cycles of the workload ``slot_peer``
and ``slot_type`` change once, ``fifo_entry`` six times, and ``leaf_word``
never. A workload with more messages or deeper datatypes would change them
more often, so these shares hold for this workload only.

SRAMs
=====

Each SRAM's clock pin runs whenever its region's gate is open, and its
timing view charges the same energy at every edge whether the chip enable is
asserted or not. ``ce_in`` is active high in the SRAM models, and the share
of time it is high in sign-off's activity equals the probe's share of clocked
cycles with an access to within 0.0001. The SRAMs are listed below with their
shares of all ``core_clk`` cycles, and the idle figure is the clock pin power
times one less the ratio of accesses to clocked cycles.

===========================================  ========  ======  ======  ======  ======  ========  =======
SRAM                                         Region    Clock   Read    Write   ce      Clock mW  Idle mW
===========================================  ========  ======  ======  ======  ======  ========  =======
``u_message_control.u_ckpt_lo.u_macro``      iterator  0.8522  0.0008  0.0006  0.0014  2.292     2.289
``u_message_control.u_ckpt_hi.u_macro``      iterator  0.8522  0.0008  0.0006  0.0014  2.292     2.289
``u_descriptor_fetch.u_desc_store.u_macro``  iterator  0.8522  0.0114  0.0063  0.0177  2.292     2.245
``u_flow_control.u_window.u_macro``          tables    0.8798  0.0625  0.1131  0.1756  2.367     1.894
``u_tag_table.u_tag_bank0.u_macro``          tables    0.8798  0.4020  0.1005  0.5024  2.367     1.015
``u_tag_table.u_tag_bank1.u_macro``          tables    0.8798  0.4035  0.1009  0.5044  2.367     1.010
``u_reply_buffer.u_rbuf_lo.u_macro``         buffer    0.0098  0       0       0       0.026     0.026
``u_reply_buffer.u_rbuf_hi.u_macro``         buffer    0.0098  0       0       0       0.026     0.026
===========================================  ========  ======  ======  ======  ======  ========  =======

The reply buffer's SRAMs were never accessed in this workload.

Estimated savings
=================

The three changes planned for the rebuild are estimated below from the same
run. Each estimate takes the power of the idle edges away and adds nothing
for the new gates, so their own clock pins and enable logic must still be
charged against it (the four regional gates draw 0.021 mW together). The
switching power of the tree's leaf nets, which carry the flop clock pins, is
not credited either.

(a) Fine-grain gates clock each bank only in the cycles in which its data
changes. The banks are the message slots' context (``slot_peer``,
``slot_type`` and ``outstanding`` of ``u_message_control``), each
iterator's level registers (``slot_*``, ``leaf_word*``, ``first_*``,
``next_displacement``, ``next_index``, ``next_valid``) and checkpoint
registers (``start_index``, ``resume_done``, ``packed_offset``,
``outer_*``, ``out_*``), the descriptor fetch buffers (``fifo_entry`` and
``response_data``), the entry write queues of ``tag_table``
(``pending_entry``, ``pending_request``), and the park and take stages of
``request_generator`` (``park_stage_*``, ``take_*``). The estimates are
given below in mW.

================================  =====  =====  ========  =====
Banks                             Banks  Flops  Internal  Idle
================================  =====  =====  ========  =====
message slot context              3      1,664  1.713     1.478
iterator levels, both             32     1,794  1.849     1.748
iterator checkpoints, both        16     512    0.524     0.494
descriptor fetch buffers          2      1,280  1.364     1.362
``tag_table`` write queues        2      386    0.407     0.314
``request_generator`` park stage  8      162    0.165     0.165
``request_generator`` take stage  16     323    0.337     0.278
all                               79     6,121  6.360     5.839
================================  =====  =====  ========  =====

(b) A regional gate for each iterator, open in the cycles in which the
iterator is busy or is offered a grant, would clock ``gen_iterator[0]`` in
41.1% and ``gen_iterator[1]`` in 41.7% of the cycles, against 85.2% for the
iterator region. Taken over each iterator's flop internal power and the
clock buffers whose loads are mostly its flops (1.884 and 0.754 mW, and
1.882 and 0.604 mW), this saves 1.365 and 1.271 mW, 2.636 mW in all. The
iterator banks of (a) lie inside these units, so (a) and (b) together save
7.254 mW and not their sum.

(c) A clock gate on each SRAM clock pin, opened by its chip enable, saves
the idle figure of the SRAM table, 10.794 mW of the 14.030 mW at the eight
clock pins. This figure is an estimate, because it rests on the typical
timing view's clock pin energy, which the view charges at every edge
regardless of the chip enable, and not on a characterized SRAM.

With (a), (b) and (c) the cell power would fall by about 18.0 mW on this
workload, before the cost of the new gates. The 24.0 mW allowance of the
SRAMs is a fixed figure and does not change.

Checks
======

The script fails if a file or a section is missing, if any line of the power
table or of the activity file cannot be read, if a cell of the netlist is
missing from the power table or the reverse (fill and tap cells aside), or
if the kinds miss sign-off's total by more than 0.1 mW. The probe run must
end in BENCH PASS and last as many ``core_clk`` cycles as sign-off's
workload (5,085 against 5,085.5 ns), and each regional enable must be high
in the share of cycles in which sign-off's activity has its gate pass the
clock, to within 0.002. The probe run on the RTL of the current tree gave
0.8523, 0.8798, 0.8167 and 0.0098 against 0.8522, 0.8798, 0.8166 and 0.0098
for the gate-level run. Every bank's change share must also lie between the
bounds that the pin rates give, the highest bit rate and the sum of bit rates,
and all 424 did.

A copy of the run folder with ``instances.tsv`` cut at 20 MB was refused:

.. code-block:: text

   FAIL power_profile: .../bad_signoff/power/instances.tsv line 394874 not understood: FILLER_753_738	FILLER_ASAP7_75t_L	0.0	0

Cut at a line boundary (300,000 lines) it failed with ``_072834_ is in the
netlist but not in the sign-off power table``, and with its activity folder
removed with ``no .../bad_signoff/activity/activity.tcl``. Each ended with
exit status 1.

Not run or not judged
=====================

The figures come from one workload, at TT, with activity from a run without
cell delays, so glitch power is left out, as sign-off notes. The savings are
estimates made on the release 1.1 netlist and were not confirmed by a layout
with the new gates. The enable assumed for an iterator's own gate (busy or
offered a grant) is not a design, and the clock buffers credited to each
iterator are those whose loads are mostly its flops. The flop clock pin
figure rests on flops whose data pins never toggled, and the four cells with
no such flop (19 flops) carry a bound. The profile was not run on the
release 1.0 layout, because the probe runs the RTL of the current tree, which
is release 1.1's function.
