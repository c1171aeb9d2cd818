First slice placement
=====================

Run on 2026-12-20 at commit 44d173f (8 buckets), four threads, on the
synthesized slice of run 01.

The planned outline of 100 x 136 um left the placed slice at about 45% of
standard cells and macros over the core, because the slice is smaller than
the 25,000 cells that the plan assumed. The outline was cut to 100 x 118 um
for this run, which placed at 49.9%.

.. list-table:: Placed timing, SS, ideal clocks, scan flops, 5% OCV
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``clk`` worst (bucket update, tokens to tokens, 34 cells)
     - +84.4
   * - ``egr_clk`` worst
     - +396.0
   * - count loop (macro read to result register)
     - +385.5
   * - throttle read to bucket
     - +91.4
   * - delay loop (macro read to new average)
     - +238.8

A trial global route showed 120% demand at the pin edge of lane 2's count
macro, from wires of the outer lanes that cross the macro stacks where only
M5 and M6 are free; 2% of the die was over 100%. The 12-bucket netlist
brought the outline back to 101 x 142.6 um (run 05), which removed that hot
spot.

The floorplan check was seen to fail on a copy with one macro moved 10 um
and on a copy with one request pin moved to the south edge.
