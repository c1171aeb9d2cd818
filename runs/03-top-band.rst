Band sizing on the provisional slice view
=========================================

Run on 2026-12-20, before the slice had views, with a stand-in abstract of
the slice (100 x 136 um) and a reduced west block. Four threads.

The band was sized at 10.8 um from its wire count (Top floorplan, section Band height).
Global routing with every layer held to 75% of its tracks gave no overflow
on any layer. At the busiest cut, west of ``u_slice0``, M4 used 61 of 247
tracks and M6 44 of 185.

Placed setup was -91 ps on one path, the reset wire from the west block to
the last band stage, about 850 um in one cycle; it met after the
global-route estimate. The same path stayed positive on the real netlist
(run 06). The tightest routing spot was the slices' south pin row, at 97% of
what the router can fill.
