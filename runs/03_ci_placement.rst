=====================================
Run 03: CI flow from a clean checkout
=====================================

``.ci/run`` was run on a fresh clone with an empty environment. The function
checks of sign-off passed (bench 12 runs, coverage, mutants), as did the
floorplan check, both equivalence jobs and the early sign-off (lock,
placement, exceptions, constrained and sdc). The whole run took 415 s.

The copy-window reads of the request generator and message control had been
rewritten as a guarded loop so that no index runs past the copies. After that
change the global-placement slack in functional mode fell from -121.8 ps to
-203.7 ps (TNS -12,236 ps). The change lies on the one-cycle window check,
which crosses from the iterator region to the tables region, so the path is
to be read and fixed in the next placement run.

Seven mutants survived against the bars' allowance: four in the iterator's
look-ahead logic, which changes only throughput, one in the iterator's grant
capture, and two with no effect at the ports (a clock gate's test enable
inverted and an SRAM enable stuck high).
