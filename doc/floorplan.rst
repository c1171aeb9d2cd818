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

The registers of the acknowledgment ports (``in_valid``, ``in_data`` and
``ack_ready`` of each FIFO, 136 in all) are held in the rows just above their
pins from the scan stage on, each at the free place nearest its pin, and are
released to the legalizer after placement. Left to the placer they stood 65
to 90 um north, beside the lane logic. The rest of each FIFO is placed
freely, and a trial that also held the FIFO words in a region above the pins
grew the routed slice to 53.21% and was not kept (run 18).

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
     - ``BUCKETS`` = 12, hold to 15 ps
   * - Cells and registers, synthesized
     - 18,335 and 4,018
     - 26,044 and 4,900
     - 26,390 and 4,980
   * - :math:`A_s`, standard cells, synthesized
     - 2,630.8 um2
     - 3,649.9 um2
     - 3,689.4 um2
   * - Standard cells, routed, without taps and fill
     - 3,339.8 um2
     - 4,563.2 um2
     - 4,692.4 um2
   * - :math:`g`, routed over synthesized, less one
     - 0.270
     - 0.250
     - 0.272
   * - :math:`t`, taps and end caps over the core
     - 0.0070
     - 0.0066
     - 0.0065
   * - :math:`A_m`
     - 2,621.7 um2
     - 2,621.7 um2
     - 2,621.7 um2
   * - Core by the formula
     - 11,621 um2, 431 rows (:math:`g` = 0.270, :math:`t` = 0.0070)
     - 14,146 um2, 524 rows (:math:`g` = 0.270, :math:`t` = 0.0070)
     - 14,244 um2, 528 rows (:math:`g` = 0.272, :math:`t` = 0.0065)
   * - Core as built
     - 437 rows
     - 524 rows
     - 528 rows
   * - Utilization, routed
     - 51.2%
     - 51.4%
     - 51.6%

The plan's first estimate of 100 by 136 um assumed 25,000 cells and 15% of
growth. The synthesized slice grows more. Registers are a fifth of its
cells, so the scan flops alone add 11%, and the rest comes from repair and
hold buffers, most of them on the scan paths. From the placed to the routed
slice the cells grew by 4% with 8 buckets and by 2% with 12. The floorplan
check adds the larger figure to the placed utilization. The growth measured
with 8 buckets set the outline for 12, which then routed at 51.4%.

The outline in use was derived from a routed run of the present netlist,
whose reset shift registers add 80 registers, on a trial outline of 530
rows. That run grew by 0.272, because hold is now repaired to 15 ps
(see `Clock tree`_): hold cells rose from 779 to about 2,500. The formula
then gives 528 rows, four more than before. Two routed runs on 528 rows read
51.92% and 51.58% by the slice utilization check, with growth of 0.271 and
0.258, because placement and repair at 4 threads do not repeat exactly and
the hold cells alone varied by 80. Once the ECO stage put back the port
buffers that repair had removed and repaired hold to its 15 ps floor, the
routed slice on 528 rows read 51.49%, just below the check's half point. The
outline was cut to 524 rows, where the routed slice reads 52.13% (run of
2026-12-20 at 82e1281), and 52.06% with the stage margins of
:doc:`rc_fit` (clean-checkout run of 4f96f91). One row moves the figure by
about 0.1 points, so the outline is now frozen while runs keep within the
check's half point. A refit of the wire rc grew the same netlist to 52.87%,
so the figure must be read again after any change to the estimate. With the
port registers held at their pins and no logic rebuilt by setup repair at
placement and the tree, the routed slice reads 52.26% (run 18). Release
1.4's routed slice, with its spare cells and the mends' cells, reads 52.45%
and the 850 MHz grade's 52.03% (run 37). Tables below marked 528 rows come
from the runs before that cut.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 101.088 by 142.560 um, 14,411.1 um2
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
50 ps of hold at every corner and the read paths can afford it. The tree
builder would put the macros on a tree of their own, so both pins of every
macro are taken off the clock before the tree is built. After it, the ten
macros of ``clk`` hang on a small tree of their own: a trunk buffer at the
centroid of their clock pins drives one buffer at each macro's pins, which
carry 50 fF. All macros thus share one path from the clock, and their leads
differ only by the trunk's wires.

The trunk is fed either from the clock port's net, as the root of the
register tree is, or from the root's output, and its size is one of the
clock buffers. The flow times all eight pairs and keeps the one whose mean
lead over the mean register arrival comes nearest to 60 ps. Each macro's
own buffer is then sized the same way. The root's output is too late for
any size (a lead of 29 ps at best), so the trunk hangs on the port's net
beside the root.

.. list-table:: Clock tree, run of record on 528 rows, SS, placement estimate after repair
   :header-rows: 1

   * - Item
     - ``clk``
     - ``egr_clk``
   * - Registers
     - 3,696
     - 1,284
   * - Macro tree
     - ``BUFx12f`` trunk on the port's net, seven ``BUFx12f`` and three
       ``BUFx16f`` at the macros
     -
   * - Mean register arrival after repair
     - 235.9 ps
     - 212.1 ps
   * - Macro lead over the mean register arrival
     - lanes 0 and 1: 54.4 to 60.7 ps, lane 2: 62.7 to 67.5 ps, lane 3:
       60.2 to 65.0 ps, delay pair: 52.0 to 52.5 ps
     -

The leads spread over 16 ps around a mean of 59 ps, against 72 ps of spread
when each macro took a tap of the register tree by itself. The delay pair,
furthest from the trunk, leads least.

Placement already repairs hold on the input ports' paths alone, with ideal
clocks that carry 35 ps more hold uncertainty than the constraints, so that
the delay which their minimum input delay of 0 will need stands before the
tree is built (:doc:`rc_fit`, Stage margins). Every port net is dont-touch
from then on, so repair sizes the port buffers but never removes one.
From the tree on, hold is repaired at SS and FF with both corners loaded, with a margin of
15 ps, because flat timing at the top reads hold inside the slice 4 to 6 ps
worse than the slice alone. The ECO stage repairs hold again wherever the
extracted slack is under 15 ps at either corner. ``scan_en`` is released
from its case analysis during hold repair, so the shift paths are repaired
with the functional ones. Hold repair takes over 2,200 cells in all (RVT
delay cells and ``BUFx2``), most of them on the scan paths between
neighbouring flops (2,267 in the run of record). ``scan_en`` itself is a buffer tree whose widest net
drives 32 pins.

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
   * - M5 over each macro
     - vertical straps, VDD and VSS 0.072 um apart, in place of the core
       straps over the macro and its halo
     - 0.120
     - 3.24
     - 0.54 from the macro's pin edge
   * - M6
     - horizontal straps and supply pins, VDD and VSS 0.096 um apart
     - 0.288
     - 5.4
     - 0.513

The rails join M5 through stacked vias, and M5 joins M6 through via arrays
with a cut pitch of 0.078 um, which leaves 54 nm between cuts. The default
arrays leave the minimum of 34 nm, and on this kit such arrays of the upper
vias break the deck's via spacing. The supply pins are the M6 straps, and the top joins
them from M7. Every supply pin must be on its net and each net must pass the grid
check, or the stage stops.

Each macro has a grid of its own: three M5 pairs at 3.24 um, the first 0.54 um
in from the pin edge, joined to the macro's M4 rails below and to the core's
M6 straps above. A register file draws about 4.4 mW, over 6 mA on each supply,
which the core pitch brought down through one or two M5 straps, and on lane 0's
throttle macro through one alone, because the core strap at its pin edge
overlaps its M4 rails by 14 nm and gets no via. Over a macro only M5 and M6
route, and the macro grid takes three pairs of M5 where the core pitch took
one or two, about 13 more of the macro's 174 M5 tracks.

The slice built with the macro grid (``make slice``, 2026-12-20 19:02) routed
with no router faults after fill and no global route overflow. Its final
timing at SS was 35.9 ps of setup on ``clk`` and 332.6 ps on ``egr_clk``, with
17.0 and 19.6 ps of hold at FF. Setup is 11 ps below the run of record, within
the spread that runs on this outline have shown (47.0 and 72.2 ps). The
placed utilization was 50.3%, as before.

IR drop
~~~~~~~

Sign-off feeds the slice over its supply pins, the M6 straps, and holds each
rail to 1% of 0.7 V at TT. The drop lies between the M6 straps and the
macros' M4 rails, and the worst cells are those beside a macro, on the M5
straps that carry its current (0.36% on VDD and 0.41% on VSS in the second run
below). Power is that of the workload on the final netlist, 56.5 mW of it in
the register files.

.. list-table:: Static drop, sign-off ``ir`` check
   :header-rows: 1

   * - Grid
     - Run
     - Power
     - VDD
     - VSS
     - Worst place
   * - core straps only
     - whole run on the layout of 524 rows, 2026-12-20 17:35
     - 62.8 mW
     - 1.19%
     - 1.12%
     - lane 0 throttle macro (21.4, 115.4 um)
   * - with the macro grid
     - ``--only power,ir`` on the layout of 528 rows, 2026-12-20 19:20
     - 63.0 mW
     - 0.43%
     - 0.50%
     - lane 0 throttle macro (21.4, 115.4 um), 3.03 and 3.51 mV

The power above is sign-off's, which adds the specification's 1.5 and
0.8 mW to each register file's own power from its Liberty view, about
4.4 mW a macro. At the specification's figures alone the register files draw
12.2 mW. A repeat of sign-off's ``power`` and ``ir`` checks on release 1.0's
layout with the register files given Liberty views without power of their own
(``make ir-spec-power``, run 21) put the slice at 18.7 mW and its drop at
0.36% on VDD and 0.39% on VSS, worst at the buffer that drives the register
files' clock pins (89.2, 127.2 um). Sign-off judges the larger figures of run
19 (0.43% and 0.50%), and the grid is sized for them.

Trial solutions of the grid on the routed slice as it stood before the
change, with the instance powers of the first run and sign-off's layer
resistances, gave sign-off's figures with the core straps alone (1.19% and
1.12%). With the macro grid they gave 0.43% and
0.49%. A pitch of 2.16 um gave 0.44% and 0.43%, and halving the core M5 pitch
to 2.7 um instead gave 0.53% and 0.51% at the cost of tracks over the whole
slice.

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

A trial global route of the placed slice, with the same layer adjustment
as the routing stage, is run once the placement is written, so that the
database keeps no routes. In the run of record it ended without overflow:
245 gcell edges asked for 254 tracks over the reduced capacity, all with
free tracks left. Its congested areas are written beside the placement
reports. The crowding lies over and beside the stacks, where only M5 and M6
cross a macro.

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

.. list-table:: Run of record on 528 rows
   :header-rows: 1

   * - Item
     - Value
   * - Global route overflow
     - 0
   * - Router faults, after fill
     - 0
   * - Cells without fill
     - 35,964: 21,190 logic, 4,980 scan flops, 368 clock tree, 2,267 hold,
       3,951 repair, 3,198 taps and end caps, 10 macros
   * - Fill and decap cells
     - 46,229

The routed database is timed with parasitics extracted by the platform's
rules. Where setup or hold still fails, the ECO stage repairs on those
parasitics, routes the changes incrementally and writes the final database
again. It does the same where hold is under 15 ps at SS or FF. Otherwise it
changes nothing.

Spare cells
-----------

Release 1.4, the 800 MHz product, places groups of spare cells in the slice
and at the top, so that a change made after tape-out can be wired as a
metal-only ECO (:doc:`integration`, Metal-only ECO). ``make GRADE=r14``
builds it in ``build/r14`` from the frozen RTL with the flag-mask and
release 1.4 patches, under release 1.1's constraints and its own flow
settings, ``flow/eci_slice_r14.tcl`` and ``flow/eci_r14.tcl``, and it is
signed off on ``signoff/eci_slice_r14.toml`` and ``signoff/eci_r14.toml``.
Release 1.3 holds the same groups. Releases 1.0.1, 1.1 and 1.2 and the
850 MHz grade hold no spare cells.

The changes that the block is expected to take after tape-out are a register
bit, a term in a flag, verdict or pacing condition, and a read-back bit.
Release 1.1's functional ECO, the ``FLAG_MASK`` register at the top, was such
a change and serves as the measure. It changed the next state of ten
registers (the error flag of ``u_cfg``, the read-back bits ``u_cfg.rdata[0]``
to ``u_cfg.rdata[7]`` and the flag arbiter's ``req_valid``) and added 71
cells at the top, 8 scan flops and 63 logic cells (19 inverters, 11 OR2,
9 AND3, 8 AO32, 6 buffers and 10 others). That is one flop and about eight
logic cells for each register bit with its decode, read-back and arbiter
term. A group therefore holds one register bit with its load select and
read-back, and one term.

.. list-table:: Cells of a group
   :header-rows: 1

   * - Cell
     - Count
     - Sites
     - Serves
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 25
     - a register bit, the scan flop that the scan swap uses
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 9
     - a 2:1 multiplexer for a load or read-back select
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 3
     - the select's complement, a polarity
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 1 each
     - 6
     - an AND or OR term
   * - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - 10
     - two terms merged into one gate
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 11
     - a compare bit
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 5
     - drive for a longer new net
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 3, 1
     - 3
     - the ties of the group's 25 inputs

A group is 14 cells in 100 sites, 1.458 um2. The kit's Liberty files hold no
multiplexer cell. ``AO22x1`` with one of the group's inverters on the select
gives :math:`S A + \bar{S} B` with the data's polarity kept, in 9 sites.
``OA22x2`` gives the same function in 10 sites, and ``AOI22x1`` inverts the
data. ``XOR2x2`` is taken over ``XOR2x1`` because it is the smaller of the
two in this kit (11 sites against 12). All spares are RVT.

Every input of a spare is tied, the flop's clock, data, scan input and scan
enable included, to a tie cell of its own group that has at most 8 loads.
Inputs into an AND take the high tie, so that an ECO can use a gate with
fewer inputs and leave the others in place. ``NAND2`` then serves as an
inverter, ``AOI22`` and ``AO22`` as ``NAND2`` and ``AND2`` on their A pair,
and ``OAI22`` as ``NOR2`` on its A pair. All other inputs take the low tie,
and outputs are left open. The logic cells, the tie cells and the tie nets
are dont-touch, so repair leaves them as they are, and it warns of the tie
nets as constant outputs with many loads. The flops are not dont-touch,
because a dont-touch flop stops the clock tree builder, and their tied clock
pin keeps them off the tree. Their clock pins are unclocked on purpose, and
the constraint check of the placement and tree stages takes them out of its
report. The spares are created after scan stitching, so no spare flop is in
a chain.

The groups are created right after global placement and legalized with the
rest of the placement. The core is divided evenly into tiles no wider or
taller than the pitch, and each tile that holds rows takes a group at the
free row place nearest the median of its rows. A placement blockage (the pin
edge channels) takes no group. A further group goes wherever a row still
lies farther than the stated distance from every group, less 3 um for
legalization and the group's own size. Dense regions are found by instance
name and get extra groups, at the medians of the region's cells after global
placement, split among the groups. Every standard cell other than fill,
taps, decaps and the spares must lie within the stated distance of the
middle of its nearest group, measured as x plus y.

.. list-table:: Spare settings of the slice, ``flow/eci_slice_r14.tcl``
   :header-rows: 1

   * - Setting
     - Value
   * - ``spare_mix``
     - the cells of a group above, ties aside
   * - ``spare_pitch``
     - 40 um, 3 by 4 tiles over the core
   * - ``spare_dense``, region ``regs``
     - 4 groups at ``u_regs``, the configuration block ``eci_slice_regs``
   * - ``spare_dense``, region ``verdict``
     - 2 groups at ``u_verdict``
   * - ``spare_dense``, region ``pacer``
     - 4 groups at ``u_pacer`` of all four lanes
   * - ``spare_distance``
     - 40 um
   * - ``spare_tie_loads``
     - 8

The configuration block takes four register bits with their read-back, and
the verdict unit a term in each of the flag and verdict conditions. A change
to the pacing condition is made in all four lanes. The lanes' pacer cells
lie together in the south half of the slice (x 22 to 98 um, y 0 to 71 um in
release 1.4's build of run 37), so their four groups are spread over that
area rather than set one to a lane column. In that build the twelve tiles
take 12 groups of the grid, and a row that still lay beyond the distance
takes the thirteenth (x 34.6, y 108.7 um).

``make GRADE=r14 check-spares`` counts the spares of both routed levels by
type and region against the settings, and fails on a group whose cells
differ from the mix, a dense region short of its groups, a spare input off
its group's tie nets, a tie net named as a cell, a tie cell over its loads, a
spare output with a load, or a cell beyond the distance. On release 1.4's
build of run 37 it gave the figures below for the slice.

.. list-table:: Spares of the slice, release 1.4, run 37
   :header-rows: 1

   * - Item
     - Value
   * - Groups
     - 23, of which 13 on the grid, 4 ``regs``, 2 ``verdict`` and 4 ``pacer``
   * - Cells
     - 322, of which 23 flops, 207 logic cells and 92 tie cells
   * - Area
     - 33.5 um2, 0.24% of the core of 14,149.1 um2
   * - Spare inputs
     - 575, on 92 tie nets of at most 8 loads
   * - Farthest cell from its nearest group, of 31,703
     - 34.0 um (``hold_mend28457``, group 4)
   * - Routed utilization, slice utilization check
     - 52.45%

Stage margins
-------------

Each stage must meet its own setup margin at SS by its own estimate, so that
the drift to extracted timing cannot take the slice below zero. Placement is
timed with ideal clocks, the clock tree stage on the placement estimate with
propagated clocks, routing on the global routes. The drift is the extracted
slack less the stage's own.

.. list-table:: Margins and drift, ``clk`` at SS, release 1.4, run 37
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Stage slack (ps)
     - Extracted slack (ps)
     - Drift (ps)
   * - Placement
     - 90
     - 118.8
     - 72.6
     - -46.2
   * - Clock tree
     - 60
     - 90.2
     - 72.6
     - -17.6
   * - Routing
     - 25
     - 66.8
     - 72.6
     - +5.8

``egr_clk`` keeps over 330 ps at every stage. Hold is held to 15 ps at SS
and FF from the clock tree stage on, and setup is repaired once more after
hold repair, because hold buffers at the ends of long paths take setup
slack back. Extracted after routing, the worst hold slack was 13.1 ps at FF,
so the ECO stage repaired it: the final slice has 15.1 ps at FF on ``clk``
and 15.0 ps on ``egr_clk``, with setup at 72.6 ps at SS. Each drift stays inside
the margin of its stage, and each stage aims its own setup repair at its
margin and reports whether it met it. In the 850 MHz grade the placement
stage stops at 87.0 ps, 3 ps short of its margin (:doc:`grade_850`,
Results).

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

Every signal pin lies on the north or south edge, 0.084 um deep and flush
with the die, the clock pins included. The abstract as written blocks each
layer over the whole die, pins and all, and the top's router then reached
no south pin without touching the obstruction (6,583 faults in one run of
the top). The view stage therefore writes the routing layers' obstructions
again: they start at the depth of the edge pins, and in the two strips along
the edges every wire and via of the slice is blocked shape by shape, except
metal of a pin's own net on the pin's layer where it overlaps the pin. The
stage stops on a pin off the north and south edges or outside the die, and
on another net's wire over a pin.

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
