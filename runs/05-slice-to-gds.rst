Slice to GDS
============

Runs on 2026-12-20 of ``make slice`` at four threads, 12 buckets. The first
full pass (d9e6201) and the pass after the pin, clock and outline fixes
(e9def0c).

.. list-table:: Worst slack by stage, ps (setup at SS, hold at FF), first pass
   :header-rows: 1

   * - Stage
     - Margin
     - ``clk`` setup / hold
     - ``egr_clk`` setup / hold
   * - placement (ideal clocks)
     - 60
     - 115.9 / -
     - 347.6 / -
   * - clock tree
     - 30
     - 87.6 / 10.0
     - 319.9 / 10.1
   * - global route
     - 15
     - 36.3 / 10.5
     - 332.2 / 10.5
   * - extracted (finish)
     -
     - 70.7 / 8.3
     - 336.4 / 11.0

Global route had no overflow, the router left 0 violations after fill, and
the routed utilization was 51.4%.

Three faults were found and fixed on the way: 118 slew failures on the
``scan_en`` tree (repaired with ``scan_en`` released from its case
analysis during layout), 9 ports without a buffer, and clock slew up to
234 ps where eight macros hung on the clock root. Mirrored 128x64 macros
left 761 router faults at their pins and route clean unmirrored.

The macros' clock lead was uneven, 28 to 100 ps against the planned 60. The
second pass hangs the ten macros on a small tree of their own and chooses
its feed near 60 ps: 52.0 to 67.5 ps measured. Hold inside the slice is now
repaired to 15 ps, so that flat timing at the top keeps a margin; hold
cells rose from 779 to about 2,300, and the outline grew from 524 to 528
rows to keep the routed slice at 52%.

.. list-table:: Second pass, ps
   :header-rows: 1

   * - Stage
     - ``clk`` setup / FF hold
   * - placement
     - 92.6 / -
   * - clock tree
     - 71.5 / 15 or more
   * - route
     - 36.6 / 15 or more
   * - final
     - 47.0 / 16.9

The routed utilization of the second pass is 51.58%. Layouts at four
threads are not exactly repeatable: hold cells varied by about 80 between
runs, so utilization can move about 0.2 points on the frozen outline.
