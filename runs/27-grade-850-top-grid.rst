850 MHz grade: the top's grid
=============================

The grade's top was built on the grade slice's views with release 1.1's grid
(``make GRADE=850 top``), and sign-off's power and drop checks ran on it
(``signoff run --only power,ir``) with each slice at 67.0 mW, an estimate
that the slice's first sign-off run then put at 66.89 mW. The configuration
of each trial was a copy of ``signoff/eci_850.toml`` under
``build/850/irtrial/`` that named the trial's layout and that slice power.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 420 s
         fail drop/VDD: 2.0413 % (at most 2), 14.3 mV at u_slice7 (832.464, 83.517)
         drop/VSS: 1.8976 % (at most 2), 13.3 mV at u_slice6 (725.328, 83.133)

That is the plan's estimate (design review S3): release 1.1's 1.92% and 1.79%
scaled by 850/800. The M9 straps are the block's supply pins and the chip's
bump plan, and the grade keeps them, so the trials changed only the M8
straps, which run along the strip between the M9 straps and the M7 straps
over the slices. The M7 to M8 vias of every trial were full arrays of the
crossing (23 by 7 cuts at 1.8 um), and the M8 to M9 vias keep the 0.114 um
cut pitch that the GDS check needs, so no via setting was left to change.

The technology allows M8 up to 2.0 um, asks for 1.0 um between straps over
1.0 um wide that run side by side for 1.8 um or more, and asks for two cuts
near any via onto a strap of 1.805 um or more. A VDD and VSS pair at a
pitch P with straps of width W is therefore legal for P/2 - W of at least
1.0 um.

.. list-table:: Drop at 67.0 mW a slice, worst place ``u_slice7`` (VDD) and ``u_slice6`` (VSS)
   :header-rows: 1

   * - M8 width and pitch (um)
     - Spacing (um)
     - VDD
     - VSS
     - ``clk`` setup at finish (ps)
   * - 1.6 at 5.4 (release 1.1)
     - 1.1
     - 2.041%
     - 1.898%
     - 108.5
   * - 1.7 at 5.4
     - 1.0
     - 1.985%
     - 1.867%
     - 92.9
   * - 1.8 at 5.4
     - 0.9, illegal
     - 1.947%
     - 1.801%
     - 98.1
   * - 1.8 at 5.6
     - 1.0
     - 1.874%
     - 1.893%
     - 87.9
   * - 1.9 at 5.8
     - 1.0
     - 1.868%
     - 1.884%
     - 122.2
   * - 2.0 at 6.0
     - 1.0
     - 1.821%
     - 1.912%
     - 59.6

More M8 metal lowers VDD's drop, which is carried along M8 from the M9
straps of VDD, 43.2 um apart, to the M7 straps over the east end of the
strip. The VSS drop under ``u_slice6`` moves by a few hundredths only,
because the straps' offset (a quarter of the pitch) moves with the pitch and
with it the place where each VSS strap crosses the bumps' pads. 1.7 um at
5.4 um leaves VDD 0.015 points under its share. The grade takes 1.8 um at
5.6 um: both rails keep over 0.1 points, no strap needs the two-cut rule,
and the spacing is the rule's own 1.0 um. The ``clk`` slack of the finish
stage moved from 59.6 to 122.2 ps between trials whose signal inputs were
equal: the grid changes the legal sites and blockages near the band, and the
clock tree of each build came out differently (+87.1 to +140.2 ps after the
tree). Every trial met the top's stage margins.

Not done: the trials ran sign-off's power and drop checks only. DRC of the
wider straps is judged in the grade's whole sign-off run (run 28).
