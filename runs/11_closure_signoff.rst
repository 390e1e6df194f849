======================================================
Run 11: first sign-off of the RTL changed after freeze
======================================================

The RTL of commit de3b54f closes the handshake ports at the asynchronous
assertion of each reset and restarts the window walk after a register reset
(review findings C1 and C2). The block was built from synthesis to GDS in the
fixed outline, with the ECO stage of run 10, at 8 threads in a development
build, and the whole sign-off ran on it (commit 0e72728 for the testbench,
8efe2db for the flow).

The netlist has 71,752 cells (72,227 frozen) and a starting utilization of
52.9%, so it fits the outline. Sign-off passed every check but ``record``,
which failed only because the figures moved and the new bench figures were
not yet recorded:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 182 s
   PASS  electrical   13 of 13 items passed, 236 s
   PASS  slack        42 of 42 items passed, 239 s
   PASS  faults       13 of 13 items passed, 232 s
   FAIL  record       13 of 17 items passed, 0 s
           fail listed: 9 figures are not in runs/signoff.csv (--record writes them): ...
           fail excepted_endpoints: 6434, recorded as 604 (within 0.02)
           fail exceptions: 16, recorded as 11 (within 0.02)
           fail max_delays_ns: 1.95, recorded as 1 (within 0.02)

The exceptions grew with the reset bounds to the handshake outputs: 500 ps pin
to pin to the four core outputs, a setup false path from ``reg_rst_n`` to
``csr_ack`` whose 3.6 ns output delay no bound of at most 1 ns can absorb, and
setup false paths from the reset pins to the outputs in shift mode, where no
transfer takes place.

Three faults of the flow or its checks were found on the way and fixed before
this run or after it.

- A first routed layout of the new RTL failed the electrical check, because
  the global-route repair had removed the buffer on ``reply_valid``. Every
  port buffer is now kept from the repairs (8efe2db).
- The insertion check had measured functional mode only. In shift mode the
  layout of run 08 had 353.8 ps at SS against the limit of 350 ps, from an
  HB1xp67 on the ``scan_clk`` port. The clock tree stage now gives that buffer
  the root buffer's cell, and the check covers both modes (8707c93).
- The timing-model check failed at FF on ``reply``: the hand-off SDC had taken
  the reconvergence credit of ``reply_ready`` from its reset path, the first
  path group, and lost the 8.9 ps of its register path. The worst path over
  all groups is now taken (ed7703e).

The figures moved as below against run 08 (sign-off, ps unless stated).

==============================  ==========  ==========
Figure                          Run 08      Run 11
==============================  ==========  ==========
setup, func SS                  +53.2       +34.1
hold, func FF                   +8.9        +15.8
setup, shift SS                 +990.7      +370.1
``scan_clk`` latency, SS        309.0       265.0
clock skew (sign-off)           69.1        44.9
placed cells                    83,723      86,499
cell area (um2)                 12,222      12,377
placed utilization              59.6%       60.0%
power (mW)                      70.7        70.0
IR drop                         2.43%       2.43%
==============================  ==========  ==========

The own checks passed on the result after the hand-off fix, among them the
reset-port check (worst 391.0 ps from a reset pin to a handshake output
against 500 ps) and the clock tree check in both modes (316.4 ps and 74.7 ps
of skew at SS in shift mode). The shift-mode worst setup path is now the
``reg_rst_n`` path through the ``csr_req`` gate into the command queue, under
the 1 ns reset bound.
