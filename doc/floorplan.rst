Slice floorplan
===============

The slice ``eci_slice`` is laid out as four lane columns, west to east in
the order of the lanes' ports. Each lane's request and grant logic sits at
the north end of its column, under its pins, and its acknowledgment FIFO at
the south end. The lane's throttle and count macros are stacked in the
column with their pins facing the lane's logic. The two delay macros stand
back to back on the middle line below the stacks of lanes 1 and 2, with the
delay unit around them, so no horizontal cut through the slice crosses more
than four macros. The pins that face the top's band (flag, broadcast, bus,
resets, scan and both clocks) take the middle of the south edge. The top
level is described in :doc:`top_floorplan`.

Outline
-------

The outline is derived from the synthesized netlist. Utilization counts
standard cells, taps and macros over the core, and must be 52% on the routed
slice. The placed slice is held to that figure together with the growth that
the later stages add.

.. list-table:: Area
   :header-rows: 1

   * - Item
     - Area (um2)
     - Basis
   * - Standard cells, synthesized
     - 2,630.8
     - 18,335 cells, 4,018 registers
   * - Scan flops in place of plain flops
     - 292.9
     - 4,018 flops, 0.0729 um2 more each
   * - Taps and end caps
     - 64.8
     - 2,223 cells
   * - Placement repair
     - 281.5
     - buffers and sizing of the timing-driven placement and repair
   * - Standard cells, placed
     - 3,270
     - placed run
   * - Growth after placement
     - 262
     - 8%: clock tree, hold buffers, repair after the tree
   * - Macros
     - 2,621.7
     - 6 x 8.36 x 33.6 um and 4 x 8.36 x 28.0 um
   * - Core at 52%
     - 11,830
     - (3,270 x 1.08 + 2,621.7) / 0.52

The plan's first estimate of 100 by 136 um assumed 25,000 cells and 15% of
growth. The synthesized slice is smaller, and grows more. Registers are 22%
of its cells, so the scan flops alone add 11%, and placement brings the
growth to 24% before the clock tree. The outline keeps the width of four
lane columns and takes its height from the core area above. The outline is
frozen from the routed first pass, which replaces the 8% estimate by a
measured figure.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 101.088 by 119.070 um
   * - Core
     - 0.54 um inside the die on every side, 100.008 by 117.990 um
   * - Rows
     - 437 rows of 1,852 sites (0.054 by 0.270 um)
   * - Lane column
     - 463 sites, 25.002 um
   * - Utilization, placed run
     - 49.9%, expected 52.1% once routed

Every corner of the die and the core lies on the placement grid. The die
width is a multiple of 0.432 um, so the slice's M5 pins stay on the top's
tracks wherever the top places it.

Macros
------

Macro pins all lie on one vertical edge (M4), on the west side in the R0
orientation. Lanes 0 and 1 stand at the west side of their column, mirrored
(MY), so their pins face east into the column. Lanes 2 and 3 stand at the
east side of their column in R0, so their pins face west. Lanes 0 and 3 are
flush with the core's west and east edges. The script finds each macro by
its master and the table and lane in its instance name.

.. list-table:: Macro placement, placed run (um)
   :header-rows: 1

   * - Table
     - Lane
     - x
     - y
     - Orientation
     - Pins face
   * - throttle, count
     - 0
     - 0.540
     - 77.760, 43.200
     - MY
     - east
   * - throttle, count
     - 1
     - 25.542
     - 77.760, 43.200
     - MY
     - east
   * - throttle, count
     - 2
     - 67.186
     - 77.760, 43.200
     - R0
     - west
   * - throttle, count
     - 3
     - 92.188
     - 77.760, 43.200
     - R0
     - west
   * - delay bank 0
     -
     - 42.184
     - 4.320
     - R0
     - west
   * - delay bank 1
     -
     - 50.544
     - 4.320
     - MY
     - east

The stacks are placed from the top of the core down: a strip of 12 um for
request and grant logic, the throttle macro, a gap of 0.96 um, the count
macro, a gap of 5.28 um that carries the lanes' wires past the delay pair,
and the delay pair. Each y origin is a multiple of 2.16 um, the common
multiple of the row height and the M4 pitch, so the macros' M4 pins lie on
the tracks. Macros are on the manufacturing grid and fixed.

.. list-table:: Keep-outs
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - Row halo around each macro
     - 0.54 um
     - no cell touches a macro edge
   * - Rows beside an inner macro
     - 15.56 um or more
     - rows narrower than 14 um get no taps
   * - Pin edge channel
     - 3.24 um, soft blockage over the macro's height
     - room for hold buffers at the macro inputs
   * - Tap distance
     - 25 um
     - from the kit set-up

The channel is sized for five BUFx2 cells (0.0729 um2) on each of the 144
inputs of a 128x64 macro at 70% density: 75 um2 over 33.6 um, or 2.2 um. A
soft blockage keeps global placement out of it and leaves it to the
legalizer and to hold repair. All 1,432 macro inputs at five buffers each
would take 522 um2, 4.4 points of utilization, which the 8% of growth does
not cover. The clock plan below keeps that number small.

Macro clocks
------------

The macros' clock pins are reached about 60 ps ahead of the flops that drive
their inputs, because macro inputs need about 50 ps of hold at every corner
and the read paths can afford it (the count loop has 385 ps of slack on the
placed slice). The tree builder puts macros on a tree of their own, so the
clock tree stage disconnects the ``rclk`` and ``wclk`` pins before the tree is
built, builds the register tree, and then connects the macro clock pins to a
node of the register tree about 60 ps above its leaves.

Power
-----

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     - 0
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.120
     - 5.4
     - 0.300
   * - M6
     - horizontal straps and supply pins, VDD and VSS 0.096 um apart
     - 0.288
     - 5.4
     - 0.513

The rails join M5 through stacked vias, and M5 joins M6 through via arrays
with a cut pitch of 0.078 um, which leaves 54 nm between cuts. The default
arrays leave the minimum of 34 nm, and on this kit such arrays of the upper
vias break the deck's via spacing. The supply pins are the M6 straps, and the top joins
them from M7. Each macro joins the M5 straps that cross it from its own M4
rails. Every supply pin must be on its net and each net must pass the grid
check, or the stage stops.

Pins
----

.. list-table:: Pin placement
   :header-rows: 1

   * - Edge
     - Ports
     - x range
   * - north
     - ``req_valid``, ``req_data``, ``req_ready``, ``gnt_valid``,
       ``gnt_pace``, ``gnt_dest``, ``gnt_stamp`` of lane k
     - column of lane k, 0.5 um in from its sides
   * - south
     - ``ack_valid``, ``ack_data``, ``ack_ready`` of lane k
     - column of lane k outside the middle stretch
   * - south
     - ``flag_*``, ``cast_*``, ``bus_*``, the four resets, ``scan_en``,
       ``scan_in``, ``scan_out``
     - middle stretch, 24 um wide
   * - south
     - ``clk``, ``egr_clk``
     - 0.48 um west and east of the middle line

Pins are on M5. Signals route on M2 to M6 (M1 only within cells), the clock
tree on M4 to M6, and no signal or supply shape of the slice lies above M6.

Scan
----

Plain flops are replaced by scan flops (SDFH) after the floorplan. The
chains are stitched by location after a first global placement: the flops of
each clock are split by x into as many chains as the clock has, and each
chain snakes through bands of 5.4 um from the south edge. A synchronizer's
first stage (``stage1`` of ``eci_sync``) is always followed in its chain by
its own second stage, so its output reaches no other flop and no port, and
no chain ends on it.

.. list-table:: Chains, placed run
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops
   * - 0 to 3
     - ``clk``
     - ``scan_in[0]`` to ``scan_out[0]`` ... ``scan_in[3]`` to ``scan_out[3]``
     - 691, 692, 691, 692
   * - 4
     - ``egr_clk``
     - ``scan_in[4]`` to ``scan_out[4]``
     - 1,252

Placed timing
-------------

Setup is timed at SS with ideal clocks, scan flops and clock gates in place,
5% OCV on cells and nets, 10% on the macros, and the setup uncertainty of
each clock. Slack is within the target when it is no worse than 5% of the
period below zero (-62 ps on ``clk``, -67 ps on ``egr_clk``). The placed run
below is the netlist of 18,335 cells on this outline.

.. list-table:: Placed run
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Note
   * - ``clk``, worst
     - 84.4
     - bucket update in the pacer, 34 cells, token add, compare, select
   * - ``clk``, total negative slack
     - 0
     -
   * - ``egr_clk``, worst
     - 396.0
     - ``ack_ready`` register to its port
   * - Count loop
     - 385.5
     - macro read (239.8 ps), byte select, bypass, add, ``res1_count``
   * - Throttle read
     - 91.4
     - macro read, nibble select, bypass, bucket select, compare, token
       update
   * - Delay loop
     - 238.8
     - macro read, slot select, bypass, carry-save update,
       ``result_average``

The trial global route of the placed slice finds it routable: the most
crowded gcell asks for 120% of its easy capacity, 2% of the die asks for
over 100%, and 75 tracks in all are over 115%. The crowding lies over and
beside the stacks, where only M5 and M6 cross a macro, and comes from the
wires between the outer lanes and the shared logic in the middle.

Checks
------

Each stage stops on a fault: a warning while the constraints are read (such
as a pattern that matches nothing), an unconstrained endpoint, unclocked
register or loop found by the constraint check, a macro off the grid,
outside the core or overlapping another, a supply pin off its net or a grid
shape that is not joined, and an illegal placement.

The floorplan check reads the placed DEF and the flow's settings and fails
on any of these:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Utilization
     - placed figure plus 8% growth within 2 points of 52%
   * - Macros
     - ten, fixed, on the manufacturing grid, inside the core, no overlap,
       0 or at least 14 um of rows beside each, at most four across any
       horizontal cut
   * - Orientation
     - pin edge toward the lane's column, delay pins away from the middle;
       count and throttle of a lane stacked alike, throttle on top
   * - Keep-outs
     - no cell within a macro's row halo, a soft blockage over each pin
       edge channel
   * - Pins
     - each port on its edge and in its lane's column, clocks within 2 um
       of the middle, supply pins on M6
   * - Chains
     - five, traced from ``scan_in`` to ``scan_out``, each flop of the
       chain's clock, every scan flop in exactly one chain, no chain ending
       on a first stage
   * - Layers
     - signal and clock layers within M1 to M6, no supply wire above M6
