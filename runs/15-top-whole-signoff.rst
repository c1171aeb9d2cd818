Whole sign-off of the top on the frozen layouts
===============================================

``signoff run signoff/eci.toml -j 8``, started on 2026-12-20 at 22:33 on the
layouts of f57499c (the top with M7 at 5.4 um, before run 12) and the slice's
whole run of 20:08, 91 minutes. It was the top's first whole run.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 447 s
   PASS  routing      6 of 6 items passed, 2935 s
   PASS  bench        16 of 16 items passed, 3015 s
   OPEN  ir           0 of 2 items passed, 3173 s
           fail drop/VDD: 2.1851 % (at most 2), 15.3 mV at u_slice5 (618.192, 83.517)
           fail drop/VSS: 2.0996 % (at most 2), 14.7 mV at u_slice2 (296.784, 83.133)
   PASS  gatesim      24 of 24 items passed, 3766 s
   PASS  coverage     3 of 3 items passed, 4317 s
   PASS  mutants      2 of 2 items passed, 4970 s
   PASS  drc          3 of 3 items passed, 5470 s
           note: the deck ran on 285 of the die's 1424 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail eci_slice: build/signoff/eci_slice/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL eci (not signed off): 27 passed; failed: levels, record; open: ir

Every check of the top's own layout passed but the drop, which stood on the
pending list and which run 12 mends. ``levels`` failed because the slice's
whole run had failed on its mutants, and ``record`` because no figures had
been recorded yet. The top's mutant draw caught 28 of 30 with the bench of
that day. The DRC deck ran on a fifth of the die's windows, as sign-off draws
them, and took most of the run.
