Release sign-off from a clean checkout
======================================

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of b3ea555, the
release 1.0 commit, placed beside the locked limits so that ``lock`` applied.
It started on 2026-12-21 at 03:26 and ended at 04:26, 60 minutes at eight
jobs. It built the kit, synthesis, the slice and the top from their sources
to GDS, ran the sign-off command on the slice, checked the top's power
settings against the slice's new report, ran the sign-off command on the top
and then the project's own checks. The layouts are the same bit for bit as
build 3 of run 18 (the same ``final.def`` checksums at both levels).

.. code-block:: text

   SIGNOFF PASS eci_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 891 s     (0.43% VDD, 0.50% VSS)
   PASS  mutants      2 of 2 items passed, 933 s     (27 of 30; control 20 of 20)
   PASS  goals        1 of 1 items passed, 0 s       (die 14,411 um2, at most 14,412)
   slice power: 63.05 mW in the PASS run, 63.05 mW committed, +0.00%

   SIGNOFF PASS eci: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed, 436 s     (1.92% VDD, 1.79% VSS)
   PASS  mutants      2 of 2 items passed, 1291 s    (29 of 30; control 20 of 20)
   PASS  drc          3 of 3 items passed, 2119 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s       (3.2 G events/s, latency 4, die 139,851 um2)

   flat timing: passed at ss (setup +79.2 ps, hold +32.9 ps) and ff (hold +12.7 ps)
   flat clk skew at ss: 58.1 ps, at ff: 48.1 ps over 31279 registers (limit 100 ps)
   slice utilization 52.26% (target 52%, within 0.5 points)
   slice SLVT 7815 of 33304 cells, 23.5%; top SLVT 190 of 16370 cells, 1.2%
   slices: 8, widest channel 6.048 um (at most 10 um); pins: 1984 north, 1170 south, 77 west
   ir split: VDD 0.433% + 1.921% = 2.354%, VSS 0.502% + 1.786% = 2.288% (limit 3%)
   table enables: 12 of 12 runs pass with the checker at the register file pins
   rc fit: slice 10.8 ps: pass; top 14.8 ps: pass (limit 25 ps)
   margins: passed, 0 faults
   signoff: signoff-checks passed

Both levels give SIGNOFF PASS with the lock check applied, and every one of
the project's own checks passes, the wire fit and the stage margins
included. ``make signoff`` exits 0, so the block is signed off at this
commit. ``runs/signoff.csv`` holds the figures that this run recorded.

.. list-table:: Before and after, run 16 (4f96f91) and this run
   :header-rows: 1

   * - Item
     - Run 16
     - Run 19
   * - stage drifts inside their margins
     - 10 of 12 (slice ``egr_clk`` -143.8 ps after placement against 90,
       -26.5 ps after routing against 25)
     - 12 of 12 (largest loss -66.7 ps after the top's placement)
   * - port buffers put in by the ECO stage
     - 3 (``ack_valid[0]``, ``[1]``, ``[3]``)
     - 0
   * - wire fit, slice and top
     - 19.9 and 26.0 ps (one top endpoint over)
     - 10.8 and 14.8 ps
   * - slice mutants, all and control
     - 27 of 30 (survivors 3, 6, 10), 19 of 20 (survivor 98)
     - 27 of 30 (survivors 3, 6, 10), 20 of 20
   * - slice survivors caught by the enable check at the pins
     - none
     - 6 and 10 (own bench build, ``make check-table-pins``)
   * - top mutants
     - 29 of 30 (survivor 28)
     - 29 of 30 (survivor 28)
   * - setup at SS, slice and top (sign-off)
     - +73.6 and +159.9 ps
     - +91.9 and +179.0 ps
   * - hold, slice and top (sign-off, worst corner)
     - +16.4 and +8.3 ps
     - +15.5 and +21.3 ps
   * - flat FF hold and skew at SS
     - +14.2 ps, 65.5 ps
     - +12.7 ps, 58.1 ps
   * - slice utilization
     - 52.06%
     - 52.26%
   * - static drop, VDD and VSS summed
     - 2.34% and 2.30%
     - 2.35% and 2.29%

The three slice survivors stay in the draw, which passes at 27 of 30.
Mutants 6 and 10 change only reads that no output uses; the own bench build
with the checker at the register file pins catches both, but the sign-off
bench may not look inside the unit. Mutant 3 shows only from a four-state
start from unknown flops, which the sign-off's mutant check, run in
Verilator, does not make (run 17).

``signoff run --release`` on each level from the same build then passed,
``SIGNOFF PASS eci_slice: 29 passed`` and ``SIGNOFF PASS eci: 30 passed``,
each with ``record`` at 18 of 18 figures, and ``make handoff`` gathered and
checked the 30 views of both levels (the Release 1.0 chapter gives their
checksums).
