Release 1.3: the release run
============================

Release 1.3 is commit a7814cf. ``make signoff SIGNOFF_RECORD=--record
SIGNOFF_JOBS=14`` ran on a fresh clone of it beside the locked limits, with an
empty build folder, from 15:15 to 17:00 (6,005 s), and exited 0:

.. code-block:: text

   check-release-defs, check-final-defs (1.1), check-final-defs-850, check-final-defs-r13: OK
   SIGNOFF PASS eci_slice: 28 passed
   SIGNOFF PASS eci_eco: 30 passed
   SIGNOFF PASS eci_slice_850: 28 passed
   SIGNOFF PASS eci_850: 29 passed
   SIGNOFF PASS eci_slice_r13: 28 passed
   SIGNOFF PASS eci_r13: 29 passed
   signoff: 10 parts, 0 failed; 41 own checks, 0 failed
   signoff: every part and own check passed

One make call built the kit, the slice and the top of each release, and every
level's DEF file matched its checksum, so the top's stages were hashed on the
slice views of the same call. ``--record`` changed one figure: the 850 MHz
grade's top power, 537.969 mW against 538.049 mW, from its regenerated power
settings (66.88 mW a slice against layout B's 66.89 mW). That figure is
committed with this record.

On the same build, ``signoff run --release`` passed on ``eci_slice_r13`` (29
checks, record 18 of 18) and ``eci_r13`` (30 checks, record 18 of 18), one at a time.
``make GRADE=r13 handoff`` gathered 38 files in 52 s, its check agreed with the
constraints to 0.000 ps in all eight comparisons, and its four damaged cases
failed as they should.

CI on a fresh clone of a7814cf, beside the release run, with an empty HOME
and ``CI_JOBS=4``, passed 15 of 15 steps in 1,228 s. The new steps took 55 s
(``ci-equiv-r13``) and 60 s (``ci-early-r13``).

Not done: CI was not timed on an idle machine, and the hand-off views were
not loaded into a chip-level flow.
