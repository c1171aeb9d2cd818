850 MHz grade: hold repair sized to its shortfall
=================================================

Run 29 left both ``egr_clk`` stage-margin faults of layout B with one cause
that none of its trials touched: hold repair made after the measured stage
mended a shortfall of a few ps with delay cells of 60 to 190 ps at SS. This
run replaced that repair by a mend that takes the change of least setup cost,
traced two more faults that the smaller repair uncovered at the top, and
built layout C, on which every stage margin of both levels holds. Trials ran
on copies of 1f5485a and f934152 in build folders of their own. Layout C is
commit afb7c96, built in the working build (slice DEF ``e49ebf53...``, top
DEF ``497f09a9...``). The same commit rebuilt release 1.0.1's DEF files and
release 1.1's ECO'd top byte for byte (``check-release-defs`` and
``check-final-defs`` passed).

The mend
--------

``flow/hold_mend.tcl`` runs ahead of hold repair in each stage named by the
grade's settings. For each end under the hold margin it times every change
alone: each cell of the worst hold path that drives one load taken to the
other thresholds and drives of its function (up to 1.5 times its area, so
that a delay cell can go one size up), and each of the kit's hold buffers
(``BUFx2`` and ``HB1`` to ``HB4``, all RVT) before the end. A change counts
only if every path through it keeps the worst setup slack of its clock's
path group, so the stage's own figures do not move. Of the changes that
cover the miss, the one with the most setup left stands. If none covers it,
the one with the largest gain stands and the mend goes on, for up to three
changes, and takes them all back if they do not cover the miss. Hold repair
then runs on the ends that are left alone, with every other end within
100 ps of the margin held out of it by a false path for that call, so that
it pads no end that meets the margin. Cells that drive several loads are
left out, because slowing the buffers of a broadcast slows its far end too.

On layout B's routed slice the mend covered all 28 ends that extraction read
under the 15 ps floor with 27 buffers and one swap (``scan_in[4]``'s port
buffer from BUFx2 to BUFx4, 2.6 ps of hold for 3.7 ps of setup), in 0.8 s,
where hold repair had put in 780 buffers.

.. list-table:: Hold changes in layout C's stages
   :header-rows: 1

   * - Level, stage
     - Ends mended
     - Swaps
     - Buffers
     - Left to hold repair
   * - slice, placement (input ports)
     - 0
     - 0
     - 0
     - 296, all over the 10 ps limit
   * - slice, clock tree
     - 1,003
     - 0
     - 1,003
     - 79, over the limit
   * - slice, routing
     - 157
     - 25
     - 132
     - 0
   * - slice, ECO
     - 30
     - 4
     - 26
     - 0
   * - top, placement (input ports)
     - 85
     - 28
     - 57
     - 0
   * - top, clock tree
     - 312
     - 188
     - 124
     - 3 (``u_cfg.cfg_ready``, ``u_cfg.state[1:0]``)
   * - top, clock tree, outputs at 40 ps
     - 170
     - 47
     - 123
     - 0
   * - top, global route (outputs left out)
     - 298
     - 211
     - 90
     - 2 (``u_cfg.cfg_ready``, ``u_cfg.state[0]``)
   * - top, ECO on extraction
     - 455
     - 222
     - 233
     - 0

The slice's final netlist holds 518 HB cells against 2,613 in layout B, and
1,161 mend buffers, 1,318 cells fewer in all. The top holds 330 HB cells
against 4,791, and 627 mend buffers, 2,912 cells fewer.

Attempts
--------

The slice's fault had three attempts in run 29 and the top's one. This run
made the following, in order. Top attempts 3 to 7 were built on attempt 1's
slice.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
     - What limited it
   * - 1, slice
     - mend in the ECO stage only, limit 10 ps
     - slice margins 6 of 6 (routing ``egr_clk`` -3.4 ps), utilization
       52.01%, wire fit 16.6 ps
     - nothing in the slice, but the other stages kept the old repair
   * - 2, slice
     - mend in every stage, first version (swaps before buffers)
     - margins 6 of 6, wire fit 26.5 ps, FAIL
     - the first version took the first covering swap, often a delay cell
       in place of a port buffer
   * - 3, top on attempt 1
     - mend at global route, outputs mended at the tree stage to 40 ps on
       placement wires
     - tree stage ``egr_clk`` -121.7 ps, wire fit 17.3 ps
     - the tree-stage mend made port buffers HB3 cells, and global route's
       hold repair, to which the mend left 31 ends, padded ``scan_out[9]``
       with four hold cells (252 ps at SS)
   * - 4, top on attempt 1
     - mend in every top stage, first version
     - ``egr_clk`` -171.0 ps, wire fit 56.0 ps, FAIL
     - as 2 and 3
   * - 5, top
     - least setup cost among all changes; outputs left out of global
       route's hold repair, the ECO stage mends them on extraction
     - global route ``egr_clk`` 93.2 ps, final 194.3 ps; wire fit 25.9 ps
     - the reset broadcast (below)
   * - 6, top
     - mend limit 100 ps with the hold cells as candidates, three rounds;
       hold repair on the left ends only; swaps only on cells with one load
     - global route ``egr_clk`` 91.7 ps; wire fit 31.1 ps
     - the reset broadcast
   * - 7, top
     - the reset broadcast kept as placed in the global-route stage
     - margins 6 of 6 (tree ``egr_clk`` -17.1 ps), wire fit 26.2 ps, FAIL
       on ``u_cfg.rdata[8]`` (301.4 ps estimated, 275.3 ps extracted)
     - the west block's read-back paths, as in design review E3
   * - 8, both levels (layout C)
     - attempts 5 to 7 with the mend in every stage of both levels
     - every margin, both wire fits (21.5 and 16.8 ps), utilization 52.10%
     -

Layout C differs from attempt 7 by the mend in every stage of the slice and
in the top's placement and tree stages. The top's wire fit moved from 26.2
to 16.8 ps between them, which shows how close to its limit that figure
stays.

The reset broadcast
-------------------

With the hold cells gone, the top's worst ``egr_clk`` path after the global
route became the reset broadcast from ``u_reset.core_pipe_egr[2]`` to
``u_pipe7.core_rst_egr_n``, 800 um along the band. After the tree it kept
462.3 ps on placement wires and 490.9 ps on the global routes before any
repair, with no slew or capacitance limit broken. The stage's electrical
repair then resized its buffers from BUFx3 to BUFx6f down to BUFx2 and put a
BUFx2 slew buffer between each pair, so that it read 91.7 ps:

.. code-block:: text

   global route, after the repairs (attempt 6), SS
     40.14  667.09 ^ rebuffer1011/Y (BUFx2_ASAP7_75t_L)
     59.56  726.65 ^ load_slew7250/Y (BUFx2_ASAP7_75t_R)
     63.35  790.00 ^ rebuffer1012/Y (BUFx2_ASAP7_75t_R)
     ...
      8.88 1611.37 ^ u_pipe7.core_rst_egr_n$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
             91.19   slack (MET)

The repair reported 95 nets that meet their limits "too narrowly for what
routing may add" and 1,066 nets "into or over blocks", and layout B's
broadcast had come through it with BUFx6f cells only because placement had
sized it larger. Run 29's first trial had met the same path. The
global-route stage now holds the broadcast's 96 nets and buffers (from the
last stage of each reset pipeline through buffers and inverters to the
registers and slices it resets) under dont_touch for its repairs, and on
layout C the path keeps +501.7 ps extracted, the broadcast from
``u_reset.egr_pipe_egr[2]`` +533.1 ps.

The output ports
----------------

An output's hold budget counts from the clock arrival at the band's
registers. On attempt 3's layout, placement wires read the egress outputs'
hold up to 18 ps above extraction (``scan_out[9]``: 44.1 ps placed, about
26 ps extracted with its port buffer), and the global routes read them 20 to 30 ps
below it, because the band's nets at twice the spacing make the global
routes clock the band's registers later (run 31). The tree stage therefore
mends the outputs to 40 ps, 20 ps over the margin, on placement wires, the
global-route stage leaves them out of its hold repair, and the ECO stage
mends what extraction still finds.

Figures
-------

.. list-table:: Stage margins, ps (stage figure, final extracted figure, drift against the margin)
   :header-rows: 1

   * - Level, stage, clock
     - Margin
     - Layout B (run 28)
     - Layout C
   * - slice, placement, ``clk``
     - 90
     - 90.4, 78.6, -11.8
     - 90.4, 74.2, -16.2
   * - slice, placement, ``egr_clk``
     - 90
     - 387.1, 326.7, -60.4
     - 387.1, 361.2, -25.9
   * - slice, tree, ``clk``
     - 60
     - 86.1, 78.6, -7.5
     - 86.2, 74.2, -12.0
   * - slice, tree, ``egr_clk``
     - 60
     - 363.1, 326.7, -36.4
     - 363.0, 361.2, -1.8
   * - slice, routing, ``clk``
     - 25
     - 77.5, 78.6, +1.1
     - 76.3, 74.2, -2.1
   * - slice, routing, ``egr_clk``
     - 25
     - 365.0, 326.7, -38.3 (fault)
     - 366.0, 361.2, -4.8
   * - top, placement, ``clk``
     - 90
     - 139.5, 87.2, -52.3
     - 172.3, 137.3, -35.0
   * - top, placement, ``egr_clk``
     - 90
     - 348.4, 269.0, -79.4
     - 351.0, 335.1, -15.9
   * - top, tree, ``clk``
     - 60
     - 118.4, 87.2, -31.2
     - 112.7, 137.3, +24.6
   * - top, tree, ``egr_clk``
     - 60
     - 362.3, 269.0, -93.3 (fault)
     - 298.4, 335.1, +36.7
   * - top, routing, ``clk``
     - 25
     - 108.0, 87.2, -20.8
     - 129.4, 137.3, +7.9
   * - top, routing, ``egr_clk``
     - 25
     - 293.5, 269.0, -24.5
     - 349.7, 335.1, -14.6

.. list-table:: Other figures of the flow's own checks
   :header-rows: 1

   * - Figure
     - Layout B (run 28)
     - Layout C
   * - slice utilization, SLVT
     - 52.31%, 24.4%
     - 52.10%, 25.0%
   * - wire fit, slice and top
     - 17.0, 21.4 ps
     - 21.5, 16.8 ps
   * - flat timing, setup at SS, hold at SS and FF
     - +76.8, -, +17.0 ps
     - +74.5, +29.0, +3.9 ps
   * - flat ``clk`` skew at SS and FF
     - 56.6, 45.4 ps
     - 76.5, 62.8 ps

Flat hold at FF fell from 17.0 to 3.9 ps and flat skew rose by about 20 ps,
both inside their limits. Before, hold repair left most ends well above its
margin, and flat timing kept that excess. A flat session at FF on layout C
gave the least hold to two input ports of the top: ``scan_in[42]`` into the
egress reset synchronizer's scan input in ``u_reset`` (3.9 ps) and
``cfg_data[7]`` into ``u_cfg.wdata[7]`` (4.0 ps), both mended to the top's
20 ps margin, which flat timing reads about 16 ps lower because the top's
registers are clocked later there than on the slices' views (design review
P3 measured 8.8 to 14 ps on ``cfg_data``).

What was not done
-----------------

The mend was not tried with a setup allowance below each clock's worst
slack, which would have let it cover the three ``u_cfg`` ends that went to
hold repair. The reset broadcast's nets are kept only in the global-route
stage; the ECO stage's electrical repair may still act on them. Sign-off's
figures of layout C are in the next sections of the grade's chapter and in
``runs/signoff.csv``.
