Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of 4f96f91, started
on 2026-12-20 at 23:37 and ended at 00:37, 59 minutes at eight jobs. It built
the kit, synthesis, the slice and the top from their sources to GDS, ran the
sign-off command on each level, slice first, and then the project's own
checks. The clone's parent holds no lock, so ``lock`` was not applicable
there; ``signoff lock`` in the project passes.

.. code-block:: text

   SIGNOFF PASS eci_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 882 s
   PASS  ir           2 of 2 items passed, 958 s     (0.43% VDD, 0.50% VSS)
   PASS  mutants      2 of 2 items passed, 1073 s    (27 of 30; survivors 3, 6, 10)

   SIGNOFF PASS eci: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed, 407 s     (1.91% VDD, 1.80% VSS)
   PASS  lvs          7 of 7 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 1178 s    (29 of 30)
   PASS  drc          3 of 3 items passed, 2218 s
   PASS  levels       1 of 1 items passed, 0 s

   flat timing: passed at ss (setup +63.5 ps, hold +35.3 ps) and ff (hold +14.2 ps)
   flat clk skew at ss: 65.5 ps over 31279 registers (limit 100 ps)
   slice utilization 52.06% (target 52%, within 0.5 points)
   slice SLVT 7142 of 33050 cells, 21.6%; top SLVT 122 of 14894 cells, 0.8%
   slices: 8, widest channel 6.048 um (at most 10 um)
   ir split: VDD 0.433% + 1.910% = 2.344%, VSS 0.502% + 1.799% = 2.301% (limit 3%)
   rc fit: slice 19.9 ps: pass; top 26.0 ps: FAIL
   margins: failed, 2 faults (slice egr_clk, placement and routing)
   signoff: signoff-checks FAILED

Both levels sign off. Of the project's own checks, the scan shift of every
chain, the four-state reset simulation, flat timing, skew, utilization,
channels, pin edges, SLVT and the IR split pass. The wire fit on the top
(26.0 ps, one endpoint over) and the slice's two ``egr_clk`` stage drifts
fail, as run 13 found on the same layouts, and stand in ``signoff/pending``.
``make signoff`` therefore exits with an error, and the block is not signed
off.

The run's figures were written to ``runs/signoff.csv``. The layouts are those
of the copies built in runs 12 and 13 with the same inputs: every figure
above matches them.
