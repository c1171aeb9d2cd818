Top to GDS
==========

Runs on 2026-12-20 of the top's flow at four threads on the slice's views.

The first pass (d1a3da7) met timing (clk setup 157.0 ps, FF hold 13.6 ps
after the ECO) and routed the band with no overflow, but the router left
6,583 violations, all at the slices' south edges. The slice's abstract had
its obstructions on M1 to M6 start 0.042 um below the south pins, so no
wire could reach a pin without touching one. A trial with the obstructions
starting at the pin edge routed clean. The slice's view stage now redraws
the obstructions 0.084 um in from each edge (e9def0c), and the second pass
routed with 0 violations.

.. list-table:: Second pass, ps (setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - ``clk``
     - ``egr_clk``
   * - placement
     - 135.5 / 40.9 (SS)
   * - clock tree
     - 98.5 / 10.2
     - 303.3 / 18.8
   * - global route
     - 188.4 / 11.9
     - 169.9 / 10.5
   * - route
     - 193.1 / 10.0
     - 316.4 / 9.3
   * - final
     - 193.1 / 7.4
     - 309.5 / 15.0

The band's busiest cut used 36.8% of its M4 tracks and 28.1% of its M6
tracks. Flat ``clk`` skew over the top and all slices was 59.8 ps at SS and
48.0 ps at FF (limit 100). The flow's own IR estimate read 3.30% on VDD and
3.68% on VSS with 78.7 mW a slice, over the top's 2%.

Regions for the band stages were kept through global placement only: kept
longer, they dragged clock and repair buffers up to 560 um and gave 214 ps
of tree skew in a trial.
