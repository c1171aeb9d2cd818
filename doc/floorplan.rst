Slice floorplan
===============

The slice ``eci_slice`` is laid out as four lane columns, west to east in
the order of the lanes' ports. Each lane's request and grant logic sits at
the north end of its column, under its pins, and its acknowledgment FIFO at
the south end. The lane's throttle and count macros are stacked in the
column with their pins facing the lane's logic. The two delay macros stand
back to back on the middle line, the west one below the stack of lane 1,
with the delay unit around them, so no horizontal cut through the slice crosses more
than four macros. The pins that face the top's band (flag, broadcast, bus,
resets, scan and both clocks) take the middle of the south edge. The top
level is described in :doc:`top_floorplan`.

Outline
-------

The outline is derived from the synthesized netlist. Utilization counts
standard cells, taps and macros over the core, and must be 52% on the routed
slice. The core area follows from the synthesized standard-cell area
:math:`A_s`, the growth :math:`g` measured from synthesis to the routed slice,
the macro area :math:`A_m` and the share of the core :math:`t` that the taps
and end caps take:

.. math::

   A_{core} = \frac{A_s (1 + g) + A_m}{0.52 - t}

The width stays that of four lane columns (100.008 um), and the height is
:math:`A_{core}` over the width, rounded up to whole rows of 0.27 um. The
growth covers the scan flops, placement repair, the clock tree, hold buffers
and the repair after the tree. It is measured on each routed run and carried
into the next outline.

.. list-table:: Area, routed runs
   :header-rows: 1

   * - Item
     - ``BUCKETS`` = 8
     - ``BUCKETS`` = 12
   * - Cells and registers, synthesized
     - 18,335 and 4,018
     - 26,044 and 4,900
   * - :math:`A_s`, standard cells, synthesized
     - 2,630.8 um2
     - 3,649.9 um2
   * - Standard cells, routed, without taps and fill
     - 3,339.8 um2
     - 4,563.2 um2
   * - :math:`g`, routed over synthesized, less one
     - 0.270
     - 0.250
   * - :math:`t`, taps and end caps over the core
     - 0.0070
     - 0.0066
   * - :math:`A_m`
     - 2,621.7 um2
     - 2,621.7 um2
   * - Core by the formula, with :math:`g` = 0.270 and :math:`t` = 0.0070
     - 11,621 um2, 431 rows
     - 14,146 um2, 524 rows
   * - Core as built
     - 437 rows
     - 524 rows
   * - Utilization, routed
     - 51.2%
     - 51.4%

The plan's first estimate of 100 by 136 um assumed 25,000 cells and 15% of
growth. The synthesized slice grows more. Registers are a fifth of its
cells, so the scan flops alone add 11%, and the rest comes from repair and
hold buffers, most of them on the scan paths. From the placed to the routed
slice the cells grew by 4% with 8 buckets and by 2% with 12. The floorplan
check adds the larger figure to the placed utilization. The growth measured
with 8 buckets set the outline for 12, which then routed at 51.4%.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 101.088 by 142.560 um
   * - Core
     - 0.54 um inside the die on every side, 100.008 by 141.480 um
   * - Rows
     - 524 rows of 1,852 sites (0.054 by 0.270 um)
   * - Lane column
     - 463 sites, 25.002 um

Every corner of the die and the core lies on the placement grid. The die
width is a multiple of 0.432 um, so the slice's M5 pins stay on the top's
tracks wherever the top places it.

Macros
------

Macro pins all lie on one vertical edge (M4), on the west side in the R0
orientation. Each lane's stack stands at the east side of its column in R0,
so its pins face west into the column. Lane 3 is flush with the core's east
edge. The lanes' macros are not mirrored, because the router left spacing
faults between the signal wires and the macro's own M4 supply shapes at the
pins of mirrored 128x64 macros (761 faults on lanes 0 and 1, none on lanes
2 and 3). The script finds each macro by its master and the table and lane
in its instance name.

.. list-table:: Macro placement, routed run with 12 buckets (um)
   :header-rows: 1

   * - Table
     - Lane
     - x
     - y
     - Orientation
     - Pins face
   * - throttle, count
     - 0
     - 17.182
     - 101.520, 66.960
     - R0
     - west
   * - throttle, count
     - 1
     - 42.184
     - 101.520, 66.960
     - R0
     - west
   * - throttle, count
     - 2
     - 67.186
     - 101.520, 66.960
     - R0
     - west
   * - throttle, count
     - 3
     - 92.188
     - 101.520, 66.960
     - R0
     - west
   * - delay bank 0
     -
     - 42.184
     - 28.080
     - R0
     - west
   * - delay bank 1
     -
     - 50.544
     - 28.080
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
would take 522 um2, 3.7 points of utilization, which the measured growth
leaves no room for. The clock plan below keeps that number small.

Clock tree
----------

Each clock gets a tree of its own from its port at the middle of the south
edge. The tree is built of LVT buffers (``BUFx4`` to ``BUFx16f``, with a
``BUFx16f`` root), through the clock gates, with its wires estimated as M5
and a skew limit of 40 ps. After the tree the constraints are read again,
so the port budgets count from the mean clock arrival at the registers.

The register files' clock pins (``rclk`` and ``wclk``) are reached ahead of
the registers that drive their inputs, because the macro inputs need about
50 ps of hold at every corner and the read paths can afford it (the count
loop has 369 ps of slack on the placed slice). The tree builder would put
the macros on a tree of their own, so both pins of every macro are taken off
the clock before the tree is built. After it, each macro gets a ``BUFx16f``
at its clock pins, which carry 50 fF, fed from a buffer of the ungated tree
whose arrival lets the macro lead the mean register arrival by 60 ps. A
second round repeats the choice with the delay of the new buffer and its
wire from the timer, against the register arrival as it then stands. A tap
below the root takes two macros at most, because every macro brings a long
wire to it and would delay the registers behind that tap alone. The root
delays every register alike and takes four.

.. list-table:: Clock tree, routed run with 12 buckets, SS, placement estimate
   :header-rows: 1

   * - Item
     - ``clk``
     - ``egr_clk``
   * - Registers
     - 3,648
     - 1,252
   * - Tree buffers
     - 185, and 10 at the macros
     - 74
   * - Latency at the registers, as built
     - 202.0 to 221.5 ps
     - 203.6 to 213.9 ps
   * - Skew of the tree
     - 19.5 ps
     - 10.3 ps
   * - Skew by the timer, derates included
     - 55.4 ps
     - 45.0 ps
   * - Largest slew at a register
     - 44.4 ps
     - 37.0 ps
   * - Mean register arrival after repair
     - 231.3 ps
     - 219.8 ps
   * - Macro lead over the mean register arrival
     - lanes 0, 2 and 3: 27.8 to 33.2 ps, lane 1: 75.8 and 78.8 ps, delay
       pair: 92.5 and 99.6 ps
     -

The macros furthest from the clock ports choose their taps first. Eight
long wires on the root broke the slew limit of 200 ps at the macros'
buffers (234 ps at FF), hence the limit of four. The leads are
therefore uneven: the outer lanes lead by about 30 ps, while lane 1 and the
delay pair, on taps near the middle, lead by 76 to 100 ps. Hold repair takes
779 buffers in all (RVT delay cells and ``BUFx2``), most of them on the scan
paths between neighbouring flops.

Hold is repaired at SS and FF with both corners loaded, with a margin of
10 ps for the difference between the slice alone and flat timing at the
top. ``scan_en`` is released from its case analysis during hold repair, so
the shift paths are repaired with the functional ones. ``scan_en`` itself is
a buffer tree whose widest net drives 32 pins.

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
each clock. The placed run below is the netlist of 18,335 cells on this
outline.

.. list-table:: Placed run, 12 buckets
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Note
   * - ``clk``, worst
     - 115.9
     - delay unit, destination register to the new average
   * - ``clk``, total negative slack
     - 0
     -
   * - ``egr_clk``, worst
     - 347.6
     - FIFO write register to ``scan_out[4]``
   * - Count loop
     - 369.4
     - macro read, byte select, bypass, add, ``res1_count``
   * - Throttle read
     - 130.1
     - macro read, nibble select, bypass, bucket select, compare, token
       update
   * - Delay loop
     - 227.4
     - macro read, slot select, bypass, carry-save update,
       ``result_average``

The trial global route of the placed slice finds it routable: the most
crowded gcell, beside the pin edge of lane 1's count macro, asks for 132% of
its easy capacity, 3% of the die asks for over 100%, and 219 tracks in all
are over 115%. The crowding lies over and beside the stacks, where only M5
and M6 cross a macro.

Routing
-------

Signals route on M2 to M6 and the clock tree on M4 to M6, with the
capacity of the signal layers reduced by 25% for global routing. Global
routing must end without overflow, or the stage stops before detailed
routing. Setup and hold are repaired once more on the global routes. The
kit's technology LEF has no antenna rules and the kit no diode cell, so
the antenna check must find nothing. After detailed routing every gap in the
rows is filled with decap and filler cells of the row's threshold flavour,
and the router's checker is run again with the fill in place.

.. list-table:: Routed run, 12 buckets
   :header-rows: 1

   * - Item
     - Value
   * - Global route overflow
     - 0 (139 gcell edges over the reduced capacity, all with free tracks)
   * - Router faults, after fill
     - 0
   * - Cells without fill
     - 34,814: 21,406 logic, 4,900 scan flops, 341 clock tree, 779 hold,
       4,196 repair, 3,182 taps and end caps, 10 macros
   * - Fill and decap cells
     - 45,385

The routed database is timed with parasitics extracted by the platform's
rules. Where setup or hold still fails, the ECO stage repairs on those
parasitics, routes the changes incrementally and writes the final database
again. Where nothing fails it changes nothing.

Stage margins
-------------

Each stage must meet its own setup margin at SS by its own estimate, so that
the drift to extracted timing cannot take the slice below zero. Placement is
timed with ideal clocks, the clock tree stage on the placement estimate with
propagated clocks, routing on the global routes. The drift is the extracted
slack less the stage's own.

.. list-table:: Margins and drift, ``clk`` at SS, routed run with 12 buckets
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Stage slack (ps)
     - Extracted slack (ps)
     - Drift (ps)
   * - Placement
     - 60
     - 115.9
     - 70.7
     - -45.2
   * - Clock tree
     - 30
     - 87.6
     - 70.7
     - -16.9
   * - Routing
     - 15
     - 36.3
     - 70.7
     - +34.4

``egr_clk`` keeps over 300 ps at every stage. Hold is held to 10 ps at SS
and FF from the clock tree stage on, and setup is repaired once more after
hold repair, because hold buffers at the ends of long paths take setup
slack back. Extracted, the worst hold slack is 8.3 ps at FF on ``clk`` and
11.0 ps on ``egr_clk``. Each drift stays inside the margin of its stage, and
each stage aims its own setup repair at its margin and reports whether it
met it.

Views
-----

The top reads the slice as an abstract LEF, in which every layer that the
slice uses is blocked over its area but for the pins, and a Liberty model
for each corner (slow SS, typical TT, fast FF). Each model is written in a
session with that one corner loaded, because a session with several gives
every model the slow clock-to-output. The models are written from the
function-mode constraints without their ``set_driving_cell`` lines, since
the driver of the clock port would otherwise be counted into every arc. The
slice's netlist and a SPEF for each corner serve flat timing at the top.

Checks
------

Each stage stops on a fault: a warning while the constraints are read (such
as a pattern that matches nothing), an unconstrained endpoint, unclocked
register or loop found by the constraint check, a macro off the grid,
outside the core or overlapping another, a supply pin off its net or a grid
shape that is not joined, and an illegal placement. From the clock tree on
it also stops on a macro clocked from anything but a clock port, a net of
the ``scan_en`` tree with over 32 loads, overflow after global routing and
an antenna violation.

The floorplan check reads the placed DEF and the flow's settings and fails
on any of these:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Utilization
     - placed figure plus 4% growth within 2 points of 52%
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
