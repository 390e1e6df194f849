==========================================
rndv_engine Integration Notes, Release 1.8
==========================================

1 Design
========

1.1 Block
---------

``rndv_engine`` is the rendezvous datatype engine of one port of a dual-port
400 Gb/s NIC. It is delivered as a hard block, placed and routed flat in
ASAP7, with its eight SRAM macros inside. It has three clocks (``core_clk``,
``reg_clk`` and ``scan_clk``) and two modes (``func`` and ``shift``). Its
ports, handshakes and registers are given in the rndv_engine Interface
Specification, and its architecture in the rndv_engine Plan and
Specification.

Release 1.8 is delivered in the three configurations listed below. All three
are built from one RTL, that of release 1.6 with three fixes at the ports
(sections 1.8 and 1.9), and each has a layout of its own from synthesis to
GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - Configuration
     - ``core_clk``
     - Outline and pins
     - Build folder
   * - ``rndv_engine``, 1.0 GHz grade
     - 1.0 GHz
     - release
     - ``build/``
   * - ``rndv_engine-1g1``, 1.1 GHz grade
     - 1.1 GHz
     - release
     - ``build/1g1/``
   * - ``rndv_engine-compact``, compact derivative
     - 1.0 GHz
     - compact
     - ``build/compact/``

The two speed grades keep the outline, the pins, their order and the power
grid of release 1.0, so a parent built around an earlier release takes
either grade without a change of floorplan. They differ in their clock tree,
timing views and mean clock arrivals (section 1.5). The compact derivative
is the logic of the 1.0 GHz grade in a smaller outline. Its pins sit on the
same edges in the same order but at other positions, so a parent floorplan
made for the release outline does not take it (section 1.7). No port's
behaviour differs between the configurations. The figures of these notes
are those of the 1.0 GHz grade of release 1.8 (runs, record 26) where they
were measured again, and otherwise those of the release named with them.

1.2 Hand-off views
------------------

``make handoff`` builds a configuration and writes its views into a folder
named for it, as listed below.

=======================  ==============================  ==================================
Configuration            Command                         Folder
=======================  ==============================  ==================================
1.0 GHz grade            ``make handoff``                ``build/handoff_1g0/``
1.1 GHz grade            ``make handoff GRADE=1g1``      ``build/1g1/handoff_1g1/``
compact derivative       ``make handoff GRADE=compact``  ``build/compact/handoff_compact/``
=======================  ==============================  ==================================

Each folder holds the files listed below, under the same names, so the
folder names the configuration. Release 1.5's ECO views are no longer built
at the head, and release 1.5 is built from its own commit (2a271c1).

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - View
     - File
     - Built from
   * - layout
     - ``rndv_engine.gds``
     - the final routed DEF merged with the kit cells' GDS, with the SRAMs
       left as empty cells
   * - abstract
     - ``rndv_engine.lef``
     - the final database, with pins on their layers and obstructions over
       the layers in use
   * - timing models
     - ``rndv_engine_func_slow.lib``, ``rndv_engine_func_fast.lib``,
       ``rndv_engine_shift_slow.lib``, ``rndv_engine_shift_fast.lib``
     - the final database and its SPEF, one mode and one corner a session
   * - netlist
     - ``rndv_engine.v``
     - the final database, with the scan chains, without supply connections,
       tap or fill cells
   * - parasitics
     - ``rndv_engine.spef``
     - extraction of the final database
   * - stand-alone constraints
     - ``rndv_engine_func_slow.sdc``, ``rndv_engine_func_fast.sdc``,
       ``rndv_engine_shift_slow.sdc``, ``rndv_engine_shift_fast.sdc``
     - the final database and its SPEF, read with the source constraints of
       the mode once the clock tree is built
   * - source constraints
     - ``func.sdc``, ``shift.sdc``
     - copies of the constraints that built and signed off the block, with
       the configuration's ``core_clk`` period written in
   * - clock tree report
     - ``rndv_engine.clock_regions.rpt``
     - the final database and its SPEF, at SS and FF in both modes

The kit holds no layout for its SRAM macros, so the GDS keeps the eight
macros as empty cells of the macro names, and their layout must be supplied
at the chip merge. Slow is the SS corner and fast the FF corner. One SPEF
serves both, because the kit has one set of extraction rules.

Each timing model is written in a session that holds one corner only. With
several corners loaded, the fast model would take the slow corner's clock to
output delays and hide hold misses at the parent. The models are written from
constraints without the input drivers, which would otherwise be counted into
every arc. Each input's setup arcs are then set against the block's own
timing in that session: a second session times the model under the same
constraints, with ideal slews at the ports, and moves each setup table of an
input by the difference between the model's worst slack and the block's, for
each edge and capture clock. In release 1.8 the largest move is 7.4 ps, at
``reply_last`` and ``reply_valid`` in the 1.1 GHz grade, where the model as
written was optimistic (runs, record 26).

1.3 Constraints for each use
----------------------------

The source constraints are the SDC files of the project. They place each
port budget against the mean clock arrival at the block's registers, through
procedures of the sign-off command, and they read a variable that the flow
sets once the clock tree is built, so they can only be read inside the
project's flow. The stand-alone constraints hold the same clocks, case
analysis, derates, drivers, loads, port delays and exceptions with all values
written out. Their port delays count from the clock edge at the clock pin and
include the clock arrival of their corner, and each corner therefore has a
separate file.

The source constraints give each port path the reconvergence credit of the
clock path that it shares with the reference register of its budget, up to
42.4 ps on an output at SS in release 1.1 (41.6 ps in release 1.0; not
measured again for release 1.2). The
stand-alone constraints carry that credit port by port,
so that each port's worst slack equals the signed-off one. A register outside
the block shares none of the block's clock path, so a parent that needs the
budget without the credit must take the credit range given in the header of
each stand-alone SDC off its port delays. The timing models have no derate in
their delay arcs and must be used with the derates of the stand-alone SDC.
The models do not hold the reset bounds of section 5.4, which are judged only
on the block.

Each set of constraints serves the uses listed below.

==================================================  ==========================================
Use                                                 Constraints
==================================================  ==========================================
parent timing with the block as a timing model      stand-alone SDC of the mode and corner
parent timing with the block flat (netlist, SPEF)   stand-alone SDC of the mode and corner
rebuilding the block or signing it off again        source SDC of the mode, in the project's
                                                    flow
==================================================  ==========================================

A parent that times the block flat carries over the exceptions inside the
block, which are the crossings between ``core_clk`` and ``reg_clk`` and the
reset bounds of section 5.4. The port delays of the stand-alone SDC then serve
as the budgets of the parent's logic at each port.

1.4 Checks and reports on the views
-----------------------------------

Two checks of the project read the views, and the clock tree report is
written beside them. Each check fails on a missing file, a missing port group
or a report it cannot read, and each is shown to reject a faulty input. They
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Script
     - Make target
     - Compares
   * - timing model check
     - ``own-check-timing-model``
     - each model, read as a cell in a small top with the stand-alone SDC of
       its mode and corner, against the flat block at the same mode and corner. The worst
       setup and hold slack of each port group (reply, read request, host
       write, descriptor, register port, scan) must agree within the tolerance
       stated and derived in the Plan and Specification, section 14.3.
   * - abstract check
     - ``own-check-abstract``
     - the LEF against the final layout. Size, pin count of each bus, pin
       sides, layers, the north-to-south order of section 2.3, supply pins on
       M9 and obstructions over M1 to M7 must match.
   * - clock tree report
     - ``handoff``
     - for each regional gate (iterator, tables, scatter, buffer) and the
       ungated branch, at SS and FF in both modes, the sinks, the SRAM clock
       pins among them, the earliest and latest insertion and the skew, with
       the whole domain and the output flops of ``hostwr_*`` and ``readreq_*``
       shown apart

Slack through an SRAM rests on typical views in both the model and the flat
block, so the timing model check marks those figures as estimates. In
release 1.8 (runs, record 26) the models agree with the flat block in every
group, mode and corner of all three configurations, within the figures of
section 1.5. The abstract check passes all 12 of its items in all three, as
in every release before.

1.5 Configurations
------------------

The three configurations share the RTL, the port budgets in ps and the
constraints, which take the ``core_clk`` period of each. Each has its own
clock tree and its own views, and a parent must be balanced to the
configuration that it takes. The figures of release 1.8, from the final
layout of each configuration (runs, record 26), are given below in ps.

=============================================  ===============  ===============  ===================
Figure                                         1.0 GHz grade    1.1 GHz grade    compact derivative
=============================================  ===============  ===============  ===================
``core_clk`` period                            1,000            909              1,000
hand-off folder                                ``handoff_1g0``  ``handoff_1g1``  ``handoff_compact``
mean arrival of ``core_clk``, func, SS / FF    294.4 / 192.7    287.7 / 187.9    291.1 / 188.5
mean arrival of ``reg_clk``, func, SS / FF     132.0 / 83.5     125.7 / 80.2     130.4 / 82.5
mean arrival of ``scan_clk``, shift, SS / FF   292.7 / 189.9    288.2 / 186.3    291.4 / 186.8
``core_clk`` sinks, earliest to latest, SS     236.6 to 328.5   231.7 to 319.1   231.1 to 325.0
``core_clk`` sinks, earliest to latest, FF     155.3 to 216.4   149.3 to 210.6   149.4 to 211.5
``hostwr_*`` output flops, SS                  315.3 to 323.0   310.6 to 314.8   314.4 to 318.6
``readreq_*`` output flops, SS                 315.3 to 323.0   305.0 to 314.2   308.6 to 315.4
``reply_*`` inputs, time left inside           600              509              600
``descrsp_*`` in, ``readreq_*`` out, inside    550              459              550
``hostwr_*`` outputs, time left inside         500              409              500
timing model check, largest model difference   0.452            1.626            0.778
=============================================  ===============  ===============  ===================

A mean arrival is taken over the registers of the domain, each at the
midpoint of its early and late clock arrival, with the SRAMs left out, as
the source constraints take it. The earliest sink of the domain is an SRAM
clock pin at its early arrival, and the other ranges are late arrivals. The
port budgets count from the mean clock arrival of the configuration. A
parent that moves from one configuration to another moves its registers that
talk to the block by the difference of the mean arrivals. At SS for
``core_clk`` the 1.1 GHz grade's arrival is 6.7 ps and the compact
derivative's 3.3 ps earlier than the 1.0 GHz grade's.

The timing model check passes in all three configurations, against its
tolerance of 5.0 ps. The 1.0 GHz grade of releases 1.4 and 1.5 missed that
tolerance by 0.5 ps on one hold figure of shift mode at SS, at
``csr_wdata[16]``, where the model was pessimistic.

1.6 Release 1.6
---------------

Release 1.6 folds the two register interface fixes of release 1.5 into the
RTL, so every configuration carries them. Release 1.5 had made them as an
ECO on each grade's routed release 1.4 layout (runs, record 23). In release
1.6 each configuration is built again from synthesis, and its views are
written from its own layout.

The first fault (M1) lay in the cycle in which a core reset reaches the
register side. With a completion queued and crossed, a COMPLETION read taken
at the first ``reg_clk`` edge that sees ``core_rst_n`` low was acknowledged
with the head entry and also set STATUS bit 1, and the reset then discarded
the entry. Software thus saw a completion that the engine counted as lost.
Software that reads no COMPLETION while a core reset may be asserted, or
that drops what the accesses around a core reset returned once STATUS bit 1
is set, never acted on it. The read now returns 0, as the Interface
Specification, section 5.3, requires.

The second fault (M2) lay in a full completion queue. A slot that finished
while the queue held eight unread entries was made inactive when it was
offered, not when the queue took it, so a POST to that slot in the meantime
was taken as a new message and the slot was reported twice. Software that
waits for a slot's own completion before it posts to the slot again, as the
Interface Specification, section 6, asks, never met it. The slot now stays
active until the queue accepts its completion, so such a POST is ignored.

Neither fix changes what an access does where release 1.4 met the
specification. Every run of the project's testbench keeps release 1.5's
cycle count at 1.0 and 0.909 ns (runs, record 24).

1.7 Compact derivative
----------------------

``rndv_engine-compact`` is the RTL of the two grades at 1.0 GHz, built for
a chip slot of at most 32,500 um2. Its ports, budgets, constraints and
behaviour are those of the 1.0 GHz grade. For the chip it differs in its
outline, its pin positions and its views. Its outline is compared with the
release outline below.

===========================  ===========================  ===========================
Item                         Release outline              Compact outline
===========================  ===========================  ===========================
die, width x height          178.578 x 214.38 um          164.646 x 197.37 um
die area                     38,284 um2                   32,496 um2
core, width x height         174.258 x 210.06 um          160.326 x 193.05 um
core inset on each side      2.16 um                      2.16 um
aspect                       1.2:1, taller than wide      1.2:1, taller than wide
===========================  ===========================  ===========================

The macros keep their columns and their order. The west band is 39.6 um
wide instead of 45 um, and the table channel between the macro columns
19.0 um instead of 24 um (Plan and Specification, section 16).

The pins keep their edges, order, layers and pitch, and the 1,638 west pins
span 169.7 um as in the release outline. Both edges are 17.01 um shorter, so
every pin lies about 8.5 um further south. The pin centres of each final
layout, measured from the die's south edge, are listed below in um.

==================================  ===================  ===================
Pins                                Release outline      Compact outline
==================================  ===================  ===================
west edge, 1,638                    192.108 to 22.416    183.564 to 13.904
reply                               192.108 to 137.868   183.564 to 129.372
read request                        135.760 to 122.892   127.312 to 114.396
host write                          120.784 to 56.700    112.272 to 48.204
descriptor                          54.608 to 22.416     46.096 to 13.904
east edge, 122                      130.188 to 94.160    121.692 to 85.712
``core_clk``                        107.196              98.700
==================================  ===================  ===================

The abstract has a size of 164.646 x 197.37 um. As in the release views it
holds the 1,760 signal pins, the supply pins as eight M9 straps each, and
obstructions over every metal layer, M8 and M9 included. The straps keep
the centres of section 3.1 and run from 2.15 to 195.22 um in y. The abstract
check passes all 12 of its items against the compact final layout.

The compact derivative has its own timing models and stand-alone
constraints for each mode and corner, in ``handoff_compact``. They must not
be replaced by those of the 1.0 GHz grade, although the period is the same,
because the tree differs. A parent balances to the compact derivative's mean
arrivals of section 1.5.

The power grid is built by the same script on the smaller core, with the
same strap pitch, and the block keeps its supply pins on M9. The static IR
drop of the compact derivative of release 1.8 on the workload run is
1.07% (7.5 mV) on ``VDD`` and 1.05% (7.3 mV) on ``VSS``, at 48.5 mW.

The compact derivative is signed off in its own configuration, with the
limits of the release layouts, a die area of at most 32,500 um2, and the
power and rate goals of the 1.0 GHz grade of release 1.5. In release 1.8
its release run gave SIGNOFF PASS with the release bars, and every own check
passes on its final layout (runs, record 26).

1.8 Release 1.7
---------------

Release 1.7 changes three behaviours at the ports, each where release 1.6
broke the Interface Specification, and nothing where release 1.6 met it.
Each configuration is built again from synthesis, and its views are written
from its own layout.

The first fault (W1) lay in messages of 2^40 packed bytes or more. Release
1.6 kept the packed offset modulo 2^40, so a section or a resumed run whose
packed offset passed 2^40 read the remote bytes of another outer element,
and the host received them at the section's own host addresses. Software
that keeps outer count x element bytes below 2^40 never met it. Release 1.7
reads every message of the command ranges at its remote base plus its
packed offset, and the checkpoint words in ``u_ckpt_lo`` and ``u_ckpt_hi``
take the new format of Interface Specification 4.5.

The second fault (W2) lay in WINDOW values near 2^32. A release that took a
window above 0xFFFFFFFF wrapped it to a small value, which could leave a
peer's messages parked until the next WINDOW command. Software that keeps
each WINDOW value plus the bytes outstanding to the peer below 2^32, for
example by never writing more than 0xFFDFFFFF, never met it. Release 1.7
keeps such a window at 0xFFFFFFFF, so 0xFFFFFFFF serves as an open window.

The third fault (W3) lay in the reply port. One-beat replies back to back
lost one cycle in nine at ``reply_ready``, about 0.891 beats a cycle.
Release 1.7 takes one beat a cycle there, as for longer replies. The
latency from acceptance to ``hostwr_valid`` is unchanged.

The release changes no port, pin, budget or outline. Rates measured on the
project's testbench keep their means over 500 transport seeds, and single
runs move by up to 1.4 Gb/s with the new schedule (runs, record 25).

1.9 Release 1.8
---------------

Release 1.8 takes one-beat replies one a cycle with eight release entries
instead of release 1.7's nine. At an edge at which a release transfers,
``reply_ready`` is as in release 1.7. At an edge without one, while
``flow_control`` refuses releases, it falls with eight last beats between
their acceptance and their release where release 1.7 took a ninth. Both
follow the port's valid and ready rules, and a parent sees only when the
block stops taking replies under a refused release change. The latency from
acceptance to ``hostwr_valid`` is unchanged. Every rate goal is met at seed 1
in each configuration, and the means over 500 seeds are those of release
1.6 (runs, record 26).

Each configuration is built again from synthesis, and its layout, views and
mean clock arrivals are new (section 1.5). The timing models' input setup
arcs are set against the block's own timing (section 1.2). Release 1.7's
1.1 GHz model gave the reply group's setup 4.2 ps above the block's (runs,
record 25), and release 1.8's, as first written, one reply input's arc 7.4
ps low (runs, record 26).

2 Size and outline
==================

2.1 Outline
-----------

The release outline is fixed. It was set when the RTL was frozen, and later
netlists of both speed grades are placed in the same boxes. The compact
derivative has an outline of its own (section 1.7). The figures of both are
given below.

=================================  ==================================  ==================================
Item                               Release outline                     Compact outline
=================================  ==================================  ==================================
die, width x height                178.58 x 214.38 um                  164.65 x 197.37 um
die area                           38,284 um2                          32,496 um2
core, width x height               174.26 x 210.06 um                  160.33 x 193.05 um
core inset on each side            2.16 um                             2.16 um
aspect                             1.2:1, taller than wide             1.2:1, taller than wide
die origin                         lower left corner at (0, 0)         lower left corner at (0, 0)
placement site                     ``asap7sc7p5t``, 0.054 x 0.270 um   ``asap7sc7p5t``, 0.054 x 0.270 um
=================================  ==================================  ==================================

The arrangement inside the core, with the macro positions and the blockages
around them, is given in the Plan and Specification, section 11, and the
band widths of the compact outline in its section 16.

2.2 Layers
----------

The block uses the nine metal layers of the kit as listed below. The pitch is
that of the kit's routing tracks.

=====  ==========  ==========  =========================================================
Layer  Direction   Pitch (um)  Use in the block
=====  ==========  ==========  =========================================================
M1     vertical    0.036       cell pins, supply rails along the rows
M2     horizontal  0.036       signals, supply rails along the rows (seven tracks a row)
M3     vertical    0.036       signals
M4     horizontal  0.048       signals, pins, SRAM pins and SRAM supply rails
M5     vertical    0.048       signals, straps, straps over the SRAMs
M6     horizontal  0.064       signals, pins, straps
M7     vertical    0.064       signals, clock trunk, straps
M8     horizontal  0.080       straps
M9     vertical    0.080       straps and supply pins
=====  ==========  ==========  =========================================================

Signals are routed on M2 to M7, and M8 and M9 carry power only. The abstract
obstructs every metal layer over the whole block, M8 and M9 included, so
parent signals are routed around the block.

2.3 Pins
--------

Every signal pin sits on the west or east edge, at the die boundary. A pin on
M4 is 0.24 x 0.024 um and a pin on M6 0.32 x 0.032 um, the long side normal to
the edge. Within an edge the pins alternate between M4 and M6, and each is
snapped to a track of its layer. Each bus runs from its low bit in the north
to its high bit in the south.

The four wide interfaces sit on the west edge, from north to south in the
order of the transport engine, at a pitch of 0.1 um with a gap of 2.0 um
between interfaces. They are listed below with their ports from north to
south. The positions are pin centres, measured from the die's south edge on
the final layouts of both grades of release 1.6, and equal those of releases
1.0 to 1.2 and of sign-off run 08. The compact derivative's are given in
section 1.7.

.. list-table::
   :header-rows: 1
   :widths: 16 54 10 20

   * - Interface
     - Ports, north to south
     - Pins
     - y (um)
   * - reply
     - ``reply_valid``, ``reply_ready``, ``reply_tag``, ``reply_offset``,
       ``reply_bytes``, ``reply_last``, ``reply_data``
     - 543
     - 192.108 to 137.868
   * - read request
     - ``readreq_valid``, ``readreq_ready``, ``readreq_data``
     - 130
     - 135.760 to 122.892
   * - host write
     - ``hostwr_valid``, ``hostwr_credit``, ``hostwr_addr``, ``hostwr_be``,
       ``hostwr_data``
     - 642
     - 120.784 to 56.700
   * - descriptor
     - ``descreq_valid``, ``descreq_ready``, ``descreq_addr``,
       ``descrsp_valid``, ``descrsp_data``
     - 323
     - 54.608 to 22.416

The 1,638 west pins span 169.7 um of the 214.38 um edge, 819 on each layer.

The register port, the clocks, the resets and the scan ports sit on the east
edge at a pitch of 0.2 um, with ``core_clk`` at the middle of the edge and a
gap of 2.0 um around each group. They are listed below from north to south.

=================================  =====  ==================  =======
Group                              Pins   y (um)              Layer
=================================  =====  ==================  =======
register port (``csr_*``)          83     130.188 to 113.772  M4, M6
``reg_rst_n``                      1      111.568             M6
``reg_clk``                        1      109.404             M4
``core_clk``                       1      107.196             M4
``scan_clk``                       1      105.180             M4
``core_rst_n``                     1      102.992             M6
scan ports                         34     100.812 to 94.160   M4, M6
=================================  =====  ==================  =======

The register port runs from ``csr_req``, ``csr_write``, ``csr_addr`` and
``csr_wdata`` to ``csr_ack`` and ``csr_rdata``, and the scan ports from
``scan_mode`` and ``scan_en`` through ``scan_in`` to ``scan_out``.

3 Power
=======

3.1 Supply pins
---------------

The block has one supply pair, ``VDD`` and ``VSS``, and no second domain. Both
pins are on M9 as eight straps each, which run over the full core height. The
straps are listed below, with x measured from the die's west edge.

=======  ======  ==========  ==========  ================  ================
Pin      Straps  Width (um)  Pitch (um)  Centres, x (um)   Extent, y (um)
=======  ======  ==========  ==========  ================  ================
``VDD``  8       1.6         21.6        7.36 to 158.56    2.15 to 212.23
``VSS``  8       1.6         21.6        4.16 to 155.36    2.15 to 212.23
=======  ======  ==========  ==========  ================  ================

The parent's grid must join all sixteen straps.

3.2 Grid
--------

The grid inside the block is built as listed below.

=========================  ==========  ============  ==========  =========================================
Layer                      Width (um)  Spacing (um)  Pitch (um)  Use
=========================  ==========  ============  ==========  =========================================
M1, M2                     0.018                     0.54        rails along the rows
M5                         0.12        0.072         5.4         straps
M6                         0.288       0.096         5.4         straps
M5 over the SRAMs          0.12        0.072         2.7         straps over the macros' M4 supply rails
M7                         0.544       0.544         21.6        straps, so that M6 reaches M8
M8                         1.6         1.6           21.6        straps
M9                         1.6         1.6           21.6        straps and supply pins
=========================  ==========  ============  ==========  =========================================

Vias join M1 to M2, M2 to M5, and each strap layer to the next. The via arrays
from M6 to M7 and from M8 to M9 take explicit cut pitches, because the
default arrays break the DRC deck's cut spacing there.

3.3 IR drop
-----------

Static IR drop must stay within 3% on each rail. The drop is computed at the
power of the testbench's workload run, with 3 mW added for each SRAM (24 mW
for the eight), and with ideal supplies at the block's M9 pins. The release
runs give the figures below.

=========================  ===============  ===============  ===============
Figure                     Release 1.0      Release 1.1      Release 1.2
=========================  ===============  ===============  ===============
power, whole block         70.0 mW          70.4 mW          48.4 mW
static drop on ``VSS``     17.0 mV, 2.43%   16.9 mV, 2.42%   10.9 mV, 1.56%
static drop on ``VDD``     16.2 mV, 2.31%   16.1 mV, 2.30%   10.4 mV, 1.49%
=========================  ===============  ===============  ===============

Sign-off takes the percentages against a supply of 0.70 V. Against the SS
supply of 0.63 V the same 10.9 mV is 1.7%, which is also within the limit.
The clock gates of release 1.2 make the block's current follow its work more
closely than before, so a parent that analyses dynamic drop should take the
gates' opening at the start of a message as a step of load.

The block was closed with the whole limit, because it was built flat. In a
hierarchy the drop of the parent's grid down to the block's M9 straps adds to
the drop inside the block, so the limit must be shared out between the
levels. If the chip keeps 3% in all, the parent's grid has 1.44% (10.1 mV at
0.70 V) left at the block's pins in release 1.2.

4 Clocks
========

4.1 Clock pins
--------------

The three clocks enter on the east edge (section 2.3). They are listed below.

==============  ========  ===================================  ==========================
Clock           Period    Source                               Mode
==============  ========  ===================================  ==========================
``core_clk``    1.0 ns    NIC PLL, 1.0 GHz grade and compact   func
``core_clk``    0.909 ns  NIC PLL, 1.1 GHz grade               func
``reg_clk``     8.0 ns    management block, asynchronous       func
``scan_clk``    10.0 ns   tester                               shift
==============  ========  ===================================  ==========================

``scan_mode`` selects the clock at the root of each domain. At 0 the roots
take ``core_clk`` and ``reg_clk``, and at 1 both take ``scan_clk``. In shift
mode ``scan_clk`` reaches the ``reg_clk`` tree through three delay buffers,
so that both trees are level within about 25 ps (Plan and Specification,
section 8.2).

4.2 Insertion delay
-------------------

For balancing, the parent aligns its registers that talk to the block with the
block's registers, not with the block's clock pin. The ``core_clk`` tree of
the 1.0 GHz grade of release 1.6, from the clock tree report on its
extracted final layout, is given below in ps for the functional mode. The
earliest sink of the whole domain is given at its early arrival, and every
other figure is a late arrival from the clock pin. In shift mode, through
``scan_clk``, every figure lies within 1 ps of these. The earliest sinks are
SRAM clock pins, which are clocked 35 ps ahead of their regions. Section 1.5
gives the other configurations' figures.

================================  ===========  =========  =======  ===========  =========  =======
Sinks                             SS earliest  SS latest  SS skew  FF earliest  FF latest  FF skew
================================  ===========  =========  =======  ===========  =========  =======
whole domain, 18,273              229.5        319.6      49.3     144.8        207.0      38.2
``hostwr_*`` output flops, 635    308.5        313.7      5.2      197.6        204.2      6.5
``readreq_*`` output flops, 101   307.3        315.7      8.4      196.9        205.8      8.9
================================  ===========  =========  =======  ===========  =========  =======

The insertion delay of ``core_clk`` is limited to 350 ps and its skew to
80 ps at both corners. The figures for each regional gate are in the clock
tree report (section 1.2).

The port budgets count from the mean clock arrival at the block's registers,
which section 1.5 gives for each clock and configuration. The ``core_clk``
arrival of the 1.0 GHz grade at SS is 10.4 ps earlier than in release 1.4
(298.3 ps).

4.3 Uncertainty and derates
---------------------------

The block was closed with a clock uncertainty of 30 ps for setup and 8 ps for
hold on all three clocks, and with derates of 5% early and late on cells and nets.
The SRAMs take 10%, because their views are typical only. A parent that times
the block with larger values must time it again flat.

4.4 reg_clk and scan_clk
------------------------

``reg_clk`` is asynchronous to ``core_clk``. Each path between the two ends
at a synchronizer or at queue storage read behind synchronized pointers, and
is bounded to one ``core_clk`` period of the grade (1.0 or 0.909 ns) without
a hold check. The parent treats the two clocks as
asynchronous, and the bound on the paths between them inside the block stays
in force. The ``reg_clk`` tree stays in the register region near the east
edge.

``scan_clk`` is used only in shift mode at 100 MHz, and it is timed against no
other clock.

5 Port timing
=============

5.1 Budgets, drivers and loads
------------------------------

An input budget is the latest arrival of the signal after the clock edge, and
an output budget the time that the receiver needs before the next edge. Both
count from the mean clock arrival at the block's registers (section 4.2).
All ports also have a minimum delay of 0. An input may therefore change from
the clock edge on, and the receiver of an output is taken to need no hold time
after the edge.

In both modes each input is driven by a ``BUFx2_ASAP7_75t_L`` and each output
drives a load of 4 fF. A parent that drives an input with a weaker cell, or
loads an output with more, must time those ports again. Each port is buffered
inside the block.

5.2 Functional mode
-------------------

The budgets of the functional mode are those of the sign-off limits and of
the functional constraints. They are listed below in ps.

.. list-table::
   :header-rows: 1
   :widths: 56 8 20 16

   * - Ports
     - Dir
     - Clock
     - Budget
   * - ``reply_valid``, ``reply_tag``, ``reply_offset``, ``reply_bytes``,
       ``reply_last``, ``reply_data``
     - in
     - ``core_clk``
     - 400
   * - ``reply_ready``
     - out
     - ``core_clk``
     - 500
   * - ``readreq_valid``, ``readreq_data``
     - out
     - ``core_clk``
     - 450
   * - ``readreq_ready``
     - in
     - ``core_clk``
     - 500
   * - ``hostwr_valid``, ``hostwr_addr``, ``hostwr_be``, ``hostwr_data``
     - out
     - ``core_clk``
     - 500
   * - ``hostwr_credit``
     - in
     - ``core_clk``
     - 500
   * - ``descreq_valid``, ``descreq_addr``
     - out
     - ``core_clk``
     - 500
   * - ``descreq_ready``
     - in
     - ``core_clk``
     - 500
   * - ``descrsp_valid``, ``descrsp_data``
     - in
     - ``core_clk``
     - 450
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - ``reg_clk``
     - 3,600
   * - ``csr_ack``, ``csr_rdata``
     - out
     - ``reg_clk``
     - 3,600
   * - ``scan_in[14:0]``
     - in
     - ``core_clk``
     - 500
   * - ``scan_out[14:0]``
     - out
     - ``core_clk``
     - 500
   * - ``scan_in[15]``
     - in
     - ``reg_clk``
     - 500
   * - ``scan_out[15]``
     - out
     - ``reg_clk``
     - 500

``scan_mode`` and ``scan_en`` are held at 0 by case analysis in this mode. The
scan ports keep the default budget, and those of the last chain count from
``reg_clk`` because that chain holds the ``reg_clk`` flops.

5.3 Shift mode
--------------

In shift mode each timed port has a budget of 4,000 ps against ``scan_clk``,
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 12 18

   * - Ports
     - Dir
     - Budget
   * - ``scan_en``, ``scan_in``
     - in
     - 4,000
   * - ``reply_valid``, ``reply_tag``, ``reply_offset``, ``reply_bytes``,
       ``reply_last``, ``reply_data``, ``readreq_ready``, ``hostwr_credit``,
       ``descreq_ready``, ``descrsp_valid``, ``descrsp_data``, ``csr_req``,
       ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 4,000
   * - all outputs
     - out
     - 4,000

``scan_mode`` is held at 1 by case analysis. ``core_clk``, ``reg_clk`` and the
resets take no delay in this mode. ``scan_en`` is left free, so that its
paths to the scan flops and the gate test enables are timed.

5.4 Resets and crossings
------------------------

``core_rst_n`` and ``reg_rst_n`` have no port budget. The path from each reset
pin into its synchronizers is bounded to one ``core_clk`` period of the
grade (1.0 or 0.909 ns) without a hold check in both modes. In the functional mode the paths from ``core_rst_n`` to the four core
handshake outputs are bounded to the 500 ps of section 6.2 pin to pin, and the
path from ``reg_rst_n`` to ``csr_ack``, whose 3.6 ns output delay no bound of
at most one period can absorb, has no setup bound in the constraints and is
timed pin to pin by the block's reset-port check instead. Every other path
from a reset pin is bounded to one period. Besides these and the case analysis of each
mode, the crossings of section 4.4 are the only exceptions.

6 Resets
========

6.1 Reset pins
--------------

Each domain has an active-low reset, ``core_rst_n`` and ``reg_rst_n``. Each is
asserted asynchronously into a two-flop reset synchronizer in its domain
and into a second one in the other domain, and is released synchronously
through them. Each reset must be held low for the lengths below, with both
clocks running (Plan and Specification, section 9.4).

===============  ===================  ==================  =====================
Reset            ``core_clk`` cycles  ``reg_clk`` cycles  At the nominal clocks
===============  ===================  ==================  =====================
``core_rst_n``   at least 4           at least 4          32 ns
``reg_rst_n``    at least 4           at least 4          32 ns
===============  ===================  ==================  =====================

6.2 Assertion
-------------

The handshake outputs of a domain are forced low within 500 ps of its reset
pin falling, pin to pin at SS, and the inputs that start a transfer are
ignored at every edge that comes one ``core_clk`` period (1 ns, or 0.909 ns
in the 1.1 GHz grade) or more after the fall. From then on no
transfer is taken on that domain's ports, as listed below.

=================  ==============  =============================================
Port               Reset           After the pin falls
=================  ==============  =============================================
``reply_ready``    ``core_rst_n``  low from 500 ps
``readreq_valid``  ``core_rst_n``  low from 500 ps
``descreq_valid``  ``core_rst_n``  low from 500 ps
``hostwr_valid``   ``core_rst_n``  low from 500 ps
``hostwr_credit``  ``core_rst_n``  ignored from 1 ns, the credit count is 0 at
                                   the release
``descrsp_valid``  ``core_rst_n``  ignored from 1 ns
``csr_ack``        ``reg_rst_n``   low from 500 ps
``csr_req``        ``reg_rst_n``   not taken from 1 ns
=================  ==============  =============================================

During a core reset the register port keeps working, and the accesses that
need the core are acknowledged without effect (Interface Specification,
section 5.3).

6.3 Release
-----------

After ``core_rst_n`` rises the core runs normally from the fourth
``core_clk`` edge, and STATUS bit 0 reads 0 from the fourth ``reg_clk`` edge.
The window walk then writes DEFAULT_WINDOW to the windows of all 256 peers.
``reply_ready``, ``readreq_valid`` and ``descreq_valid`` stay low and no
command is dispatched until the walk has ended, at the 260th ``core_clk`` edge
after the rise. ``reply_ready`` then rises with no credit held. After
``reg_rst_n`` rises the first register access is taken at the fourth
``reg_clk`` edge and acknowledged one cycle later. Each of these edges is one
later when the rise falls in the synchronizer's recovery window (Plan and
Specification, sections 9.1 and 9.3).

6.4 Sequencing
--------------

The two resets may be asserted alone, together or overlapping, in any order.
At power-up both are asserted with both clocks running, held for their minimum
lengths and released in either order.

A register reset alone leaves the core running. It empties the command and
completion queues, returns DROPPED to 0 and DEFAULT_WINDOW to its reset value
of 0x00010000, and a new DEFAULT_WINDOW takes effect at the next core reset. A
register reset during a core reset or during the window walk that follows it
holds the walk while the reset is seen in the core, and the walk then starts
again from peer 0. Every window then holds 0x00010000, and the walk ends
later than it would have without the register reset. The ports of section 6.3
stay low and commands wait until the restarted walk has ended.

7 Scan
======

7.1 Ports
---------

The scan ports sit on the east edge south of ``core_clk`` and are listed
below.

==============  ===  =====  ===============================================================
Port            Dir  Width  Function
==============  ===  =====  ===============================================================
``scan_clk``    in   1      shift clock, 100 MHz
``scan_mode``   in   1      static, 1 selects ``scan_clk`` at both clock roots
``scan_en``     in   1      shift enable, also holds the regional clock gates open
``scan_in``     in   16     chain inputs, chain k from ``scan_in[k]``
``scan_out``    out  16     chain outputs, chain k to ``scan_out[k]``
==============  ===  =====  ===============================================================

In functional use ``scan_mode`` and ``scan_en`` are tied to 0. The RTL ties
``scan_out`` to 0, and the chains exist only in the hand-off netlist and
layout, so a parent simulated with the RTL has no working scan.

7.2 Chains
----------

Every flop except those of the synchronizers is a scan flop, and the flops are
stitched by location into 16 chains, each within one clock domain. The 36
spare flops are plain flops on no chain. The chains of release 1.2 are listed
below.

=========================  ============  =================  =====================
Chains                     Domain        Flops each         Output inverted
=========================  ============  =================  =====================
0 to 6, 8 to 14            ``core_clk``  1,202              no
7                          ``core_clk``  1,201              yes
15                         ``reg_clk``   1,179              yes
=========================  ============  =================  =====================

The chains of release 1.2 hold 19,208 scan flops in all. In release 1.1 the
ECO's new flops made chains 2, 4 and 5 1,232 long. ASAP7 scan flops have only an
inverted output, so every stage inverts, and a chain of odd length gives its
pattern inverted at ``scan_out``. The order of the flops in each chain is
read from the placed layout, and the flops keep their RTL names.

7.3 Shift
---------

For shift, ``scan_mode`` and ``scan_en`` are set to 1 and ``scan_clk`` runs at
100 MHz with the budgets of section 5.3. A chain is loaded or unloaded in as
many cycles as it has flops, 1,202 for the longest. The project's scan shift
simulation shifts a pattern through all 16 chains of the final netlist and
checks it at each ``scan_out``.

8 Integration rules
===================

The surrounding blocks and software must keep the rules below.

- The transport's reset of this port is asserted together with
  ``core_rst_n``, and the transport discards the replies to all reads sent
  before a core reset.
- The transport returns each read as given in the Interface Specification,
  section 4.2, and splits beats at the host lines that the read's destination
  alignment gives. It sends no beat for a tag after that tag's last beat, so
  that no stray beat meets an allocated tag. The block writes such a beat
  through the entry that its tag holds at the lookup, which can be the
  entry of the tag's previous read (Interface Specification, section 4.2).
- The descriptor source drops all responses to requests sent before a core
  reset, and sends none until it receives a request made after the reset.
- At a core reset the host cancels the credits that it has granted and the
  returns still pending. It grants its pool again only after the engine's
  reset, window walk included, has ended, which is seen as the first rise of
  ``reply_ready``.
- The host grants a pool of at least two credits and holds at most 255
  credits granted and not yet consumed.
- Both clocks run while either reset is asserted, and each reset meets its
  minimum length (section 6.1).
- DEFAULT_WINDOW is not written during a core reset or the window walk that
  follows it.
- Software waits for STATUS bit 0 to read 0 before it pushes a command after a
  core reset.
- A LOAD does not rewrite the words of a type, or its index lists, while a
  message that uses the type is active.
- On a leaf level of kind contiguous, software sets the stride equal to the
  block bytes.

9 Not checked
=============

The following was not checked on the block or its views.

- The SRAMs have typical timing views only, so each figure on a path through
  an SRAM is an estimate at SS and FF, in the flat timing and in the timing
  models alike.
- The IR drop rests on the assumed 3 mW for each SRAM, not on a measured
  figure.
- The flow has no LVS deck for ASAP7. The GDS was traced to the cells' pins
  and no device was extracted, and the SRAMs are black boxes in both DRC and
  LVS.
- The kit's technology file has no antenna rules, so no antenna check was
  made.
- In the release runs the DRC deck ran on 80 of 396 windows, and 45,266
  markers of rules that stock blocks break were not counted in release 1.2
  (44,938 in release 1.1, 43,664 in release 1.0). Four more draws of 80
  windows on the first release 1.2 layout (runs, record 19) also passed. The
  draws overlap, and the windows covered in all were not counted.
- No ATPG was run and no at-speed capture was timed. The scan check shifts a
  pattern through all 16 chains.
- One SPEF serves both corners, so no spread of the wiring between corners is
  modelled.
- The hand-off views were not used at a level above the block.
