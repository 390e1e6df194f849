===============================
Run 05: the planned clock tree
===============================

The clock-tree stage was brought up over five runs on the placed design of
run 04 (placement parasitics, clock wires estimated on M5).

The first tree used LVT buffers and hung each SRAM on its nearest leaf. Its
latest register arrived 363 ps late at SS, over the 350 ps target, and
``u_rbuf_lo`` was clocked from a leaf 115 um away (491 ps, 152 ps of domain
skew). Hold repair then chased misses of -296 ps at the shift-mode inputs that
were not real: the shift SDC had been read before its scenes existed, so the
port budgets counted from the clock source instead of the tree.

The buffer choice was compared on the tree alone (insertion in ps, SS).

=============================  =========  ========  =========
Buffers                        Mean mid   Max mid   Max late
=============================  =========  ========  =========
BUFx4, x8, x12f LVT            316        335       363
BUFx8 to x24 LVT, x24 root     339        361       390
BUFx4, x6f, x8 LVT             359        384       410
BUFx4, x8, x12f SLVT           274        296       320
=============================  =========  ========  =========

Larger buffers only loaded the upper levels. SLVT buffers, an SLVT ICGx4 for
every regional gate and an SLVT mux at the root were kept. The SRAM clock pins
are taken off the tree before it is built and hung afterwards on buffer chains
from their own region, timed 35 ps ahead of the region's mean register
arrival. Before that lead, 392 SRAM input pins missed their 50 ps hold time at
FF by up to 30 ps, while setup into the SRAMs had at least 136 ps to spare.
Both SDCs are read again once the scenes exist.

The figures of the kept tree (run 5 of this stage) are given below, in ps.

=================================  ============  ============
Figure                             SS            FF
=================================  ============  ============
Register insertion (mid)           256.6-301.8   165-192
Latest register arrival (late)     324.7
SRAM clock pins (mid)              231-272       151-177
Domain skew                        70.5          40.6
Setup WNS, func                    +24.3         +213.8
Hold WNS, func                     +14.9         +4.8
=================================  ============  ============

The tree has 456 ``core_clk`` buffers, 36 ``reg_clk`` buffers, 20 SRAM branch
buffers and three delay buffers on ``scan_clk`` into the register mux, which
level the two trees in shift mode within 23 ps. Hold repair added 1,622
buffers, against 2,535 in the first runs. Skew is close to its limit because
of the SRAM branches; ``u_rbuf_lo`` and ``u_rbuf_hi`` land 19 to 34 ps after
their target since their clock pins sit at the macros' far corners.
