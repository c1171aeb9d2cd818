Wire rc refits and stage margins
================================

Runs on 2026-12-20 between 22:30 and 23:25. Each layout was built from a
copy of the working tree in its own folder, at four threads; a slice takes
about two minutes and the top one.

On the frozen layouts the first fit (run 08) read 47.5 and 49.7 ps against
25 ps, and seven of the twelve stage drifts exceeded the margins of 60, 30
and 15 ps (run 10). Three changes were tried against each.

Fits
----

Fit 2 refitted one table for both levels on the frozen slice and on the top
with the new M7 grid (run 12). Its best scales met 25.7 ps on those layouts.
Fit 3 gave each level a table of its own, fitted on two layouts at once (the
layouts of fit 2 and those built with it), so that it could not follow the
detours of one layout. It met 24.9 ps on the slice and 36.3 ps on the top.

.. list-table:: Worst difference on the 1,000 worst endpoints on layouts built with each fit (ps)
   :header-rows: 1

   * - Fit
     - Margins
     - Slice
     - Top
     - Routed slice
   * - 1 (run 08)
     - 60, 30, 15
     - 47.5
     - 49.7
     - 52.13%
   * - 2
     - 90, 60, 25
     - 53.1
     - 104.4
     - 52.87%
   * - 3
     - 90, 60, 25
     - 51.1
     - 53.1
     - not measured
   * - 1 (run 08)
     - 90, 60, 25
     - 19.9
     - 26.0
     - 52.06%

The paths at the head of the lists show why a per-layer table does not carry
over. On the slice they are the pacers' bucket loops: in one round of fit 2,
lanes 0 and 2 were 25 ps optimistic and lane 3 24 ps pessimistic on the same
logic. On the top, fit 2's worst endpoint is the egress reset pipeline to
``u_pipe7``, twelve buffers along the band:

.. code-block:: text

   global route   net1127  11.7 fF  ...  net1134  10.0 fF   slack 363.8 ps
   extracted      net1127  15.4 fF  ...  net1134  13.6 fF   slack 259.4 ps

Every net of it extracts about 30% higher than the estimate, because the
band's tracks are about 75% used and each wire has neighbours over its whole
length. Fit 3 met the slice's two layouts but not the layout built with it.
The flow keeps fit 1, which on this flow's layouts leaves one top endpoint
over the limit (``u_cfg.rdata[9]``, +26.0 ps) and meets it on the slice.

Margins
-------

Margins of 90, 60 and 25 ps were derived from the drifts of the first full
pass (the macros' clock advance at placement, the tree's wires and the ECO's
port buffers, and the fit's bound at routing). With fit 2 every drift stayed
inside them, but the routed slice grew from 7,376 to 7,481 um2 of cells
(52.87%) from the same synthesized netlist: 651 more logic cells after
repair's restructuring, 239 more hold cells and 59 more clock cells. A
third set of 120, 90 and 50 ps, from the largest drift of any build, left the
top's placement and tree stages below their own margins (78.4 and 88.8 ps on
``clk``).

With fit 1 and 90, 60 and 25 ps, ``make check-margins``:

.. code-block:: text

   slice  placement   egr_clk     90.0    429.0    285.2   -143.8  FAIL: loss over the margin
   slice  routing     egr_clk     25.0    311.7    285.2    -26.5  FAIL: loss over the margin
   margins: failed, 2 faults

The slice's worst ``egr_clk`` path at the end runs from ``ack_valid[3]``
through the ECO's port buffer (16.7 fF at a slew of 137 ps) to the FIFO's
write register, which sits far from its pin. The ten other drifts, all on
``clk`` and the top, are inside their margins. Timing closes with room on
this flow: slice ``clk`` +63.5 ps, top +162.6 ps at SS after the finish stage.

A later trial (00:55) held each lane's acknowledgment port registers in a
strip under its pins, as the plan places them, with fit 1 and the same
margins. The slice's routing drift on ``egr_clk`` fell to -2.0 ps, but its
placement drift stayed at -124.9 ps, since the hold buffers and the clock
skew on those input paths arrive only with the tree. The top's ``egr_clk``
then lost 124.5 ps from placement and 76.0 ps from its tree, and the routed
slice grew to 52.69%, so the strips were not kept.

Not run: the fit check on fit 3's layouts with fit 1's margins.
