Sign-off of the ECO'd top
=========================

The ECO stage of run 23 (layout 7) on release 1.0.1's routed top, signed off
in the working build on 2026-12-21 at commit aa1b04f, with the records that
followed up to a61499a changing no input of the run. ``signoff run
signoff/eci_eco.toml -j 8 --record`` ran from 16:41 to 17:52, beside a CI
run in a fresh clone for 31 of its 71 minutes. The slice's sign-off
run that ``levels`` read is that of release 1.0.1's layouts in the same
build. Commit 648793e, which makes the patch derivation independent of
Python's string hashing, derives the same edits as this run's build.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 119 s
   PASS  goals        7 of 7 items passed, 0 s
         cells_added 71 (at most 90), cells_removed 0 (at most 20),
         cells_moved 0 (at most 0), nets_rerouted 120 (at most 200)
   PASS  mutants      30 of 30 caught; control 20 of 20 (1 others proved equivalent)
   PASS  coverage     lines 99.348 %, branches 99.433 %
   PASS  ir           drop/VDD 1.921 % (at most 2), drop/VSS 1.7857 %
   PASS  drc          0 violations; 334178 markers in 13 rules that stock blocks break too
   SIGNOFF PASS eci_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks ran on the ECO'd top with the slice, with the
overrides of ``make signoff-checks-eco``, in ``build/checks_eco``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0.1 (run 22)
     - ECO'd top
   * - scan shift, chain 40
     - 856 flops
     - 864 flops, 256 bits, 0 mismatches; every other chain as before
   * - four-state reset, synthesized and final top
     - no control output unknown
     - no control output unknown
   * - flat timing, setup SS and hold FF
     - +79.2 and +12.7 ps
     - +79.2 and +12.8 ps
   * - flat ``clk`` skew, SS and FF
     - 58.1 and 48.1 ps
     - 58.3 and 48.2 ps
   * - channels, pins, SLVT
     - 6.048 um; 1,984, 1,170, 77; 1.2%
     - the same
   * - IR split, VDD and VSS
     - 2.354% and 2.288%
     - 2.354% and 2.288%
   * - port timing, worst output setup at SS and hold at FF
     - ``gnt_stamp[145]`` +208.2, ``ack_ready[19]`` +26.8 ps
     - ``gnt_stamp[145]`` +208.3, ``ack_ready[19]`` +26.8 ps
   * - RC fit, top
     - 17.2 ps (with the reference of the extraction)
     - 13.0 ps
   * - stage margins
     - 6 of 6
     - 6 of 6

``make handoff`` then gathered 38 files from the ECO'd top and the slice, and
its check agreed with the project's constraints to 0.000 ps at every port in
all eight comparisons, with no port unconstrained.

The sign-off command's per-port table was read again on this run, with
version 1.6d. It gives ``gnt_stamp[145]`` +260.0 ps of setup at SS where the
project's port timing gives +208.3 ps, and ``rsp_data[7]`` +57.6 ps of hold
at FF against +50.6 ps, so the row ``check-port-timing`` of
``signoff/pending`` stays, with the same cause as in run 20.

CI (``.ci/run`` with an empty HOME and ``CI_JOBS=4``, in a fresh clone of
7c42f81) passed all ten steps in 31 minutes beside this run. Its new steps
took 139 s (``ci-function-eco``) and 21 s (``ci-equiv-eco``).
