Integration notes
=================

The unit is delivered as one hard block, ``eci``, of 889.974 by 157.140 um,
with its eight slices ``u_slice0`` to ``u_slice7`` placed in one row inside
it. Chip integration places the strip between the port schedulers to the
north and the egress pipes to the south, connects the ports on the north,
south and west edges, and feeds the grid from above on M9. The block routes
its signals on M1 to M7 and keeps M8 and M9 for its grid. Its abstract blocks
all layers over the whole die, and chip wires go around it. It has one supply
pair, ``VDD`` and ``VSS``, at 0.7 V nominal.

The delivered function is release 1.4's, at 800 MHz and in the 850 MHz
grade. The layout figures from Pins to Limits of the views are those of
release 1.1's hand-off, whose outline, pin names, clocks, port budgets and
constraints release 1.4 keeps. The sections 850 MHz grade and Release 1.4
give what differs, with release 1.4's figures.

Pins
----

The places below are those of the routed top of run 19 (release 1.0), which
release 1.1's ECO keeps with every pin's shape and order (its frozen check,
run 24). The
signal pins stand on the die edge, 0.024 um wide and 0.084 um deep, on M5 at
the north and south edges and on M4 at the west edge. The east edge has no
pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Place (um)
   * - requests
     - ``req_valid``, ``req_data``, ``req_ready``
     - 1,088
     - north
     - M5
     - x 33.084 to 881.916
   * - answers
     - ``gnt_valid``, ``gnt_pace``, ``gnt_dest``, ``gnt_stamp``
     - 896
     - north
     - M5
     - x 54.396 to 860.604
   * - acknowledgments
     - ``ack_valid``, ``ack_data``, ``ack_ready``
     - 1,088
     - south
     - M5
     - x 42.012 to 866.172
   * - slice scan chains
     - ``scan_in``, ``scan_out`` 0 to 39
     - 80
     - south
     - M5
     - x 77.532 to 841.884
   * - clocks
     - ``clk``, ``egr_clk``
     - 2
     - south
     - M5
     - x 456.828 and 458.172
   * - configuration
     - ``cfg_valid``, ``cfg_data``, ``cfg_ready``
     - 34
     - west
     - M4
     - y 155.148 to 110.796
   * - responses
     - ``rsp_valid``, ``rsp_data``, ``rsp_ready``
     - 34
     - west
     - M4
     - y 109.452 to 65.100
   * - resets
     - ``rst_n``, ``egr_rst_n``
     - 2
     - west
     - M4
     - y 63.756 and 62.412
   * - scan enable
     - ``scan_en``
     - 1
     - west
     - M4
     - y 61.068
   * - top scan chains
     - ``scan_in``, ``scan_out`` 40 to 42
     - 6
     - west
     - M4
     - y 59.724 to 53.004
   * - supplies
     - ``VDD``, ``VSS``
     - 20 and 21 straps
     - over the die
     - M9
     - see Power

That makes 3,231 signal pins: 1,984 on the north edge, 1,170 on the south
edge and 77 on the west edge. Ports 4s to 4s+3 belong to slice s. Their north
pins lie between x = 33.084 + 107.136 s and 131.964 + 107.136 s, and their
south pins and the slice's scan pins between x = 42.012 + 107.136 s and
116.220 + 107.136 s, each directly above or below the slice pin that it
serves. Pins on these edges are at least 0.096 um apart. The west pins are
1.344 um apart and run from the north end down in the order of the table,
each bus from bit 0 up. The top's DEF and LEF give the place of each pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 800 MHz (1,250 ps)
     - 10 ns
     - 35 ps
     - 8 ps
   * - ``egr_clk``
     - 750 MHz (1,333 ps)
     - 10 ns
     - 40 ps
     - 8 ps

The clocks are asynchronous to each other. The block was closed with the
uncertainties above, which must also cover the jitter of the chip's clocks.

``egr_clk`` may run slower than 750 MHz, down to two thirds of the ``clk``
frequency (534 MHz with ``clk`` at 800 MHz, 567 MHz in the 850 MHz grade).
The limit comes from the reset handshake of the acknowledgment FIFOs. After
a reset each side of a FIFO stops, clears its pointer 16 cycles of its own
clock later and opens again 16 cycles after that at the earliest. The ``clk``
side must not open before the ``egr_clk`` side has cleared its write pointer,
or it reads entries from before the reset. Counted from the reset's fall
through the synchronizers, the write pointer is cleared by the 26th
``egr_clk`` edge and the read side samples it first on the 41st ``clk`` edge,
so the ``egr_clk`` period must stay below 1.5 times the ``clk`` period.

The port budgets count from the mean clock arrival at the top's registers, as
the sign-off method defines it (the slices are left out of the mean). Sign-off
of run 19 measured that mean after the clock pin as follows.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 429.6 ps
     - 332.9 ps
     - 278.0 ps
   * - ``egr_clk``
     - 423.8 ps
     - 328.4 ps
     - 272.8 ps

The flat check of run 19 found ``clk`` at the registers of the whole unit, the
slices' included, between 393.6 and 451.7 ps at SS. Chip registers that face
the block meet the budgets as given when they are clocked at about these
times.

Resets and power-up
-------------------

``rst_n`` and ``egr_rst_n`` are active low and asynchronous. They may be
asserted and released at any time, and both clocks must run while either of
them is low. The bounds below are in cycles of the named clock, and hold in
both grades. The times are those at 800 MHz and 750 MHz.

.. list-table::
   :header-rows: 1

   * - Event
     - Bound
     - Time
   * - either reset low, at power-up
     - at least 40 cycles of ``clk`` and of ``egr_clk``
     - 53.3 ns
   * - either reset low, at any other time
     - at least 4 cycles of each clock
     - 5.3 ns
   * - ``req_ready``, ``cfg_ready`` and ``ack_ready`` low
     - from the 10th edge of their clock after the reset falls
     - 12.5 ns, 13.3 ns on ``egr_clk``
   * - ``gnt_valid``, ``gnt_pace`` and ``rsp_valid`` known, at power-up
     - from the 30th ``clk`` edge after the reset falls
     - 37.5 ns
   * - ``cfg_ready`` high after ``rst_n`` rises
     - 142 to 143 ``clk`` cycles
     - 178.8 ns
   * - ``ack_ready`` high after ``rst_n`` rises
     - from 4 ``egr_clk`` cycles before ``cfg_ready`` rises to 8 after
     - 5.3 ns before to 10.7 ns after
   * - ``req_ready`` high after ``rst_n`` rises
     - 4,091 to 4,101 ``clk`` cycles after ``cfg_ready``, 4,233 to 4,243
       cycles after ``rst_n``
     - 5.29 to 5.30 us
   * - ``ack_ready`` high after ``egr_rst_n`` alone rises
     - within 40 ``egr_clk`` cycles
     - 53.3 ns

After every core reset the configuration sender starts with three sync words
(``0xFFFFFFFF``), and the receiver of the response stream skips the three sync
words that precede the first response. The sender sends them from the 10th
``clk`` edge after ``rst_n`` falls, because ``cfg_ready`` stays low from that
edge until the sweep ends. A word taken earlier can be cleared with the
stream before the reset, even after ``cfg_ready`` has fallen and risen for a
packet taken in those edges. The decoder then discards the first packet as
unframed and never answers it. Acknowledgments that arrive from the rise of
``ack_ready`` until 5 to 8 cycles before ``req_ready`` rises are taken and
discarded. An egress reset alone loses the acknowledgments held in the FIFOs
and those taken until ``ack_ready`` falls, which can be after ``egr_rst_n``
has risen, and software then restores the counts with a count clear to all
slices. The sequences themselves are given in :doc:`interface`, sections
Resets, Core reset alone, Egress reset alone and Framing after reset.

Power
-----

Power comes down from the M9 straps through M8 and M7 to the slices' M6 supply
pins, and through M5 and M6 straps to the rails of the band and the west
block. The M9 straps are the LEF's supply pins, and the chip connects there
and nowhere else. The lower layers are described in :doc:`top_floorplan`,
section Power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Place
   * - M9
     - vertical
     - 1.6
     - 43.2
     - ``VSS`` at x = 11.88 + 43.2 k (k from 0 to 20), ``VDD`` at
       x = 33.48 + 43.2 k (k from 0 to 19), each from y 1.071 to 156.069 um
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - the whole strip
   * - M7
     - vertical
     - 0.544, in pairs 0.5 um apart
     - 5.952
     - the whole strip, one pair over the middle of every slice

Sign-off of run 19, and of run 24 on the ECO'd top, put the block at
507.3 mW at TT on the bench workload in
function mode, about 0.72 A on each rail. Of this, 504.4 mW are the eight
slices at 63.05 mW each, the figure of the slice's own sign-off in the same
run, which the top's sign-off configuration gives them, and 2.9 mW are the
top's own cells.

Of each slice's 63.05 mW, 56.55 mW are its ten register files. Sign-off adds
the specification's register-file power for the drop analysis, 1.5 mW a
128x64 and 0.8 mW a 64x64 macro (12.2 mW a slice), to the 4.43 mW a macro
that it takes from the register files' own timing view. With the register
files at the specification's figures alone, ``make ir-spec-power`` (run 21,
on layouts byte for byte those of release 1.0) put each slice at 18.7 mW and
the block at 152.5 mW. Sign-off judged the larger figure, the grid is sized
for it, and the chip should plan its supply for 507.3 mW until the register
files' power is known from their own characterization.

Feed points
~~~~~~~~~~~

The static drop analysis assumes micro-bumps of 16 um on the M9 straps. They
stand in eight rows 19.44 um apart, and the nets take turns by row, ``VSS``
in the lowest. Each row has a bump on each M9 strap of its net. The bumps of
one net thus form a lattice of 43.2 um along the strip by 38.88 um across it,
and those of the other net sit at the centres of that lattice, 29.1 um from
their nearest neighbours.

.. list-table::
   :header-rows: 1

   * - Net
     - Rows at y (um)
     - Straps
     - Bumps
   * - ``VSS``
     - 10.53, 49.41, 88.29, 127.17
     - 21
     - 84
   * - ``VDD``
     - 29.97, 68.85, 107.73, 146.61
     - 20
     - 80

Sign-off takes each bump as the points of its strap under the pad, 2 um apart
(756 points on ``VSS`` and 720 on ``VDD``). The chip must feed the block at
these sites. A plan with fewer bumps, or bumps farther apart, voids the
figures below and needs a new analysis. The reasons for micro-bumps rather
than C4 bumps are given in :doc:`top_floorplan`, section Feed points.

The layout flow writes these points for the present outline, and the top's
sign-off configuration is generated from them. In run 19 the check of that
configuration found its 1,476 points equal to those of the flow.

Static drop
~~~~~~~~~~~

The static drop allowed per rail is 3% of the supply, from the chip's supply
to the cells. The block takes its share in two parts, and sign-off holds each
part to the limit below. The figures are those of run 19, at TT and 0.7 V,
with ideal supplies at the bump points and the power given above.

.. list-table::
   :header-rows: 1

   * - Part
     - Limit
     - ``VDD``
     - ``VSS``
   * - slice, from its M6 pins to its rails
     - 1%
     - 0.43% (3.0 mV)
     - 0.50% (3.5 mV)
   * - top, from the bumps to the slices' pins and the top's rails
     - 2%
     - 1.92% (13.4 mV)
     - 1.79% (12.5 mV)
   * - block, both parts added
     -
     - 2.35% (16.5 mV)
     - 2.29% (16.0 mV)
   * - chip, from its supply to the bumps
     - the rest of 3%
     - 0.65% (4.5 mV)
     - 0.71% (5.0 mV)

The two parts are added although their worst places lie apart (the top's at
``u_slice7`` for ``VDD`` and ``u_slice6`` for ``VSS``, the slice's at a
throttle macro of lane 0), and the block's figure errs on the safe side. The
chip's grid has 0.65% of the supply left on ``VDD`` and 0.71% on ``VSS``.

These are the figures that sign-off judged. At the specification's
register-file power alone (run 21, Power above) the same analysis on the
same layouts gave the following; they are given for planning only, and the
grid was not thinned on their strength.

.. list-table::
   :header-rows: 1

   * - Part
     - ``VDD``
     - ``VSS``
   * - slice
     - 0.36% (2.5 mV)
     - 0.39% (2.7 mV)
   * - top
     - 0.79% (5.5 mV)
     - 0.53% (3.7 mV)
   * - block, both parts added
     - 1.14%
     - 0.92%

The slice's worst place then moves from the register files' rails to the
buffer that drives their clock pins, whose current does not change.

Port budgets
------------

The block was closed against the budgets below. Delays are in ps, in the
sense of the SDC's input and output delays, and count from the mean clock
arrival given under Clocks. The minimum delays are those that the SDC sets
for hold. The last two columns are the worst slack of each row's ports at
the top, setup at SS and hold at FF, from the project's port timing
(``make check-port-timing``) in run 24 on sign-off's extraction of the
ECO'd top of release 1.1.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max
     - Output, max
     - Minimum
     - Setup slack, SS
     - Hold slack, FF
   * - ``req_valid``, ``req_data``
     - ``clk``
     - 500
     -
     - 0
     - 342.1
     - 28.8
   * - ``req_ready``
     - ``clk``
     -
     - 500
     - 0
     - 348.3
     - 44.4
   * - ``gnt_*``
     - ``clk``
     -
     - 625
     - 0
     - 208.3
     - 36.6
   * - ``ack_valid``, ``ack_data``
     - ``egr_clk``
     - 600
     -
     - 0
     - 337.8
     - 32.9
   * - ``ack_ready``
     - ``egr_clk``
     -
     - 600
     - 0
     - 350.6
     - 26.8
   * - ``cfg_valid``, ``cfg_data``, ``rsp_ready``
     - ``clk``
     - 550
     -
     - 0
     - 179.1
     - 51.0
   * - ``cfg_ready``, ``rsp_valid``, ``rsp_data``
     - ``clk``
     -
     - 550
     - 0
     - 380.3
     - 50.6
   * - ``scan_in``, ``scan_out``
     - ``egr_clk`` for chains 5s+4 and 42, else ``clk``
     - 625
     - 625
     - 0
     - 215.9
     - 29.6
   * - every port above, shift mode
     - as in function mode
     - 5,000
     - 5,000
     - 0
     - 4,479.1
     - 26.8

Inputs were timed as driven by ``BUFx4_ASAP7_75t_R`` and outputs with a load
of 5 fF, within a transition limit of 200 ps and a fanout limit of 32.
``rst_n`` and ``egr_rst_n`` carry no budget and are timed inside the block
only (Timing exceptions). ``scan_en`` is held constant by case analysis in
both modes and no path from it is timed. The time that it needs to settle
between shift and capture is open.

These are the figures to plan with. An output budget counts from a reference
register, the one nearest the clock's mean arrival, which the hand-off's SDC
files name (Views). The port timing takes that register as the capture clock
of the output, as chip timing does: its early arrival for setup, its late
arrival for hold, with credit for the clock path that it shares with the
launching register. Sign-off's table of every port takes the register's late
arrival for setup and its early arrival for hold, without that credit, and so
read the outputs up to 51.7 ps looser at SS and 7.0 ps looser at FF than the
table above (grants +260.0 ps of setup, responses +57.6 ps of hold, run 24;
10.7 ps at FF on release 1.0.1's top). Run 20
(Output budgets and the reference register's arrival) gives both sessions
term by term. The difference is a fault of the sign-off command's port
table, listed as open, and the figures above stand in for its output
figures. Its input figures agree with the table above within 1 ps. A timer
that reads the hand-off's SDC files as sign-off does will show the looser
output figures.

In run 24, of the top's ports ``rsp_ready`` kept the least setup slack at
SS, 179.1 ps, ``ack_ready[19]`` the least hold slack at FF, 26.8 ps, and
``req_data[13]`` the least hold slack of the inputs, 28.8 ps. The minimum
input delay of 0 ps therefore has 28.8 ps of margin behind it. The outputs
kept 208.3 ps of setup at SS (``gnt_stamp[145]``). Release 1.0.1's top gave
the same figures within 1 ps, and 229.0 ps for ``scan_in``, whose chain 40
now starts at the eight ``FLAG_MASK`` flops.

On the slice alone, which chip integration does not see, the same check gave
+213.6 ps of setup at SS (``gnt_valid[3]``) and +23.9 ps of hold at FF
(``ack_data[0]``) as the least of its ports.

Timing exceptions
-----------------

Chip timing reads the block either through its Liberty views or flat, from
the netlists and SPEF of both levels (:doc:`checks`, section Flat timing and
clock skew). The exceptions that each must carry are listed below.

.. list-table::
   :header-rows: 1

   * - Exception
     - Timing
     - Reason
   * - ``set_case_analysis`` 0 on ``scan_en`` in function mode, 1 in shift
       mode
     - both
     - selects the mode, and capture is timed in function mode
   * - ``set_clock_groups -asynchronous`` between ``clk`` and ``egr_clk``
     - Liberty views
     - the clocks have no phase relation, and no port of the block is timed
       against both (the block's own files hold no clock groups)
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``clk`` to
       ``egr_clk`` and back
     - flat
     - crossings end at the acknowledgment FIFOs and two-flop synchronizers
       and must settle within the shorter period, so that a Gray pointer
       moves one bit per sample and data is stable before its pointer
   * - ``set_false_path -hold`` from ``clk`` to ``egr_clk`` and back
     - flat
     - no hold relation exists between unrelated edges
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_n`` and
       ``egr_rst_n``
     - flat, counted from the block's pins
     - each reset enters synchronizers in both domains, which must see its
       edge within one cycle of each other
   * - ``set_false_path -hold`` from ``rst_n`` and ``egr_rst_n``
     - both
     - no hold or removal check applies to an input without a clock

Flat timing carries the two crossing bounds in place of the clock groups,
because an asynchronous group would remove the bounds. It also reads the
slice's SPEF once for each instance (``read_spef -path u_sliceN``), loads the
register files' libraries and derates them by 10% (0.90 early, 1.10 late),
as the block's SDC does wherever those libraries are loaded.

Scan
----

Each chain shifts one bit per edge of its clock while ``scan_en`` is high,
and the clock gates are open then. The scan flops have only an inverting
output, and a chain of odd length returns its pattern inverted. The lengths
are those of the scan shift check of run 24 on release 1.1's ECO'd top,
41,585 flops in all. Chain 40 starts with the eight ``FLAG_MASK`` flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Pins
     - Output
   * - 5s, slice s
     - ``clk``
     - 928
     - south, under slice s
     - as shifted in
   * - 5s+1, slice s
     - ``clk``
     - 920
     - south, under slice s
     - as shifted in
   * - 5s+2 and 5s+3, slice s
     - ``clk``
     - 924 each
     - south, under slice s
     - as shifted in
   * - 5s+4, slice s
     - ``egr_clk``
     - 1,284
     - south, under slice s
     - as shifted in
   * - 40
     - ``clk``
     - 864
     - west
     - as shifted in
   * - 41
     - ``clk``
     - 855
     - west
     - inverted
   * - 42
     - ``egr_clk``
     - 26
     - west
     - as shifted in

Metal-only ECO
--------------

Release 1.4's layouts at 800 MHz hold groups of spare cells in the slice and
at the top (:doc:`floorplan`, Spare cells, and :doc:`top_floorplan`, Spare
cells), so that a change after tape-out can be made by rewiring them, and so
do release 1.3's. Releases 1.0.1, 1.1 and 1.2 and the 850 MHz grade hold
none, so a change to them places new cells, as release 1.1's ECO did.

A metal-only ECO changes metal and vias only. Every cell, fill included,
keeps its master and its place, and no cell is added or removed. Sign-off
judges such an ECO by its ``[frozen]`` table against the base layout, with
``base_layers`` among the kept items. Where ``clock_tree`` is kept as well, a
spare flop joined to a clock net is a new sink of the tree and must be named
among the table's exceptions, as the ``FLAG_MASK`` flops were in release
1.1's ECO. A change inside the slice changes all eight slices, which share
one layout.

Spare cells are named by their group:

.. list-table::
   :header-rows: 1

   * - Cell
     - Name
     - Example
   * - spare
     - ``spare_REGION_GROUP_FUNCTION_N``
     - ``spare_cfg_48_ao22_0``
   * - tie cell
     - ``spare_REGION_GROUP_tielo_N`` or ``spare_REGION_GROUP_tiehi_N``
     - ``spare_cfg_48_tielo_1``

REGION is ``grid`` or the dense region, GROUP the group's number within the
level, FUNCTION the cell name's function in lower case and N the count of
that function within the group. A tie net has the name of its tie cell with
``_net`` added (``spare_cfg_48_tielo_1_net``). The
placement stage writes ``spares.rpt`` to the level's reports, with the
counts by master and region and each group's region, point and cells.

A spare is free while every one of its inputs is on its group's tie nets. An
ECO script takes the free spare of the wanted function nearest to the logic
that it joins and clears dont-touch on the spare and on the tie nets that it
leaves. It then moves the spare's inputs and output to their new nets and
leaves every unused input on a tie of the group, high or low as the function
needs (:doc:`floorplan`, Spare cells, gives which inputs of each function are
tied high). A spare flop also gets its clock and data, and its scan input and
scan enable stay on their ties, so it is in no chain and the chain lengths
above do not change. The touched nets are routed incrementally. After an ECO
``make GRADE=r14 check-spares`` fails on the spares that it used, because
their inputs have left the ties.

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``eci.gds`` (slices merged), ``eci.lef`` (supply pins on M9),
       ``eci_slice.gds``, ``eci_slice.lef``
   * - die
     - ``eci.def`` and ``eci_slice.def``, the routed layouts
   * - timing
     - ``eci_CORNER.lib`` and ``eci_slice_CORNER.lib`` (function mode),
       ``eci_shift_CORNER.lib`` and ``eci_slice_shift_CORNER.lib`` (shift
       mode), where CORNER is slow, typical or fast, written by the layout
       flow on its own extraction
   * - netlist
     - ``eci.v`` and ``eci_slice.v``, with scan
   * - parasitics
     - ``eci_CORNER.spef`` and ``eci_slice_CORNER.spef``, sign-off's
       extraction
   * - constraints
     - ``LEVEL_MODE_CORNER.sdc``, where LEVEL is ``eci`` or ``eci_slice``
       and MODE is ``func`` or ``shift``, twelve files (such as
       ``eci_func_slow.sdc``)
   * - record
     - ``manifest.txt`` (size and SHA-256 of each file)

The SPEF files are copies of sign-off's own extraction of each level, from
the sign-off folder that ``HANDOFF_SIGNOFF_DIR`` names (``build/signoff`` by
default), and ``make handoff`` stops when one is older than the level's
routed DEF. Sign-off extracts with the platform's one set of rules, so a
level's three SPEF files are the same file. The Liberty views come from the
layout flow's own extraction. Bits 27 to 31 of each ``req_data`` word have no
timing arc, because the unit does not use them.

Each SDC file holds the project's constraints of its level and mode with the
register that the port budgets count from, the one nearest each clock's mean
arrival, written out for its corner as ``-reference_pin``. The files source
no other file and need no procedure of the sign-off command, and their first
lines say from what they were generated. The register was found on the
hand-off's own netlist and SPEF of the corner, for the top with the slice's
Liberty view of the same mode and corner, in the timer of the project's port
timing. Registers within a few tenths of a ps of the mean are many, so the
register differs between corners and can differ from the one that sign-off
picked; in runs 22 and 24 every register named had an arrival within 0.2 ps
of sign-off's pick.

.. list-table:: Reference registers of the ECO'd top's function-mode SDC files, run 24
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``egr_clk``
   * - slow
     - ``u_pipe3.bus_out_wdata[16]``, 429.9 ps
     - ``u_pipe0.core_rst_egr_n``, 423.3 ps
   * - typical
     - ``u_cfg.rdata[9]``, 333.0 ps
     - ``u_pipe4.egr_rst_egr_n``, 327.3 ps
   * - fast
     - ``u_cfg.flag_mask[0]``, 278.1 ps
     - ``u_pipe2.egr_rst_egr_n``, 274.0 ps

The shift-mode files name the same registers. The hand-off check times every
SDC file at SS (setup) and FF (hold) on the hand-off's netlist, Liberty and
SPEF alone, with the sign-off command's folder hidden, and compares each
port's slack with the same session on the project's own constraints. In
runs 22 and 24 all eight comparisons agreed to 0.000 ps, with no port left
unconstrained, and the worst slacks were those of Port budgets.

The register files have a typical timing view only. Slow and fast figures that
involve them are estimates, and sign-off derates them by 10%.

Limits of the views
-------------------

The timing and parasitic views come in three corners: SS at 0.63 V and
100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C. A single extraction
lies behind each level's SPEF (Views), and no view covers a maximum or
minimum RC corner. Sign-off of run 19 read 29.05 pF of wire capacitance on
the top at SS and at FF alike.

The shift-mode Liberty views are written from the shift constraints, with the
function mode's parasitics. At 10 ns they differ little from the function
views. The Liberty views and the SPEF files come from two extractions of the
same layout, the flow's and sign-off's: over the top's nets the median net
has 9% less capacitance and 8% more resistance in sign-off's (run 20).

The SDC files' reference registers are resolved per corner for the layouts of
this hand-off. A changed layout needs them written again (``make handoff``).
A timer that takes an output's reference register on the same side as the
data path, as sign-off's does, reads the outputs looser than the figures of
Port budgets. The crossing bounds inside the slices are in the slices' own
SDC files, which the hand-off includes, and Timing exceptions gives them.

The drop analysis is static only. No dynamic drop was analysed, and sign-off
does not judge current density. Electromigration in the grid and at the bumps
is therefore open. Each slice's current is drawn from the middle of its 27 M6
supply pins.

ASAP7 has no antenna rules. The antenna check had nothing to judge in run 19,
and the LEF gives no antenna figures for the pins.

Before routing, the layout flow estimates wires with fitted values for each
layer (:doc:`rc_fit`). Sign-off and the views use extraction alone. On
release 1.1's ECO'd top the fit held, with at most 13.0 ps between estimated
and extracted setup slack on the top's 1,000 worst endpoints at SS and
10.8 ps on the slice's, against a bound of 25 ps (run 24, both sessions on
the extraction's reference registers; run 23 gives why).

The views of both levels are built by ``make handoff`` on the slice of
release 1.0, which releases 1.0.1 and 1.1 keep byte for byte, and on
release 1.1's ECO'd top. The hand-off check
compares their pins, outline and corners with the netlist, DEF and GDS, and
times the SDC files as Views says, but what the Liberty views' arcs hold
beyond that, whether they carry the derates and how they present the reset
inputs was not examined.
Sign-off of run 19 timed the top on the slices' Liberty views, and the
project's flat check timed the whole unit on the netlists and SPEF of both
levels, with 79.2 ps of setup slack at SS and 12.7 ps of hold slack at FF.

In run 22 both levels passed the sign-off command (``SIGNOFF PASS`` for
``eci_slice`` and ``eci``), and every check of the project's own passed too:
the top's power settings, the scan chains, the reset and pin benches, flat
timing and clock skew (58.1 ps at SS against 100 ps), the floorplan checks,
the drop split, port timing, the wire fit and the stage margins, and
``make handoff`` with its check. The block is signed off at release 1.0.1,
whose layouts are release 1.0's byte for byte.

In run 24 the ECO'd top of release 1.1 passed the sign-off command
(``SIGNOFF PASS`` for ``eci_eco``, 30 checks, the frozen check against
release 1.0.1's top and its goals included) in the working build, and every
check of the project's own passed on it with the slice. Release 1.1 was then
built from a clean checkout of 648793e and passed ``make signoff``, ``signoff
run --release`` on both levels and ``make handoff`` (run 25). The block is
signed off at release 1.1.

850 MHz grade
-------------

The 850 MHz grade (:doc:`grade_850`) is a separate build of release 1.4's
function. Its outlines, pin names, pin edges and M9 supply pins are release
1.1's, so the chip's floorplan, bump plan and routing to the block do not
change between the grades. What the chip sees differently:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4, 800 MHz
     - 850 MHz grade
   * - ``clk`` in function mode
     - 1.25 ns
     - 1.176 ns
   * - Port budgets outside the block
     - 500, 625, 600, 550 and 550 ps
     - the same
   * - M8 straps of the top
     - 1.6 um at a pitch of 5.4 um a pair
     - 1.8 um at a pitch of 5.6 um a pair
   * - Register-file power for the drop analysis
     - 1.5 and 0.8 mW a macro
     - 1.6 and 0.85 mW a macro
   * - Slice power in the top's drop analysis
     - 62.77 mW
     - 66.62 mW
   * - Spare cells
     - in both levels
     - none

The M8 straps lie under the M9 supply pins and inside the block, so they
change nothing at the boundary. The grade builds its slice views in
``build/850/eci_slice/views`` and its hand-off with ``make GRADE=850
handoff``, and the next section gives its figures.

850 MHz grade views
-------------------

``make GRADE=850 handoff`` builds the grade's views into
``build/850/handoff/``, from the grade's slice and its own routed top. The
set has the 38 files of release 1.1's hand-off, with the same names and in
the same order (Views), and the same check. The grade's layouts are those of
run 37, whose DEF checksums ``eco/grade_850_def.sha256`` holds. The clock,
port, power, drop, scan and pin figures below are run 37's, taken from
sign-off's reports, the project's own checks on sign-off's extraction and the
DEF files. No hand-off was built from these layouts in run 37, so the
reference registers and the comparison of the views with release 1.1's files
(Views of the grade, Differences from release 1.1's views) are release 1.2's,
from its hand-off of layout C (run 32), and must be read again from the
grade's next hand-off.

Clocks at 850 MHz
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 850 MHz (1,176 ps)
     - 10 ns
     - 35 ps
     - 8 ps
   * - ``egr_clk``
     - 750 MHz (1,333 ps)
     - 10 ns
     - 40 ps
     - 8 ps

Sign-off measured the mean clock arrival at the top's registers as follows.
The port budgets count from it, as for release 1.1 (Clocks).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 406.6 ps
     - 312.8 ps
     - 259.7 ps
   * - ``egr_clk``
     - 407.6 ps
     - 313.2 ps
     - 258.9 ps

The flat check found ``clk`` at the registers of the whole unit between 390.7
and 449.5 ps at SS, with a skew of 58.8 ps, and 54.2 ps of skew at FF,
against a limit of 100 ps.

Port figures at 850 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.1's port budgets, minimum delays, drive, load and
untimed ports (Port budgets). Only the ``clk`` period is shorter, so every
``clk`` path from or to a port has 74 ps less, and the slack moves further
with the grade's own layout. The slacks below are the worst of each row's
ports at the top, setup at SS and hold at FF, from the project's port timing
on sign-off's extraction in run 37. The last column repeats release 1.1's
setup figure of run 24 for comparison.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack, SS
     - Hold slack, FF
     - Release 1.1 setup slack, SS
   * - ``req_valid``, ``req_data``
     - 340.6
     - 21.8
     - 342.1
   * - ``req_ready``
     - 343.9
     - 30.4
     - 348.3
   * - ``gnt_*``
     - 215.6
     - 16.9
     - 208.3
   * - ``ack_valid``, ``ack_data``
     - 369.6
     - 36.9
     - 337.8
   * - ``ack_ready``
     - 456.1
     - 18.7
     - 350.6
   * - ``cfg_valid``, ``cfg_data``, ``rsp_ready``
     - 190.9
     - 18.3
     - 179.1
   * - ``cfg_ready``, ``rsp_valid``, ``rsp_data``
     - 342.3
     - 53.4
     - 380.3
   * - ``scan_in``, ``scan_out``
     - 209.8
     - 19.3
     - 215.9
   * - every port above, shift mode
     - 4,564.9
     - 16.9
     - 4,479.1

The least setup slack of the outputs is 215.6 ps at ``gnt_valid[16]``, and
of the inputs 190.9 ps at ``cfg_data[0]``. The least hold slack is 16.9 ps
at ``gnt_stamp[193]``, and of the inputs 18.3 ps at ``cfg_valid``.
Sign-off's own slack check gave +191.0 ps of input setup from
``cfg_data[0]``, and as its least output figures +267.7 ps of setup at
``gnt_valid[16]`` and +42.9 ps of hold at ``gnt_stamp[193]``. They are
looser for the reason given under Port budgets, and the table stands in for
them. On the slice alone the least port slacks are +160.0 ps of setup at SS
(``gnt_valid[0]``) and +14.4 ps of hold at FF (``req_data[25]``).

Power and drop
~~~~~~~~~~~~~~

Sign-off put each slice at 66.62 mW at TT on the bench workload at 850 MHz
and the block at 535.75 mW, about 0.77 A on each rail. Of the block's
figure, 532.96 mW are the eight slices and 2.79 mW the top's own cells. The
top's committed power settings give each slice the slice's figure. Of each
slice's 66.62 mW, 60.06 mW are its ten register files: 13.0 mW of the
specification's figures scaled to 850 MHz (1.6 mW a 128x64 and 0.85 mW a
64x64 macro), which sign-off adds, and 47.06 mW from the register files' own
typical model. These power figures, and the drop figures below, rest on that
typical-only model and are estimates.

.. list-table:: Static drop at TT and 0.7 V, estimates, run 37
   :header-rows: 1

   * - Part
     - Limit
     - ``VDD``
     - ``VSS``
   * - slice, from its M6 pins to its rails
     - 1%
     - 0.48% (3.4 mV)
     - 0.53% (3.7 mV)
   * - top, from the bumps to the slices' pins and the top's rails
     - 2%
     - 1.86% (13.0 mV)
     - 1.88% (13.2 mV)
   * - block, both parts added
     -
     - 2.34% (16.4 mV)
     - 2.42% (16.9 mV)
   * - chip, from its supply to the bumps
     - the rest of 3%
     - 0.66% (4.6 mV)
     - 0.58% (4.1 mV)

The top's worst places are at ``u_slice7`` for ``VDD`` and ``u_slice6`` for
``VSS``, as in release 1.1. The slice's worst place on ``VSS`` is the
throttle macro of lane 0 and on ``VDD`` the buffer that drives the register
files' clock pins at (14.2, 127.2 um). The grade's feed points are release
1.1's (Feed points). Against the figures of Static drop the chip's share
grows by 0.01% on ``VDD`` and shrinks by 0.13% on ``VSS``.

Scan of the grade
~~~~~~~~~~~~~~~~~

The chains keep release 1.1's clocks and ports. Release 1.4's slice holds
4,984 scan flops, four more than release 1.1's, and the unit 41,617. The scan
shift check of run 37 passed on all 43 chains, with no mismatch in 256
shifted bits a chain. A chain of odd length returns its pattern inverted
(Scan).

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Release 1.1
     - Output
   * - 5s, 5s+1, 5s+2, 5s+3, slice s
     - 925, 925, 921, 929
     - 928, 920, 924, 924
     - inverted
   * - 5s+4, slice s
     - 1,284
     - the same
     - as shifted in
   * - 40
     - 860
     - 864
     - as shifted in
   * - 41
     - 859
     - 855
     - inverted
   * - 42
     - 26
     - 26
     - as shifted in

The order of the flops in each chain is that of the grade's own netlists,
and patterns must be generated from them.

Outline and pins
~~~~~~~~~~~~~~~~

The outlines are release 1.1's, as the DEF files of run 37 give them:
``eci_slice`` 101.088 by 142.560 um and ``eci`` 889.974 by 157.140 um. Both
levels keep release 1.1's ports, pin names, directions, layers, pin shapes
and edges, and their supply pins (``VDD`` and ``VSS`` on M9 at the top, on
M6 in the slice).

The places of the signal pins on the north and south edges are not release
1.1's. Compared DEF against DEF with release 1.3's, whose pins are release
1.1's, 2,504 of the top's 3,231 signal pins stand elsewhere along their
edge, at most 23.136 um from release 1.1's place, and their order along
these edges differs. The west pins are unchanged. In the slice 421 of its
505 signal pins moved, by at most 23.136 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Moved
     - Largest move
   * - north
     - 1,984
     - 1,632
     - 23.136 um
   * - south
     - 1,170
     - 872
     - 6.816 um
   * - west
     - 77
     - 0
     -

The north and south places given in Pins are therefore release 1.1's only,
and the chip's routing to the grade must take its places from the grade's
own DEF or LEF.

Views of the grade
~~~~~~~~~~~~~~~~~~

The SDC files name the reference registers of the port budgets, which the
hand-off finds on the grade's netlist and on sign-off's extraction. Release
1.2's hand-off (run 32) named those below on layout C. The shift-mode files
of the top name the same registers.

.. list-table:: Reference registers of the grade's top, function mode
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``egr_clk``
   * - slow
     - ``u_cfg.flags_count[2]``, 435.6 ps
     - ``u_pipe5.core_rst_egr_n``, 439.7 ps
   * - typical
     - ``u_pipe0.flag_out_dest[9]``, 337.5 ps
     - ``u_pipe3.core_rst_egr_n``, 339.8 ps
   * - fast
     - ``u_pipe0.rsp_out_data[22]``, 282.5 ps
     - ``u_pipe3.core_rst_egr_n``, 284.3 ps

The hand-off check of run 32 compared pins, outline, corners and the
manifest of both levels and timed every SDC file against the grade's
constraints (``constraints/eci_slice_func_850.sdc`` and
``constraints/eci_func_850.sdc`` in function mode, release 1.1's shift
constraints in shift mode). All eight
comparisons agreed to 0.000 ps, no port was left unconstrained, and the worst
slacks were those of Port figures at 850 MHz. The check found that the two
levels agree, and the hand-off run exited 0. Its four damaged copies
(``make GRADE=850 check-handoff-cases`` on the same hand-off) each failed the
check with its own message.

The register files have a typical timing view only, so slow and fast figures
that involve them are estimates, as in release 1.1. The limits of release
1.1's views (Limits of the views) hold for the grade's views too.

Differences from release 1.1's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison below was made on release 1.2's hand-off of run 32, the
grade's layout C on release 1.1's function. Release 1.4's grade differs from
release 1.1's views in the same kinds of item, and its netlists in function
too. Every file of the set differs from release 1.1's in size and checksum,
because the grade's layouts and netlists are its own. The SDC files, the
slice's Liberty views and LEF, both DEF files and both netlists were compared
with release 1.1's file against file, the SDC files through the constraints
that they are generated from. Release 1.1's top Liberty views, top LEF, GDS
and SPEF files were compared by size and checksum alone. The differences
found:

.. list-table::
   :header-rows: 1

   * - View
     - Difference
   * - function-mode SDC files of both levels
     - ``clk`` period 1,176 ps against 1,250 ps
   * - function-mode SDC files of the slice
     - the band ports' budgets, 588 ps against 625 ps
   * - all SDC files
     - the reference registers of the port budgets (Views of the grade),
       which the grade's layouts resolve
   * - Liberty views of the slice
     - the same library names, pins, clock pins, supply pins, kinds of arc
       and conditions, with the arc values of the grade's layout. At the
       slow corner the largest delay is 742.3 ps (``flag_dest[2]``) against
       730.0 ps (``req_ready[0]``), the largest value of each pin's arcs
       moves by -138.4 to +63.0 ps on the outputs (``gnt_pace[0]`` the
       most) and by -51.0 to +38.3 ps in the inputs' setup tables
   * - Liberty views of the top
     - the arc values of the grade's top, with 1,009.6 ps the largest delay
       at the slow corner. Their pins, clock pins and supply pins agree with
       the grade's netlist, DEF and SDC files (the hand-off check), and the
       netlist's ports are release 1.1's
   * - DEF files and the slice's LEF
     - the places of the north and south signal pins (Outline and pins), and
       the slice's obstructions
   * - netlists
     - the same ports, the grade's cells and scan order (Scan of the grade)
   * - GDS and SPEF
     - the grade's layouts and sign-off's extraction of them. The GDS files
       were not compared shape by shape, and the top's wider M8 straps
       (:doc:`grade_850`, section Power) lie inside the block

Release 1.4
-----------

Release 1.4 is the 800 MHz product: release 1.1's function with the mends of
release 1.4, built from synthesis with spare cells for metal-only ECOs
(Metal-only ECO above). Its views are built in ``build/r14`` and handed off
by ``make GRADE=r14 handoff`` into ``build/r14/handoff``, the same 38 files
as release 1.1's. No hand-off was built from release 1.4's layouts in run 37,
so the figures below come from sign-off's reports, the project's own checks
and the DEF files of run 37, whose checksums ``eco/release_1.4_def.sha256``
holds.

The outline, pin names, directions, layers and shapes, the west pins, the M9
supply pins and bump plan, the clocks, the port budgets and the constraints
are release 1.1's. The north and south signal pins stand elsewhere along
their edges. Compared DEF against DEF with release 1.3's, whose pins are
release 1.1's, 1,672 of the top's 1,984 north pins and 896 of its 1,170
south pins moved, by at most 23.232 um, and their order along these edges
differs. In the slice 427 of 505 signal pins moved, by at most 23.232 um.
The places given in Pins are therefore release 1.1's only, and the chip's
routing must take them from release 1.4's DEF or LEF. The differences from
release 1.1's views:

.. list-table::
   :header-rows: 1

   * - View
     - Difference
   * - netlists
     - release 1.4's cells and scan order; the ports are release 1.1's. Each
       level holds spare cells named ``spare_*`` with inputs on tie cells
       and outputs open; the spare flops are in no scan chain
   * - scan chains
     - the slice's chains hold 929, 921, 925, 925 and 1,284 flops and the
       top's own 860, 859 and 26, 41,617 in the unit, so chains 5s to 5s+3
       and 41 return their pattern inverted
   * - DEF files, GDS
     - release 1.4's layouts, with the north and south pins moved as above;
       the slice's obstructions in its LEF follow its own routing
   * - Liberty views
     - the same library names, pins, clock pins, supply pins and kinds of
       arc, with the arc values of release 1.4's layouts
   * - SDC files
     - release 1.1's constraints, with the reference registers of the port
       budgets that release 1.4's layouts resolve
   * - SPEF
     - sign-off's extraction of release 1.4's layouts
   * - power for the drop analysis
     - 62.77 mW a slice against 63.05 mW; the top's drop 1.91% on ``VDD``
       and 1.78% on ``VSS``, against 1.92% and 1.79%

The port figures at the top (project's port timing on sign-off's
extraction, setup at SS then hold at FF), release 1.4's of run 37:

.. list-table::
   :header-rows: 1

   * - Interface
     - Release 1.1
     - Release 1.4
   * - requests in, ``req_ready`` out
     - +342.1, +28.8 ps; +348.3, +44.4 ps
     - +380.8, +25.6 ps; +439.4, +37.8 ps
   * - grants out
     - +208.3, +36.6 ps
     - +268.5, +19.7 ps
   * - acknowledgments in, ``ack_ready`` out
     - +337.8, +32.9 ps; +350.6, +26.8 ps
     - +367.8, +19.6 ps; +450.0, +21.4 ps
   * - configuration in, ``cfg_ready`` out
     - +188.0, +51.0 ps; +410.3, +64.1 ps
     - +219.2, +18.3 ps; +450.0, +54.3 ps
   * - responses out, ``rsp_ready`` in
     - +380.3, +50.6 ps; +179.1, +54.9 ps
     - +433.6, +43.1 ps; +231.4, +20.2 ps

Release 1.4's top keeps less hold in hand at its inputs than release 1.1's
(18.3 ps at ``cfg_data[29]`` against 28.8 ps at the requests), because hold
is mended to the top's 20 ps margin and not padded past it. The chip's own
hold budget at the block's inputs stays 0 ps at FF. Sign-off's port table
reads the grants at +321.6 ps (``gnt_valid[19]``), looser for the reason
given under Port budgets. Release 1.3's views, with release 1.1's pin
places, are built at commit 6f58fc4.
