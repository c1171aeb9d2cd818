Mutants and the better tests
============================

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic; the benches must catch 85% and 70%.

.. list-table::
   :header-rows: 1

   * - Round
     - Bench
     - All modules
     - Control
   * - 1 (-j 4, 945 s)
     - ten runs, at 06cc4b2 with the bucket fixes
     - 23 of 30 (fail)
     - passed
   * - 2
     - first exact checks
     - 25 of 30 (fail)
     - 20 of 20
   * - 3
     - ``pacing`` and ``delay`` runs added, 467c819
     - 26 of 30
     - 20 of 20

The survivors of round 1 showed behaviours that no run observed exactly: a
refill that meets a grant, averages that persist between spaced samples in
both delay tables, the length of a request held behind an acknowledgment,
each bit of the echoed stamp, the lane's rhythm, a second slice joining a
flagged destination, RATE's fraction bits, and the count clear. Each got an
exact check, and each check was seen to fail on a copy of the bench with
the expectation changed. No design fault was found in these rounds.

Four survivors remain in round 3. The pacer subtraction (bit 2) and the held
request's length (bit 1) survived the new checks; the alternation after an
idle cycle had no rule in the specification until 467c819 stated it, and
its check is still to be written; the broadcast compare (bit 4) cancels in
the re-flag test, and the reordered releases that target it have not been
through a mutant run.
