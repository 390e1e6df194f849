=======================================
Run 07: second sign-off on the layout
=======================================

With the constraints read after the scenes and the net names fixed, the
routed layout met timing in every mode and corner, and the second full
sign-off ended in SIGNOFF FAIL with 25 checks passed and four failed.

=====================  ===================================================
Figure                 Value
=====================  ===================================================
Setup slack            +85.3 ps (func, SS)
Hold slack             +7.5 ps (FF)
Clock skew             75 ps, latency 278 ps (SS)
Router violations      0, DRC and LVS passed
IR drop                2.43% (limit 3%)
Power                  69.9 mW on the workload run
Utilization            59.5%, 82,664 placed cells
=====================  ===================================================

The four failures were these.

.. code-block:: text

   structure   34 constant outputs not listed under [[allow]] what = "constant_output": hostwr_addr[0] ...
   crossings   u_csr_block.csr_rdata[19] (reg_clk) to scan_out[15] (core_clk)
   electrical  53 ports meet logic with no buffer or pad between: core_rst_n, csr_addr[10] ...
   record      runs/signoff.csv has no row for rndv_engine

``hostwr_addr[5:0]`` and ``readreq_data[127:100]`` are zero by the interface
specification, and are now listed with that reason. The last scan chain holds
the ``reg_clk`` flops, so its scan ports are now timed against ``reg_clk``,
and the stitching fails if that chain is not last. Every input and output port
now gets a buffer at detailed placement, and ``scan_mode``, which is held by
case analysis, one of its own. The record is written by the next full run.
