Release 1.2: the release run
============================

Release 1.2 is commit d075990, the 850 MHz grade's layout C of run 30 with
releases 1.0.1 and 1.1 beside it. The release run was made from a fresh
clone of d075990 with an empty build folder, beside the locked limits so
that the sign-off command's lock check applied.

make signoff
------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=14`` ran on 2026-12-22
from 05:17 to 06:44 (5,182 s) and exited 0. It rebuilt release 1.0.1's DEF
files (``check-release-defs``), release 1.1's ECO'd top
(``check-final-defs``, ``fd79a063...``) and the grade's two levels
(``check-final-defs-850``, slice ``e49ebf53...``, top ``497f09a9...``) byte
for byte, and ``--record`` left ``runs/signoff.csv`` unchanged, so every
recorded figure of the four configurations came out as committed. The
working tree of the clone stayed clean. Its sign-off and summary lines:

.. code-block:: text

   SIGNOFF PASS eci_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS eci_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_850: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 7 parts, 0 failed; 27 own checks, 0 failed
   signoff: every part and own check passed

The 27 own checks are the release and final DEF checks, the top's power
settings of each grade, and at each grade the scan shift, four-state reset,
flat timing, clock skew, slice utilization, top floorplan, IR split, table
enables, port timing, wire fit and stage margins.

Release runs
------------

``signoff run --release`` then ran on the same build, one at a time and
each with its own ``--out``: ``eci_slice_850`` from 06:49 to 07:01 and
``eci_850`` from 07:01 to 07:24, beside the hand-off and a CI run. Each adds
the ``record`` check, which held the level's figures to ``runs/signoff.csv``
(18 of 18 items at each level):

.. code-block:: text

   signoff run signoff/eci_slice_850.toml --release -j 14 --out build/signoff_release/eci_slice_850
   SIGNOFF PASS eci_slice_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/eci_850.toml --release -j 14 --out build/signoff_release/eci_850
   SIGNOFF PASS eci_850: 30 passed; not applicable: frozen, antenna, rebuilt, faults


Hand-off
--------

``make GRADE=850 handoff HANDOFF_JOBS=2`` on the same build gathered 38
files into ``build/850/handoff`` in 75 s. Its check passed: 38 files with
their listed sizes and checksums, pins, outline and corners in agreement,
and all eight comparisons of the hand-off's constraints with the grade's
constraints at 0.000 ps (the worst being +140.3 ps of setup at
``cfg_data[0]`` and +16.5 ps of hold at ``scan_out[14]`` at the top). ``make
GRADE=850 check-handoff-cases`` then failed the check on each of its four
damaged copies with its own message. The manifest is in the release
chapter.

CI
--

``.ci/run`` on a fresh clone of d075990 with an empty HOME and
``CI_JOBS=4`` passed all 13 steps in 1,439 s, beside the two release runs
above; its longest step was the top's bench, coverage and mutants (681 s).
It was not timed on an idle machine at its default of 14 jobs.

What was not run
----------------

The 800 MHz hand-off (``make handoff``) was not gathered again in this run;
its files are release 1.1's. ``make check-cases`` was not run as a whole in
the release build; the summary and DEF cases ran on 2026-12-22 in the
working build, and the hand-off cases in this run.
