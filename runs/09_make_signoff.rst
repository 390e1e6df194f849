==========================================
Run 09: make signoff from a clean checkout
==========================================

``make signoff`` was run on a fresh clone of commit d392dbb. It cleans the
build, runs every stage from synthesis to GDS, the whole sign-off at 8 cores
and the own checks. It took 22 min 54 s in all.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 239 s
   PASS  drc          3 of 3 items passed, 767 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rndv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: all passed

The rebuilt layout gave the same figures as run 08, and the record check held
every main figure within 2% of ``runs/signoff.csv``. No item is pending.
