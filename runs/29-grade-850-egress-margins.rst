850 MHz grade: the egr_clk stage margins
========================================

Run 28 left two stage-margin faults on ``egr_clk``: the slice's routing stage
(365.0 ps, then 326.7 ps extracted, 38.3 ps lost against a 25 ps margin) and
the top's clock-tree stage (362.3 ps, then 269.0 ps, 93.3 ps lost against
60 ps). This run traced both on layout B and tried one change in the slice on
copies of commits 2192880, 8c58c19 and 1ce1a62 in build folders of their
own. No change was kept.

Causes
------

In the slice, the routing stage repairs hold at FF to its 15 ps margin and
stops there (15.0 ps on both clocks). Extraction in the ECO stage reads
14.0 ps on ``clk`` and 13.9 ps on ``egr_clk``, 1.0 and 1.1 ps under the
15 ps floor, so the ECO stage repairs hold. On ``scan_in[4]``, whose shortfall
was 1.1 ps, that repair made the port buffer an HB1xp67 and added an HB3xp67,
and the path to the first flop of the egress chain lost 38.3 ps of setup at
SS. It is the slice's worst ``egr_clk`` path after extraction.

At the top, the global-route stage added 2,851 hold cells and 1,015 slew
buffers and resized 830 cells. Three of the hold cells went between
``u_slice6/scan_out[4]`` and ``scan_out[34]``:

.. code-block:: text

   hold at FF, extracted, final layout
     148.31  276.86 ^ u_slice6/scan_out[4] (eci_slice)
      32.40  309.26 ^ hold6629/Y (HB4xp67_ASAP7_75t_R)
      13.25  322.51 ^ hold7528/Y (HB1xp67_ASAP7_75t_R)
      18.87  341.38 ^ hold8409/Y (HB2xp67_ASAP7_75t_R)
      18.92  360.30 ^ output5111/Y (BUFx2_ASAP7_75t_R)
              91.63   slack (MET)

The three cells add 64.5 ps at FF and 189.3 ps at SS. Without them the
extracted hold slack would be about 27 ps, over the 20 ps margin. After the
tree the path read 34.9 ps of hold on placement wires, and on global routes
before the repair 14.8 to 17.4 ps, so the repair acted on the global-route
estimate, which reads this path about 10 ps tighter than extraction. The
path's setup slack fell from over 362 ps to 269.0 ps, the top's worst
``egr_clk`` figure after extraction.

Trial: slice hold margin of 18 ps
---------------------------------

The slice's grade settings took ``hold_margin 18`` for the tree and routing
stages, with the ECO stage's floor left at 15 ps, so that the extraction's
1 ps step stays above the floor. Both levels were then rebuilt.

.. list-table:: Slice
   :header-rows: 1

   * - Figure
     - Run 28 (layout B)
     - Hold margin 18 ps
   * - Hold at FF, routing stage, ``clk`` and ``egr_clk``
     - 15.0, 15.0 ps
     - 18.0, 18.2 ps
   * - Hold at FF, extracted
     - 14.0, 13.9 ps (ECO stage repairs)
     - 16.0, 15.8 ps (ECO stage changes nothing)
   * - ``clk`` setup, extracted
     - +78.6 ps
     - +80.2 ps
   * - ``egr_clk`` routing stage and extracted
     - 365.0, 326.7 ps
     - 305.2, 322.1 ps
   * - Stage margins
     - 5 of 6
     - 6 of 6
   * - Utilization, SLVT
     - 52.31%, 24.4%
     - 52.19%, 24.6%
   * - Wire fit, 1,000 worst endpoints
     - 17.0 ps, pass
     - 28.5 ps, FAIL

.. list-table:: Top on that slice
   :header-rows: 1

   * - Figure
     - Run 28 (layout B)
     - Hold margin 18 ps in the slice
   * - ``clk`` setup, extracted
     - +87.2 ps
     - +111.1 ps
   * - ``egr_clk`` after placement, tree, global route; extracted
     - 348.4, 362.3, 293.5; 269.0 ps
     - 376.6, 345.1, 188.0; 268.2 ps
   * - Stage margins
     - 5 of 6 (tree on ``egr_clk``)
     - 4 of 6 (placement and tree on ``egr_clk``)
   * - Flat timing, setup at SS and hold at FF
     - +76.8, +17.0 ps
     - +80.2, +15.7 ps
   * - Flat ``clk`` skew at SS
     - 56.6 ps
     - 60.8 ps
   * - Wire fit
     - 21.4 ps, pass
     - 27.0 ps, FAIL

The slice's fault closed, but both wire fits failed, so the change was not
kept. At the top the worst ``egr_clk``
path became the reset broadcast from ``u_reset.egr_pipe_egr[2]`` to
``u_pipe7.egr_rst_egr_n``, 800 um along the band. After the tree it kept
598.3 ps on placement wires. The global-route stage changed 6 of its 10
buffers to BUFx2 (from BUFx12f, BUFx4f and BUFx3, most of them SLVT) and
added seven slew buffers, so the path read 188.0 ps on global
routes and 268.2 ps extracted. Which of that stage's repairs made the smaller
cells was not separated.

Trial: routing stage alone at 18 ps
-----------------------------------

A second copy changed only the routing stage's hold repair, to 18 ps, and
left the tree stage at 15 ps, so that placement and the tree stayed as in
layout B. The routing stage read 18.0 ps on both clocks, but extraction read
14.5 ps on ``clk`` and 13.5 ps on ``egr_clk``, 3.5 and 4.5 ps lower, so the
ECO stage repaired hold again and the routing stage's ``egr_clk`` figure lost
44.5 ps (365.0 to 320.5 ps). The slice's wire fit passed (16.4 ps) and its
utilization came to 52.46%. The step from the routing stage's estimate to
extraction is 1 to 4.5 ps from one layout to the next, so a larger routing
margin does not keep the ECO stage idle, and the change was not kept. The top
was not built on this slice.

Trial: the ECO stage mends only what misses
-------------------------------------------

In layout B the ECO stage found 28 endpoints under its 15 ps floor and
inserted 780 hold buffers and resized 120 cells, because hold repair also
pads endpoints that meet the margin narrowly. A third copy gave the ECO
stage's hold repair the router's own option that keeps nothing in hand at
endpoints that meet the margin (tools/README.rst names it), so that only the
28 endpoints were mended, and left every earlier stage as in layout B. The repair then inserted
28 hold buffers and resized one cell, hold came to 15.1 ps on both clocks,
``clk`` setup stayed at +78.6 ps, the slice's utilization fell to 52.01% and
its wire fit stayed at 17.0 ps. ``scan_in[4]`` was one of the 28, and its
port buffer again became an HB1xp67 (73.8 ps at SS) followed by an HB3xp67
(105.9 ps at SS), so the routing stage's ``egr_clk`` figure still lost
38.4 ps and the fault stayed. The top was not built on this slice.

What follows
------------

Both faults come from repairs after the stage that add delay to ``egr_clk``
paths with 270 ps or more of setup slack: hold repair on scan ports, and, at
the top, the global-route stage's repairs on the long reset broadcast. In the
slice, three attempts left the fault open with both wire fits passing, at
-38.3 ps against the 25 ps margin: the hold cells that extraction calls for
on ``scan_in[4]`` after routing cost more setup at SS than the margin, and
the step from the
routing stage's hold estimate to extraction (1 to 4.5 ps) decides whether
that cell is needed. Closing it needs the egress scan ports' hold delay in
place before the routing stage is measured, and at the top the output ports'
hold judged before the tree stage's figure is taken.
