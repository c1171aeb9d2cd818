Stage drift causes and the top's wire fit
=========================================

Runs on 2026-12-21 between 01:25 and 03:45, each layout built from a copy of
the working tree in a folder of its own at four threads, then three builds of
the committed flow in the project's build folder. A slice took about two and a
half minutes and a top one and a half. Run 16 had left two of the slice's
``egr_clk`` stage drifts over their margins and the top's wire fit at 26.0 ps.

Slice
-----

On run 16's layout the worst ``egr_clk`` path at the end ran from
``ack_valid[3]`` through a port buffer that the ECO stage had put back, two
hold cells and 16.7 fF of wire to a FIFO write register 65 to 90 um from its
pin. The trials took its three causes away one at a time and measured the
drifts, the clock slack and the routed utilization:

.. list-table:: Slice trials, drift after placement and after the tree at SS (ps)
   :header-rows: 1

   * - Trial
     - Change
     - ``egr_clk`` after placement
     - ``egr_clk`` after the tree
     - ``clk`` at the end
     - Utilization
   * - run 16
     - none
     - -143.8
     - -45.2
     - 63.5
     - 52.06%
   * - a
     - port nets dont-touch, FIFO port registers above their pins
     - -135.8
     - -63.6
     - 67.4
     - not read
   * - b
     - a, and input hold repaired at placement (25 ps allowance)
     - -102.0
     - -51.2
     - 51.2
     - not read
   * - c
     - b with a 35 ps allowance
     - -61.4
     - -38.7
     - 43.8
     - not read
   * - d
     - c, and no resizing for area at the routing stage
     - -61.7
     - -39.0
     - 96.1
     - 52.69%
   * - 5
     - d without the FIFO port registers held
     - -48.5
     - -26.3
     - 84.3
     - 52.27%
   * - 6
     - d with each lane's whole FIFO in a region above its pins
     - -41.4
     - -21.7
     - 85.4
     - 53.21%
   * - 15
     - d, and no logic rebuilt by setup repair at placement and the tree
     - -60.9
     - +27.8
     - 79.2
     - 52.26%

In trial c the ``clk`` slack fell from 111 ps after the tree to 40 ps at the
routing stage on the same pacer path, whose cells the routing stage's setup
repair had swapped from LVT to RVT and sized down for area while the path
still met its margin. With that resizing off (trial d) the path keeps its
slack. Trial 5 without the held registers routed at 52.27% but lost 43.5 ps
on ``egr_clk`` after routing, on a long port wire that the ECO's hold repair
lengthened. In trial 15 the setup repair's rebuilt logic, which in trial 12
had added 2.2% of cell area in one step at placement, is off, and the slice
routes at 52.26% with every drift inside its margin. Trials 2, 3, 4, 7 to 14
varied the allowance (30, 25), the removal of buffers, the routing stage's
resizing and which port registers are held. Their utilization ran from 52.10%
to 53.13%, mostly through the rebuilt logic, and none of them was kept.

Top
---

With the new slice views the top's wire fit read 41.8 ps on one endpoint,
``u_cfg.rdata[7]``. The global route and extraction of its path differ on
three nets of the read-back multiplexer in the upper west block:

.. code-block:: text

   net        driver     estimated   extracted   routed
   _04260_    _09048_    10.1 fF     11.2 fF
   _04286_    _09074_     9.6 fF     11.7 fF
   _04331_    _09119_     3.8 fF      5.2 fF     M2 M4 M5 M6 M7, 8.6 um on M7

The detailed route took these nets up through via stacks where the global
route kept them low, because the west block's upper part was packed. One free
site on each side of every west-block cell (trial A) brought the fit to
19.2 ps. A routing obstruction on M7 over the west block (trial B) left it at
38.4 ps and was not kept. The first build with the spread gave 21.5 ps, and
flat timing then failed at FF (-2.8 ps, ``cfg_data[18]`` to
``u_cfg.wdata[18]``) because the top's own hold at FF had come out at 6.0 ps
against its 20 ps margin. The ECO stage now repairs the routed top below a
20 ps hold floor, and each top stage repairs setup to its own margin.

Builds of the committed flow
----------------------------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Slice fit
     - Top fit
     - Margins
     - Flat FF hold
     - Slice utilization
   * - 1
     - 06667db
     - 10.8
     - 41.8
     - pass
     - -2.8
     - 52.26%
   * - 2
     - west block spread
     - 10.8
     - 21.5
     - pass
     - +15.6
     - 52.26%
   * - 3
     - 28e39b0
     - 10.8
     - 14.8
     - pass (top placement 177.0 ps against 90)
     - +12.7
     - 52.26%

Build 2's top placement kept only 91.2 ps against its 90 ps margin, because
the top's stages repaired setup to 0; build 3 repairs each to its margin.
Build 3 gave flat skew of 58.1 ps at SS and 48.1 ps at FF, the top ECO stage
found 17.5 ps of hold and repaired it, and the slice's ECO stage inserted no
port buffer. A whole sign-off run of build 3's slice passed every check but
``record``, whose wire length had moved 3% from run 16's record, and gave
63.05 mW for the top's power settings. The top was not signed off on these
builds. The bench and mutant work of run 17 ran beside them.
