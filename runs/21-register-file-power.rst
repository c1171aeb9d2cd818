Drop at the specification's register-file power
================================================

The specification fixes each register file's power for the drop analysis at
1.5 mW for a 128x64 and 0.8 mW for a 64x64, 12.2 mW a slice. The locked
limits give sign-off these figures as ``macro_mw``, which sign-off adds to
each instance's own power from its Liberty view. The register files' view
carries internal power on its clock and enable pins and 128.9 uW of leakage,
so sign-off's instance table gave each macro about 4.43 mW of its own, and
run 19 put 56.55 mW of the slice's 63.05 mW in the register files
(10 x 4.43 + 12.2). The top's settings take each slice at 63.05 mW, so the
top's drop, its grid and the unit's 507.3 mW rest on the larger figure.

``make ir-spec-power`` repeats sign-off's ``power`` and ``ir`` checks on the
same layouts with the register files at the specification's figures alone.
``flow/spec_power.py`` writes configurations under ``build/ir_spec/`` that
differ from ``signoff/eci_slice.toml`` and ``signoff/eci.toml`` in two
places. The register files take Liberty copies of the platform's views with
every ``internal_power`` group removed and ``cell_leakage_power`` set to 0,
so each macro draws its ``macro_mw`` of the locked limits and nothing else.
The top's settings take each slice at the power of that slice run. The
workload, its activity, the feed points and the drop analysis are sign-off's
own. The run was made on 2026-12-21 on the layouts of build 3 of run 18,
which are byte for byte those of release 1.0 (b3ea555).

.. code-block:: text

   eci_slice  PASS power  macro_power_mw=12.202 power_mw=18.7
              PASS ir     drop/VDD: 0.35771 % (at most 1), 2.5 mV at macro_clock6926 (89.208, 127.17)
                          drop/VSS: 0.39014 % (at most 1), 2.73 mV at macro_clock6926 (89.208, 127.44)
   eci        PASS power  total: 152.5 mW on the run test=workload, mode func, corner TT
              PASS ir     drop/VDD: 0.78643 % (at most 2), 5.5 mV at clkbuf_3_1__f_egr_clk (189.135, 11.07)
                          drop/VSS: 0.53 % (at most 2), 3.71 mV at u_slice6 (725.328, 83.133)
   ir split   VDD 0.358% + 0.786% = 1.144%, VSS 0.390% + 0.530% = 0.920% (limit 3.0%)

.. list-table:: Register files at sign-off's power and at the specification's
   :header-rows: 1

   * - Figure
     - Sign-off, run 19
     - Specification's macro power, this run
   * - register files, one slice
     - 56.55 mW
     - 12.20 mW
   * - slice power
     - 63.05 mW
     - 18.70 mW
   * - unit power
     - 507.3 mW
     - 152.5 mW
   * - slice drop, VDD and VSS
     - 0.43%, 0.50%
     - 0.36%, 0.39%
   * - top drop, VDD and VSS
     - 1.92%, 1.79%
     - 0.79%, 0.53%
   * - levels added, VDD and VSS
     - 2.35%, 2.29%
     - 1.14%, 0.92%

The slice's drop falls by less than its power, because its worst place moves
from the register files' rails (lane 0's throttle macro) to the buffer that
drives the register files' clock pins, whose current does not change. Sign-off
judges the larger figures, and the grid stays as it is sized for them.

Both runs report glitch power as left out and the register files' power as
an estimate. Nothing else was run on these configurations.
