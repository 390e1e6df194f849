====================================================================
Run 19: equivalence of the gates, rate spread and the quantum yield
====================================================================

Release 1.2 (run 17, commit 9743d63) left three questions open: whether the
gated RTL equals release 1.1's, why the two single-section rate goals were
missed, and what the new surviving mutant in ``request_generator`` means.
This record answers them with three runs on the unchanged RTL. No RTL,
constraint or layout file was changed, so run 17 still stands for the
layout and sign-off.

1 Equivalence of the gates
==========================

The whole-block job (now ``make gating-equivalence-top``) ended inconclusive
after 1,500 s in run 17. ``make gating-equivalence`` now takes each unit that
release 1.2 changed on its own: release 1.1's unit (commit 710798f) as the
reference, given the new ``test_enable`` port, against the gated unit
synthesized alone, with the clock gates taken as enables and the test enable
held low. ``grant_soon``, the look-ahead of the iterator gates, which
release 1.1's ``message_control`` lacks, is taken off that unit's netlist.
The units keep release 1.1's SRAM wrappers, because a macro is compared at
its pins. The results on the gated RTL of 09a9658 are listed below. The run
took 9 s in all at 4 threads, and the same six jobs on the working tree's RTL
(``GATING_RTL=``) gave the same verdicts in 30 s.

======================  ======  =========  ===========
Unit                    Cells   Registers  Verdict
======================  ======  =========  ===========
``message_control``     13,536  3,414      EQUIVALENT
``layout_iterator``     6,376   1,823      EQUIVALENT
``tag_table``           5,514   1,126      EQUIVALENT
``descriptor_fetch``    3,629   1,431      EQUIVALENT
``request_generator``   3,252   1,085      EQUIVALENT
``flow_control``        2,825   479        EQUIVALENT
======================  ======  =========  ===========

.. code-block:: text

   tag_table Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
     with registers free (not paired one to one), assuming inputs held at constants: test_enable=0; ...

``make gating-equivalence-bad`` runs the same jobs on two faulty candidates
in ``tests/cases/gating``: a tag map gate whose enable misses the release,
and a take stage gate whose enable misses the step. Both are refused.

.. code-block:: text

   tag_table Verdict: NOT-EQUIVALENT (exit 1)           Found difference for PO: alloc_tag[0]
   request_generator Verdict: NOT-EQUIVALENT (exit 1)   Found difference for PO: issue_entry[12]

Three parts remain without a proof.

- The two per-iterator gates at the top level. Their enable is registered
  and opens on an iterator's busy flag, its grant look-ahead and its store
  request, so a proof needs the invariant that an idle iterator holds its
  state, which the checker does not find. A trial of one iterator behind a
  gate opened by exactly those terms, against the free-running iterator,
  ended NOT-EQUIVALENT at ``store_read_addr[0]`` with registers free, so it
  also covers start states that the design never reaches. A second trial
  by hand, with the run and store address outputs masked by their valid in
  both designs and the reset named, ended INCONCLUSIVE after 442 s. The testbench
  assertions at each iterator gate (an input that is not a held handshake
  meets an open gate) and the 17 runs of the testbench stand in.
- The memory gates inside the six 256-word SRAM wrappers. With the macro's
  simulation model read as logic, ``make gating-equivalence-memories`` ended
  INCONCLUSIVE (``no relation between the registers was found``) after 823 s
  for the 64-bit wrapper and 286 s for the 128-bit one. The testbench stands
  in.
- The gated window write data of ``flow_control``, which the whole-block job
  had found different at the window SRAM's data pins. That variant is not in
  the release, and the difference was not traced.

2 Rate spread over transport seeds
==================================

The testbench's transport model draws each read's latency (16 to 40 cycles)
and each beat from one random stream, and a design that takes a different
number of cycles earlier in ``test=types`` draws different values for the
later layouts. ``make rate-spread`` ran ``test=types`` with seeds 1 to 500 on
release 1.1's RTL (710798f) and on the working tree's RTL, in 7 min 39 s at 6
threads. Every run passed the testbench.

.. code-block:: text

     figure (Gb/s)                          design         mean     sd     min     max  seed 1     goal met
     single_section_vector_gbps             710798f      509.80   0.21   509.2   510.3   510.0   135 of 500
     single_section_vector_gbps             rtl/         509.77   0.19   509.3   510.3   509.7    92 of 500
                                            difference    -0.02   0.01
     single_section_indexed_gbps            710798f      509.32   0.14   508.6   509.6   509.5   107 of 500
     single_section_indexed_gbps            rtl/         509.31   0.14   508.8   509.6   509.3    98 of 500
                                            difference    -0.01   0.01
     single_section_vector_unaligned_gbps   710798f      408.25   0.15   407.8   408.6   408.2   381 of 500
     single_section_vector_unaligned_gbps   rtl/         408.26   0.15   407.8   408.6   408.5   379 of 500
                                            difference     0.01   0.01

The means of the two designs differ by 0.02 Gb/s or less on every layout,
which is about one cycle of the 8,035 and within the spread. Release 1.1's
goals of 510.0 and 509.5 Gb/s are its own figures at seed 1, which its RTL
reaches on 27% and 21% of the seeds. The lost cycles were classified for
seeds 1 to 40 of both designs with ``scripts/reply_loss.py``. On the vector
layout the pipeline fill is 6 cycles in every run, the first read's round
trip averages 25.0 cycles for release 1.1 and 25.7 for this RTL, and idle
transport 3.5 and 3.6. In traces of seeds 1 to 3 of both designs the first
twelve reads were issued on the same cycles (0, 2, 5, 8 and so on after the
first), since the iterator gives one run every 3 cycles on this layout. The two goals are
therefore set by the first read's drawn latency, and the design can move
their expected value only by issuing its first reads sooner, that is by a
shorter carry in the iterator. The goals stay open.

3 Quantum yield of the request generator
========================================

Sign-off's mutation check in run 17 left alive a mutant that holds the
quantum pick of ``request_generator`` at 0, so that no section parks with
kind yield after 64 runs. The testbench's yields case counts open sections,
which window parks and slow descriptor fetches also raise, so it passes the
mutant. ``make quantum-yield`` runs a testbench of the unit alone
(``scripts/quantum_yield_tb.sv``) against the rule of the Plan, section 5.4.
It passes on the RTL and fails on the mutant (``make quantum-yield-bad``),
and both now run in CI.

.. code-block:: text

   PASS quantum_yield: 12 yields, 172 runs past the quantum with sections_waiting low, 3 last runs at
     the quantum, 7 discarded runs, 1327 reads, 12 done parks, 1346 runs taken in 24 grants
   FAIL quantum_yield: 764 misses, 0 yields, 172 runs past the quantum with sections_waiting low, 10 last
     runs at the quantum, 0 discarded runs, 952 reads, 12 done parks, 1327 runs taken in 12 grants

Sign-off's mutant count is unchanged by this, since its mutants run on the
project's testbench only, so the mutant still counts as a survivor there.
The unit testbench does not cover window parks, runs longer than one read,
resumed runs or the cycle in which ``sections_waiting`` is sampled.

4 Release run
=============

``make signoff`` on a clean checkout of 999ccb9, which holds the changes
above, rebuilt release 1.2 from synthesis to GDS and ran sign-off with the
release bars and every own check in 27 min 4 s. Its figures line equals run
17's, every own check passed, and the verdict is the same.

.. code-block:: text

   FAIL  goals        6 of 8 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL rndv_engine (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
   own-checks: all passed

5 More DRC windows
==================

Sign-off's DRC deck runs on 80 of the die's 396 windows, drawn by the seed.
On the layout of the release run above it was run again alone with seeds 2
to 5 (``signoff run --only drc --seed N``), four runs side by side at 3
cores each. Every draw passed, in 671 to 682 s each.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 671 s
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
           note: 44476 markers lie in 14 rules that stock blocks break too, and are not judged

The draws overlap, and the windows covered by the five draws in all were not
counted, so part of the die has still not been checked.
