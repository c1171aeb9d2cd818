Release 1.0.1 from a clean checkout
===================================

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of bed4d1d, the
release 1.0.1 commit, placed beside the locked limits so that ``lock``
applied. It started on 2026-12-21 at 10:26 and ended at 12:13, 107 minutes
at eight jobs; a CI run on the same commit shared the machine for the first
23 minutes. It built the kit, synthesis, the slice and the top from their
sources to GDS, ran the sign-off command on the slice, checked the top's
power settings, ran the sign-off command on the top and then the project's
own checks, the new port timing among them. ``make handoff`` ran on the same
build at 11:55, once sign-off had written the top's extraction and while its
top run went on, and passed. ``signoff run --release`` then ran on each level
from the same build, each into its own ``--out`` folder.

.. code-block:: text

   SIGNOFF PASS eci_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 1560 s    (0.43% VDD, 0.50% VSS)
   PASS  mutants      2 of 2 items passed, 1736 s    (27 of 30)
   slice power: 63.05 mW in the PASS run, 63.05 mW committed, +0.00%

   SIGNOFF PASS eci: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed, 788 s     (1.92% VDD, 1.79% VSS)
   PASS  mutants      2 of 2 items passed, 1681 s    (30 of 30)
   PASS  drc          3 of 3 items passed, 3905 s
   PASS  levels       1 of 1 items passed, 0 s

   flat timing: passed at ss (setup +79.2 ps, hold +32.9 ps) and ff (hold +12.7 ps)
   flat clk skew at ss: 58.1 ps, at ff: 48.1 ps over 31279 registers (limit 100 ps)
   slice utilization 52.26%; slice SLVT 23.5%; top SLVT 1.2%
   slices: 8, widest channel 6.048 um; pins: 1984 north, 1170 south, 77 west
   table enables: 12 of 12 runs pass with the checker at the register file pins
   port timing: eci_slice and eci passed at ss and ff in both modes
   rc fit: slice 10.8 ps: pass; top 14.8 ps: pass (limit 25 ps)
   margins: passed, 0 faults
   signoff: signoff-checks passed

   handoff: 38 files; handoff check: eci_slice and eci agree

   signoff run signoff/eci_slice.toml --release (12:13 to 12:39)
   SIGNOFF PASS eci_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/eci.toml --release (12:39 to 13:50)
   SIGNOFF PASS eci: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed (each level)

The final DEF files are equal byte for byte to release 1.0's
(``eci_slice`` 9d24f46f..., ``eci`` 5bc71f74...), so every layout figure of
run 19 holds, and each figure that both runs measured came out the same. The
record that ``--record`` wrote equals the committed ``runs/signoff.csv``.

.. list-table:: What this run decided, against run 19 (release 1.0)
   :header-rows: 1

   * - Item
     - Run 19
     - Run 22
   * - top mutants caught by sign-off's draw
     - 29 of 30
     - 30 of 30
   * - hand-off SDC files
     - 4, each sourcing the sign-off command's procedures
     - 12, per corner, sourcing nothing; timed against the project's
       constraints, 0.000 ps apart at every port
   * - hand-off SPEF
     - the flow's extraction
     - sign-off's extraction
   * - top outputs, setup at SS and hold at FF
     - +259.9 and +57.8 ps, sign-off's table
     - +208.2 and +26.8 ps, own port timing; sign-off's table unchanged,
       listed as a fault of the sign-off command
   * - ``signoff/pending``
     - empty
     - one ``tool:`` row, ``check-port-timing``

Per-port figures of both levels are in ``build/checks/ports/`` of the run and
in the integration notes, section Port budgets.
