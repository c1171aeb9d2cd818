Top grid over the slices' middles
=================================

Runs on 2026-12-20 between 22:40 and 23:00, on the slice of 82e1281.

The top's drop was 2.19% on VDD and 2.10% on VSS (run 11), against its
share of 2%. The voltage report of that run puts one node on each slice,
and the branch currents show where a slice's current enters the grid: at
the middle of each of its 27 M6 supply pins, from where it runs along the
0.288 um pin to the nearest M7 strap of its net. The slices' drop followed
that distance:

.. list-table:: VDD at the slices, run 11 (M7 at 5.4 um)
   :header-rows: 1

   * - Slice
     - Middle to nearest VDD strap (um)
     - Drop (mV)
   * - ``u_slice2``
     - 0.05
     - 7.9
   * - ``u_slice0``
     - 1.7
     - 11.8
   * - ``u_slice5``
     - 2.5
     - 15.3

The VSS strap of ``u_slice5`` lay 0.16 um from its middle, and that slice had
the lowest VSS drop (5.8 mV). The M7 pitch of 5.4 um does not divide the
slice pitch of 107.136 um, so every slice sat differently on the grid. M7 now
runs at 5.952 um, 18 pitches to a slice pitch, as VSS and VDD pairs 0.5 um
apart, and the grid stage offsets them so that a pair straddles the middle of
every slice (each net's strap 0.52 um from it). The first offset was taken to
the strap's edge and left the pair 0.27 um off; pdngen takes the offset to the
strap's centre line.

``signoff run signoff/eci.toml --only power,ir,grid,slack,routing`` on the top
rebuilt with it:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 78 s
   PASS  slack        36 of 36 items passed, 88 s
   FAIL  ir           2 of 3 items passed, 1817 s
           fail pending/drop/*: nothing fails under the pending row eci:ir:drop/*: remove the row

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst slice, VDD
   * - M7 at 5.4 um (run 11)
     - 2.19%
     - 2.10%
     - 15.3 mV
   * - M7 pairs at 5.952 um
     - 1.91%
     - 1.80%
     - 13.4 mV

The drop now follows the M9 straps, which stand 43.2 um apart and so sit
differently on each slice: odd slices are farther from a VDD strap and nearer
a VSS one. That is left as it is, with 0.09 points in hand on VDD. The flow's
own estimate of the drop does not show this, because it spreads a slice's
current over its pins (1.28% on this grid), so it cannot stand in for the
sign-off figure. The run took the slice power from the configuration
(62.95 mW a slice).
