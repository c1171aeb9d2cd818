Trial synthesis and the bucket count
====================================

Run on 2026-12-20 at commit 7269f03 (full RTL, ``BUCKETS`` = 8), SS
libraries of all three thresholds, four threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - SLVT
   * - ``eci_slice``
     - 18,335
     - 4,018
     - 14.3%
   * - ``eci`` (slice as a black box)
     - 5,835
     - 1,613
     - 0.3%

Synthesis of copies of the RTL with 4 and 12 buckets gave 13,363 and 23,327
slice cells, about 1,250 cells a bucket. 25,000 would need about 13 buckets,
so 12, the largest allowed value, comes nearest the plan and was set in
abf6d00. With the registers kept and the later RTL, the slice synthesizes to
26,034 cells (sign-off figure ``synth_cells`` of run 07).

The top's own logic stays near 5,000 to 6,000 cells against the planned
12,000. Nothing was added to reach the plan.
