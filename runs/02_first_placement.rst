==================================
Run 02: first placement of the RTL
==================================

The design was taken through floorplan, power grid, scan swap and stitching,
global and detailed placement at 4 threads. Die 178.42 x 214.11 um, core
174.10 x 209.79 um at 53.0% starting utilization, 58.7% after the scan swap
and repair. Timing is at the slow corner with ideal clocks, placement
parasitics, 5% derates and the setup uncertainty of 30 ps.

===================  ========  ========  ======
Stage                WNS (ps)  TNS (ps)  Hold
===================  ========  ========  ======
global placement     -121.8    -444      +6.4
detailed placement   -23.4     -30.5     +6.3
===================  ========  ========  ======

The worst path after global placement ran from the last flop of a scan chain
to its ``scan_out`` pin on the east edge (a 500 ps output budget against a
flop 150 um away). After detailed placement the worst path runs from an
iterator's store-read request (east region) through the descriptor store's
arbiter to ``u_descriptor_fetch.fifo_count`` (west), 1,025 ps of data arrival
with two long wires. The shift mode has more than 1 ns of slack.

Both are to be fixed in the RTL and the chain order, not by constraints.
