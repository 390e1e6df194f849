=================================================
Run 18: where the power of release 1.2 goes
=================================================

Sign-off gives release 1.2 48.3 mW at TT on ``test=workload``, of which
24.0 mW is the fixed allowance of 3 mW for each of the eight SRAMs. This run
splits the other 24.3 mW by cell kind, clock region, fine-grain gate, unit
and register bank, as run 16 did for release 1.1, and sets the clock that
each bank, gate and SRAM receives against the cycles in which it does work.
It is the "after" of the clock gating that run 16 estimated.

``make power-profile`` was pointed at the release 1.2 sign-off run of run 17
(commit 9743d63), with ``POWER_SIGNOFF_DIR`` set to that run's ``signoff``
folder, ``POWER_NETLIST`` to its ``layout/9_final.v`` and ``NUM_CORES=2``.
The RTL of the tree is release 1.2's. The script first stopped on the spare
cells (``spare_buffer_0_ao22_0 (AO22x1_ASAP7_75t_R) has no known output
pin``) and was changed to read the release 1.2 structure, as follows.

- Spare cells are a kind of their own. A cell is taken as a spare when its
  name carries the ``spare_`` prefix of the spare banks and no output of it
  is connected, and a tie counts with them when it feeds only such cells. A
  spare whose output is connected to a net that nothing reads is refused,
  and any other cell without an output pin still fails.
- A region is opened by a regional gate on the ungated root clock: the four
  of the top level and one for each iterator (``iterator 0`` and
  ``iterator 1``). The ``iterator`` region is the shared gate of
  ``message_control``, ``request_generator`` and ``descriptor_fetch``.
- The gates below a region are fine-grain gates, which clock flops, or
  memory gates, which clock an SRAM alone. Each fine gate is reported with
  its flops, their power and that of the tree below it, the share of cycles
  in which it passes the clock (from its output in sign-off's activity) and
  the share in which any of its flops changes. The probe counts the latter
  on the RTL, by whole register or, for a packed register that several
  gates share, by the bits of each gate. A flop below two gates within its
  region stops the script.
- Each macro is shown with its memory gate, and the groups of banks that
  the plan gave fine-grain gates, the per-iterator gate and the SRAM gates
  are reported as built with their measured figures. Where the netlist has
  none of them, the estimates of run 16 are made as before.

All 426 banks of the netlist were found in the RTL and counted exactly, and
so were the flops of all 65 fine-grain gates. The whole target, the probe's
build included, took 6.0 to 6.8 s in three runs at 2 threads, in 0.55 GB.

.. code-block:: text

   total 48.293 mW, sign-off power_mw 48.293 mW
   difference +0.0000 mW (limit 0.1)
   a) fine-grain gates: 65 built over 8994 flops; the planned banks (6121 flops, 6103 gated) keep 0.044 mW idle (clock pins 0.044 mW)
   b) gate per iterator: built on 2, clocked in 0.4220 and 0.4265 of cycles (busy or grant_valid: 0.4112 and 0.4165)
   c) SRAM clock gates: built on 6 of 8 macros, clock pins 3.289 mW, 0.053 mW idle
   PASS power_profile: 48.293 mW in 10 kinds, 10 regions, 12 units, 426 banks (426 probed), 8 macros, 65 fine-grain gates (65 probed), 702 spare cells

Power by kind
=============

The kinds below add up to sign-off's ``power_mw`` to within 0.0001 mW, and
are set against the figures of run 16. Leakage is listed once for all
cells, and the flop and SRAM rows hold internal and switching power.

=========================================  ===========  ===========
Kind                                       Release 1.1  Release 1.2
=========================================  ===========  ===========
flops, internal                            18.517       9.711
of which at the clock pins (estimate)      17.018       8.204
flops, switching                           1.003        0.986
clock tree buffers and inverters           7.189        4.647
clock gates                                0.021        0.147
SRAMs, own timing views                    14.173       3.364
of which at the clock pins                 14.030       3.289
combinational                              4.427        4.283
spare cells                                n/a          0.029
leakage                                    1.102        1.127
SRAM allowance, 8 x 3 mW                   24.000       24.000
total                                      70.432       48.293
=========================================  ===========  ===========

The tree is 1.814 mW internal and 2.833 mW switching (2.271 and 4.918 in
release 1.1). The gates are 6 regional gates with 0.038 mW, 65 fine-grain
gates with 0.082 mW and 6 memory gates with 0.028 mW. The flop clock pin
share was separated as in run 16. 10,967 of the 19,276 flops have no toggle
on any pin but the clock, and give 0.605 fJ a clock edge for
``SDFHx1_ASAP7_75t_R`` (10,390 flops, against 0.604 fJ in release 1.1).
Three cells with no such flop (16 flops) take the lowest ratio of their own
flops as a bound.

The 702 spare cells are 225 cells in nine banks with their 477 ties, and
none of them is in use. The 36 spare flops take the clock of their region
and draw 0.029 mW, and the clock buffers whose loads are mostly spare flops
draw another 0.014 mW. The other spare cells and the ties draw leakage only.

Sign-off's own figures of the two releases are compared below.

==========================  ===========  ===========
Sign-off figure             Release 1.1  Release 1.2
==========================  ===========  ===========
power (mW)                  70.432       48.293
clock (mW)                  7.228        4.849
sequential (mW)             19.528       10.734
combinational (mW)          4.471        4.315
macros with allowance (mW)  39.205       28.395
workload (ns)               5,085.5      5,085.5
workload energy (nJ)        358.2        245.6
==========================  ===========  ===========

Regions and units
=================

The power of each clock region is given below in mW, with the release 1.1
total of the same region. The regional gates and the trunk above them are in
the ungated row, and each fine-grain or memory gate is in the region above
it. In release 1.1 the ``iterator`` region also held both iterators.

================  =====  =========  ========  =====  =====  =====  =====  =====  =====  ======  ===========
Region            Flops  Flop int.  Flop sw.  Tree   Gates  SRAM   Comb.  Spare  Leak.  Total   Release 1.1
================  =====  =========  ========  =====  =====  =====  =====  =====  =====  ======  ===========
scatter           3,516  4.757      0.838     1.465  0      0      1.824  0.008  0.009  8.900   8.951
tables            1,641  1.007      0.014     0.645  0.035  3.255  0.281  0.004  0.397  5.638   10.491
ungated core_clk  1,702  1.930      0.120     0.904  0.039  0      0.886  0.005  0.007  3.891   4.315
iterator          5,680  1.549      0.011     1.133  0.052  0.056  0.088  0.008  0.415  3.312   20.981
buffer            1,856  0.022      0         0.011  0      0.053  1.082  0      0.264  1.431   1.416
iterator 1        1,826  0.130      0.002     0.242  0.010  0      0.058  0.002  0.017  0.462   n/a
iterator 0        1,826  0.130      0.002     0.159  0.011  0      0.061  0.002  0.016  0.381   n/a
reg_clk           1,229  0.186      0         0.087  0      0      0.002  0      0.003  0.278   0.278
================  =====  =========  ========  =====  =====  =====  =====  =====  =====  ======  ===========

The shared gates pass the clock in the same shares as in release 1.1:
iterator 85.2%, tables 88.0%, scatter 81.7% and buffer 1.0% of the cycles.
The iterators' own gates pass it in 42.2% and 42.7%. Fine-grain gates sit
below the iterator region (35 gates over 4,384 flops), each iterator (13
over 1,728), tables (3 over 898) and the ungated clock (the descriptor
response register's gate, 256 flops). The memory gates are three in the
iterator region and three in tables.

The power of each unit is given below in mW, with the release 1.1 total of
run 16. The four shared regional gates and the root muxes are in the top
level, and each iterator's gate is in its unit. These figures charge clock
buffers and logic to the unit of their loads, and so differ from the unit
sums of sign-off's instance report in run 17.

=======================  =========  ========  =====  =====  =====  =====  =====  =====  ======  ===========
Unit                     Flop int.  Flop sw.  Tree   Gates  SRAM   Comb.  Spare  Leak.  Total   Release 1.1
=======================  =========  ========  =====  =====  =====  =====  =====  =====  ======  ===========
``u_scatter``            6.272      0.957     1.981  0      0      2.692  0      0.011  11.914  12.047
``u_tag_table``          0.459      0.010     0.339  0.030  2.777  0.233  0      0.264  4.112   7.109
``u_message_control``    1.091      0.004     0.716  0.039  0.008  0.022  0      0.276  2.155   9.812
``u_flow_control``       0.548      0.004     0.306  0.005  0.478  0.048  0      0.133  1.522   3.382
``u_reply_buffer``       0.022      0         0.011  0      0.053  1.082  0      0.264  1.431   1.416
``u_csr_block``          0.579      0         0.298  0      0      0.012  0      0.003  0.892   0.882
``u_request_generator``  0.293      0.007     0.262  0.011  0      0.065  0      0.005  0.643   1.743
``u_descriptor_fetch``   0.167      0         0.193  0.003  0.048  0.002  0      0.136  0.550   4.585
``gen_iterator[1]``      0.131      0.002     0.238  0.014  0      0.058  0      0.017  0.462   2.574
``gen_iterator[0]``      0.131      0.002     0.161  0.019  0      0.061  0      0.016  0.390   2.725
top level                0.018      0         0.128  0.025  0      0.008  0      0.001  0.180   0.156
spare cells              0          0         0.014  0      0      0      0.029  0      0.043   n/a
=======================  =========  ========  =====  =====  =====  =====  =====  =====  ======  ===========

Fine-grain gates
================

Each fine-grain gate is listed below under its region. Flop is the internal
and switching power of its flops, tree that of the gate and the buffers
below it, both in mW. Clock is the share of cycles in which the gate passes
the clock, change the share in which any of its flops changes, and idle is
the flops' internal power times one less the ratio of the two.

=================================================================  ================  =====  =======  =======  ======  ======  =======
Gate                                                               Region            Flops  Flop mW  Tree mW   Clock  Change  Idle mW
=================================================================  ================  =====  =======  =======  ======  ======  =======
``u_tag_table.gen_map[0].u_map_gate``                              tables              256    0.058    0.035  0.2002  0.1906    0.003
``u_tag_table.gen_map[1].u_map_gate``                              tables              256    0.058    0.039  0.1998  0.1902    0.003
``u_tag_table.u_pending_gate``                                     tables              386    0.098    0.058  0.2014  0.2014    0.000
``u_descriptor_fetch.u_response_gate``                             ungated core_clk    256    0.001    0.002  0.0031  0.0010    0.001
``u_descriptor_fetch.u_landing_gate``                              iterator          1,024    0.004    0.003  0.0031  0.0012    0.002
``u_message_control.gen_slot_group[0].u_count_gate``               iterator             80    0.032    0.017  0.3138  0.3040    0.001
``u_message_control.gen_slot_group[0].u_fields_gate``              iterator            128    0.000    0.001  0.0002  0.0002    0.000
``u_message_control.gen_slot_group[0].u_section_gate``             iterator             48    0.012    0.011  0.2126  0.0012    0.012
``u_message_control.gen_slot_group[1].u_count_gate``               iterator             80    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[1].u_fields_gate``              iterator            128    0.000    0.001  0.0000  0.0000    0.000
``u_message_control.gen_slot_group[1].u_section_gate``             iterator             48    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[2].u_count_gate``               iterator             80    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[2].u_fields_gate``              iterator            128    0.000    0.001  0.0000  0.0000    0.000
``u_message_control.gen_slot_group[2].u_section_gate``             iterator             48    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[3].u_count_gate``               iterator             80    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[3].u_fields_gate``              iterator            128    0.000    0.001  0.0000  0.0000    0.000
``u_message_control.gen_slot_group[3].u_section_gate``             iterator             48    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[4].u_count_gate``               iterator             80    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[4].u_fields_gate``              iterator            128    0.000    0.001  0.0000  0.0000    0.000
``u_message_control.gen_slot_group[4].u_section_gate``             iterator             48    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[5].u_count_gate``               iterator             80    0.001    0.001  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[5].u_fields_gate``              iterator            128    0.000    0.001  0.0000  0.0000    0.000
``u_message_control.gen_slot_group[5].u_section_gate``             iterator             48    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[6].u_count_gate``               iterator             80    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[6].u_fields_gate``              iterator            128    0.000    0.001  0.0000  0.0000    0.000
``u_message_control.gen_slot_group[6].u_section_gate``             iterator             48    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[7].u_count_gate``               iterator             80    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.gen_slot_group[7].u_fields_gate``              iterator            128    0.000    0.001  0.0000  0.0000    0.000
``u_message_control.gen_slot_group[7].u_section_gate``             iterator             48    0.001    0.002  0.0098  0.0000    0.001
``u_message_control.u_active_gate``                                iterator             64    0.001    0.002  0.0104  0.0004    0.001
``u_message_control.u_base_gate``                                  iterator            128    0.000    0.001  0.0004  0.0002    0.000
``u_message_control.u_checkpoint_gate``                            iterator            128    0.000    0.001  0.0004  0.0004    0.000
``u_message_control.u_post_gate``                                  iterator             49    0.000    0.001  0.0075  0.0043    0.000
``u_request_generator.u_head_gate``                                iterator            157    0.045    0.033  0.2014  0.2014    0.000
``u_request_generator.u_park_output_gate``                         iterator            148    0.000    0.001  0.0004  0.0004    0.000
``u_request_generator.u_park_stage_gate``                          iterator            161    0.001    0.001  0.0004  0.0004    0.000
``u_request_generator.u_tail_gate``                                iterator            157    0.019    0.015  0.0883  0.0883    0.000
``u_request_generator.u_take_run_gate``                            iterator            121    0.034    0.022  0.2014  0.2014    0.000
``u_request_generator.u_take_step_gate``                           iterator            199    0.052    0.035  0.2014  0.2014    0.000
``gen_iterator[1].u_layout_iterator.gen_level[0].u_address_gate``  iterator 1           65    0.001    0.001  0.0031  0.0016    0.000
``gen_iterator[1].u_layout_iterator.gen_level[1].u_address_gate``  iterator 1           65    0.001    0.001  0.0063  0.0063    0.000
``gen_iterator[1].u_layout_iterator.gen_level[2].u_address_gate``  iterator 1           65    0.002    0.002  0.0252  0.0252    0.000
``gen_iterator[1].u_layout_iterator.gen_level[3].u_address_gate``  iterator 1           65    0.009    0.007  0.1007  0.1007    0.000
``gen_iterator[1].u_layout_iterator.u_displacement_gate``          iterator 1          228    0.001    0.001  0.0049  0.0047    0.000
``gen_iterator[1].u_layout_iterator.u_index_gate``                 iterator 1           48    0.009    0.004  0.1363  0.1337    0.000
``gen_iterator[1].u_layout_iterator.u_leaf_gate``                  iterator 1          138    0.000    0.000  0.0000  0.0000    0.000
``gen_iterator[1].u_layout_iterator.u_level_gate``                 iterator 1          233    0.000    0.001  0.0010  0.0008    0.000
``gen_iterator[1].u_layout_iterator.u_level_word_gate``            iterator 1           68    0.000    0.001  0.0057  0.0010    0.000
``gen_iterator[1].u_layout_iterator.u_multiply_gate``              iterator 1          127    0.000    0.001  0.0026  0.0016    0.000
``gen_iterator[1].u_layout_iterator.u_run_gate``                   iterator 1          274    0.034    0.021  0.1007  0.1007    0.000
``gen_iterator[1].u_layout_iterator.u_run_state_gate``             iterator 1          162    0.021    0.013  0.1011  0.1011    0.000
``gen_iterator[1].u_layout_iterator.u_section_gate``               iterator 1          190    0.000    0.000  0.0002  0.0002    0.000
``gen_iterator[0].u_layout_iterator.gen_level[0].u_address_gate``  iterator 0           65    0.000    0.001  0.0016  0.0016    0.000
``gen_iterator[0].u_layout_iterator.gen_level[1].u_address_gate``  iterator 0           65    0.001    0.001  0.0067  0.0063    0.000
``gen_iterator[0].u_layout_iterator.gen_level[2].u_address_gate``  iterator 0           65    0.002    0.002  0.0252  0.0252    0.000
``gen_iterator[0].u_layout_iterator.gen_level[3].u_address_gate``  iterator 0           65    0.009    0.009  0.1007  0.1007    0.000
``gen_iterator[0].u_layout_iterator.u_displacement_gate``          iterator 0          228    0.001    0.001  0.0049  0.0047    0.000
``gen_iterator[0].u_layout_iterator.u_index_gate``                 iterator 0           48    0.009    0.005  0.1351  0.1329    0.000
``gen_iterator[0].u_layout_iterator.u_leaf_gate``                  iterator 0          138    0.000    0.000  0.0000  0.0000    0.000
``gen_iterator[0].u_layout_iterator.u_level_gate``                 iterator 0          233    0.000    0.001  0.0010  0.0008    0.000
``gen_iterator[0].u_layout_iterator.u_level_word_gate``            iterator 0           68    0.000    0.001  0.0057  0.0010    0.000
``gen_iterator[0].u_layout_iterator.u_multiply_gate``              iterator 0          127    0.000    0.001  0.0014  0.0000    0.000
``gen_iterator[0].u_layout_iterator.u_run_gate``                   iterator 0          274    0.035    0.021  0.1007  0.1007    0.000
``gen_iterator[0].u_layout_iterator.u_run_state_gate``             iterator 0          162    0.021    0.013  0.1011  0.1011    0.000
``gen_iterator[0].u_layout_iterator.u_section_gate``               iterator 0          190    0.000    0.001  0.0002  0.0002    0.000
=================================================================  ================  =====  =======  =======  ======  ======  =======

Most gates pass the clock in at most 0.003 of the cycles more than their
flops change. The section gate of slot group 0 is the one large exception,
with the clock in 0.2126 of the cycles for changes in 0.0012 (0.012 mW).
The count gates of all eight slot groups and the section gates of groups 1
to 7 pass it in 0.0098 of the cycles more than their flops change, the same
share as the buffer region, and the two free map gates and the active gate
in about 0.01 more. The level word gates pass it in 0.0057 for changes in
0.0010, and the POST gate in 0.0075 for 0.0043. The fields gates of groups
1 to 7 never pass the clock in this workload. The idle of the 65 gates adds
up to about 0.04 mW, of which 0.028 mW is in the iterator region.

SRAMs
=====

Six SRAMs are clocked through their memory gate, opened by the chip enable,
and the two of the reply buffer are not. The SRAMs are listed below with
their shares of all ``core_clk`` cycles. Gate is the share in which the
memory gate passes the clock and clock that of the macro's clock pin.
Access is the probe's share of cycles with the region clocked and
``ce_in`` asserted.

===========================================  ========  ======  ======  ======  ======  ========  =======
SRAM                                         Region    Gate    Clock   ce      Access  Clock mW  Idle mW
===========================================  ========  ======  ======  ======  ======  ========  =======
``u_tag_table.u_tag_bank1.u_macro``          tables    0.5044  0.5044  0.5044  0.5044  1.357     0
``u_tag_table.u_tag_bank0.u_macro``          tables    0.5024  0.5024  0.5024  0.5025  1.351     0
``u_flow_control.u_window.u_macro``          tables    0.1756  0.1756  0.1756  0.1756  0.472     0
``u_descriptor_fetch.u_desc_store.u_macro``  iterator  0.0177  0.0177  0.0177  0.0177  0.048     0
``u_message_control.u_ckpt_lo.u_macro``      iterator  0.0014  0.0014  0.0014  0.0014  0.004     0
``u_message_control.u_ckpt_hi.u_macro``      iterator  0.0014  0.0014  0.0014  0.0014  0.004     0
``u_reply_buffer.u_rbuf_lo.u_macro``         buffer    none    0.0098  0       0       0.026     0.026
``u_reply_buffer.u_rbuf_hi.u_macro``         buffer    none    0.0098  0       0       0.026     0.026
===========================================  ========  ======  ======  ======  ======  ========  =======

The gated SRAMs see a clock edge in exactly the cycles of their accesses to
within 0.0001, so their clock pins draw 3.24 mW for work done, against
14.03 mW with 10.79 mW idle in release 1.1. The tag banks, accessed in half
of the cycles, take 2.71 mW of it. The reply buffer's SRAMs were never
accessed in this workload.

Banks clocked while they hold
=============================

331 of the 426 banks change in under half of the cycles that their clock
runs. They hold 9,141 flops, and their idle cycles cost 3.15 mW (11.64 mW in
402 banks in release 1.1), taken as in run 16. The 25 costliest, 2,981 flops
with 2.04 mW of idle, are listed below with both shares as fractions of all
cycles of their clock. None of them is behind a fine-grain gate, and the
banks behind fine gates hold 0.07 mW of the 3.15 mW.

============================================  ================  =====  =====  ======  ======  =======
Bank                                          Region            Flops     mW   Clock  Change  Idle mW
============================================  ================  =====  =====  ======  ======  =======
``u_csr_block.u_command_queue.command_data``  ungated core_clk    218  0.263  1.0000  0.0006    0.263
``u_scatter.release_queue``                   scatter             288  0.288  0.8166  0.3556    0.162
``u_tag_table.request_queue``                 tables              200  0.213  0.8798  0.2696    0.148
``u_message_control.post_bases``              iterator            128  0.132  0.8522  0.0006    0.132
``u_csr_block.u_command_queue.entry_q``       reg_clk             872  0.132  1.0000  0.0047    0.131
``u_message_control.parked_checkpoint``       iterator            128  0.130  0.8522  0.0004    0.130
``u_flow_control.entry_amount``               tables              128  0.136  0.8798  0.0704    0.126
``u_descriptor_fetch.descreq_addr``           iterator             64  0.068  0.8522  0.0039    0.067
``u_message_control.slots_above``             iterator             64  0.066  0.8522  0.0002    0.066
``u_message_control.finished_q``              iterator             64  0.066  0.8522  0.0004    0.066
``u_message_control.slot_waiting``            iterator             64  0.066  0.8522  0.0008    0.066
``u_flow_control.window_wdata``               tables               64  0.067  0.8798  0.0629    0.063
``u_scatter.out_be``                          scatter              64  0.060  0.8166  0.0002    0.060
``u_scatter.s4_be``                           scatter              64  0.060  0.8166  0.0002    0.060
``u_csr_block.u_completion_queue.entry_q``    ungated core_clk     48  0.058  1.0000  0.0000    0.058
``u_flow_control.copy_value``                 tables               64  0.068  0.8798  0.2010    0.053
``u_descriptor_fetch.upper_next``             iterator             51  0.052  0.8522  0.0008    0.052
``u_message_control.count_up``                iterator             64  0.066  0.8522  0.1774    0.052
``u_message_control.count_down``              iterator             64  0.071  0.8522  0.3084    0.045
``u_message_control.wake_slot``               iterator             64  0.066  0.8522  0.3084    0.042
``u_request_generator.local_plus``            iterator             52  0.054  0.8522  0.1976    0.041
``u_request_generator.remote_plus``           iterator             52  0.054  0.8522  0.1972    0.041
``u_message_control.post_packed``             iterator             40  0.041  0.8522  0.0006    0.041
``u_message_control.post_product``            iterator             40  0.041  0.8522  0.0010    0.041
``u_flow_control.load_queued``                tables               32  0.034  0.8798  0.0000    0.034
============================================  ================  =====  =====  ======  ======  =======

For a bank split between several fine gates (the slot fields and counts of
``message_control``, the free map of ``tag_table`` and the level addresses
of each iterator), the bank's clock is the mean over its flops and its
change that of any bit, so such a bank is judged by its gates above.

Planned gates as built
======================

The three changes that run 16 estimated are set below against what release
1.2 measures. For the banks that the plan gave fine-grain gates, idle is the
power of the edges on which the bank holds, which in release 1.1 was the
estimated saving and in release 1.2 is what the gates leave. All figures are
in mW. 6,103 of the 6,121 flops are behind fine-grain gates, and the 18
others are valid bits and two control flops of the take stage, which stay
on their region's clock.

================================  =====  =====  ========  ========  ========  ========
Banks                             Banks  Flops  1.1 int.  1.1 idle  1.2 int.  1.2 idle
================================  =====  =====  ========  ========  ========  ========
message slot context              3      1,664  1.713     1.478     0.038     0.000
iterator levels, both             32     1,794  1.849     1.748     0.051     0.009
iterator checkpoints, both        16     512    0.524     0.494     0.039     0.007
descriptor fetch buffers          2      1,280  1.364     1.362     0.005     0.003
``tag_table`` write queues        2      386    0.407     0.314     0.095     0.000
``request_generator`` park stage  8      162    0.165     0.165     0.002     0.001
``request_generator`` take stage  16     323    0.337     0.278     0.087     0.024
all                               79     6,121  6.360     5.839     0.319     0.044
================================  =====  =====  ========  ========  ========  ========

The message slot context is split between the gates of the slot groups, so
its idle is better read from the count and fields gates above (under
0.01 mW).

The per-iterator gates were estimated to clock each iterator in 41.1% and
41.7% of the cycles with an enable of ``busy`` or ``grant_valid``. As built,
the enable also takes ``grant_soon`` and the store request (plan, section
8.3), and the gates pass the clock in 0.4220 and 0.4265 of the cycles, where
the estimate's enable is high in 0.4112 and 0.4165 on the release 1.2 RTL.
The iterators now draw 0.390 and 0.462 mW against 2.725 and 2.574 mW. The
SRAM gates leave 0.053 mW of idle clock pin power, that of the two ungated
reply buffer SRAMs, where 10.794 mW was estimated as the saving.

Where the clock power goes now
==============================

Clock pins take 8.2 mW in flops and 3.3 mW in SRAMs, and with the tree and
the gates 16.3 of the 24.3 mW that the cells draw (38.2 of 46.4 mW in
release 1.1). Most of it now pays for edges that do work. The scatter
pipeline takes 6.2 mW of flop internal and tree power in its region, and its
data stages change in 0.806 of the cycles against 0.817 clocked. The
ungated reply input register (``u_scatter.entry_data``, 1,024 flops, 1.41
mW) changes in 0.806 of the cycles, and the tag banks' clock pins (2.71 mW)
see an access at each edge.

The 3.15 mW of idle that remains is where a next release could still gate,
before the cost of the new gates. Of it, 0.98 mW is in ``message_control``
banks on the iterator region's clock, of which 0.40 mW in the POST
arithmetic and bases and 0.13 mW in the parked checkpoint, and 0.51 mW is in
513 flops of ``flow_control``, which kept release 1.1's clocking (plan,
section 8.3). The command queue of ``csr_block`` holds 0.26 mW of idle on
the ungated clock and 0.13 mW on ``reg_clk``, and its completion queue 0.06
mW. The release queue and byte enables of ``u_scatter`` hold 0.28 mW,
``tag_table``'s request queue 0.15 mW, and ``descreq_addr`` and
``upper_next`` of ``descriptor_fetch`` 0.12 mW. The spare flops and their
leaf buffers take 0.04 mW, and the reply buffer's SRAMs 0.05 mW. The 1.08 mW
of combinational power in the buffer region, which was never accessed, is
not clock power but remains the largest single figure that does no work.

Checks
======

Each regional enable counted by the probe agreed with its gate in sign-off's
activity to within 0.0001 (iterator 0.8523 against 0.8522, tables 0.8798,
scatter 0.8167 against 0.8166, buffer 0.0098, iterator 0 0.4220 and
iterator 1 0.4265), against a limit of 0.002. The probe ran 5,085
``core_clk`` cycles, as sign-off's workload. Every bank and every fine gate
changed within the bounds that the pin rates give, and no fine gate's flops
changed in more cycles than the gate passed the clock. Each gated SRAM was
clocked in as many cycles as it was accessed, to within 0.0001.

Four bad inputs were refused, each with exit status 1. A copy of the final
netlist with the output of one spare connected to an unread net gave

.. code-block:: text

   FAIL power_profile: spare cell spare_buffer_0_ao22_0 (AO22x1_ASAP7_75t_R) drives spare_buffer_0_ao22_0_unread, which nothing reads

and a copy with the output of a logic cell removed gave ``_071966_
(NAND2xp5_ASAP7_75t_R) has no known output pin``. A run folder with
``instances.tsv`` cut at 20 MB failed with ``.../instances.tsv line 395085
not understood: FILLER_758_2392 FILLER_ASA``, and cut at 300,000 lines with
``_071086_ is in the netlist but not in the sign-off power table``.

Not run or not judged
=====================

The inputs of run 16 are no longer on disk, so the script was not run again
on a release 1.1 layout. Its paths for a netlist without fine-grain, memory
or per-iterator gates are those of run 16, but that they still give run 16's
figures was not confirmed. No spare cell is in use in release 1.2, so the
handling of a spare taken into use was not exercised. The figures come from
one workload, at TT, with activity from a run without cell delays, so glitch
power is left out. The SRAM figures rest on the typical timing views, and
the flop clock pin share on flops whose data pins never toggled, with a
bound for 16 flops. The fields gates of slot groups 1 to 7 never opened in
this workload, so the figures say nothing of those groups under load.
