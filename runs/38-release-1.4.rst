Release 1.4: the release run
============================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=10`` ran on a fresh clone
of 668fee1 beside the locked limits, with an empty build folder, on
2026-12-23 from 03:16 to 04:55 (5,915 s), and exited 0:

.. code-block:: text

   signoff: check-final-defs-r14 passed
   SIGNOFF PASS eci_slice_r14: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_r14: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: check-final-defs-850 passed
   SIGNOFF PASS eci_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_850: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: check-margins-850 FAILED
   signoff: 6 parts, 0 failed; 27 own checks, 1 failed
   signoff: open, every own check that failed is a row of signoff/pending

Every level's DEF file matched release 1.4's checksums, and ``--record``
changed no figure of ``runs/signoff.csv``. The figures are run 37's: setup
+84.5, +219.6, +63.1 and +191.0 ps, hold +14.3, +16.1, +14.0 and +15.3 ps at
FF. The bench's last change shows in the mutants: the slice catches 27 of 30
at both grades (26 in run 37), the verdict's clear during the drain among
them; the three survivors are those of release 1.1. Release 1.4 at 800 MHz
passed every own check (14); the 850 MHz grade passed 13 of 14, and
``check-margins-850`` fails on its pending row (87.0 against 90 ps).

On the same build ``signoff run --release`` passed on ``eci_slice_r14`` (29
checks, record 18 of 18) and ``eci_r14`` (30 checks, record 18 of 18), one at
a time. ``make GRADE=r14 handoff`` gathered 38 files and their
manifest in 69 s; its check agreed with the constraints to 0.000 ps in all
eight comparisons, and its four damaged cases failed as they should.

CI on a fresh clone of 668fee1, beside the release run, with an empty HOME
and ``CI_JOBS=4``, passed 9 of 9 steps in 1,410 s:

.. code-block:: text

   ci: ci-function-eci passed in 604 s
   ci: ci-function-slice passed in 407 s
   ci: ci-function-850 passed in 73 s
   ci: ci-table-pins passed in 57 s
   ci: ci-flow passed in 72 s
   ci: ci-equiv passed in 43 s
   ci: ci-early-r14 passed in 96 s
   ci: ci-early-850 passed in 53 s

That is over the 20-minute aim, mostly the coverage and mutant runs of both
levels of release 1.4.

Not done: CI was not timed on an idle machine, the 850 MHz grade's hand-off
views were not built, and the hand-off views were not loaded into a
chip-level flow.
