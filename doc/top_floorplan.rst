Top floorplan
=============

The top level ``eci`` is a strip of eight hardened slices in one row, with the
shared logic in a west block and a band along the south edge. The slices
route M1 to M6, so only M7 is free over them, and it runs vertically. Every
top-level path along the strip therefore runs in the band, and the band is
sized from its wire count. The top routes signals up to M7, and M8 and M9
carry power only. The slice itself is described in :doc:`floorplan`.

Outline
-------

All sizes follow from the slice outline, which the floorplan script reads
from the slice's LEF. The slice is frozen at 101.088 by 142.560 um
(14,411.1 um2, derived in :doc:`floorplan`), and the figures below are for
it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 889.974 by 157.140 um (139,850.5 um2), aspect ratio 5.7:1
   * - Core
     - die less 1.08 um on every side
   * - West block
     - x 1.08 to 26.13 um, full core height (25.05 um wide)
   * - Band
     - y 1.08 to 11.88 um (10.8 um, 40 rows) along the whole strip
   * - Slices
     - ``u_slice0`` to ``u_slice7`` at y 11.88 um, west to east, tops at
       155.52 um
   * - Slice pitch
     - 107.136 um
   * - Channel between slices
     - 6.048 um
   * - Channel west of ``u_slice0``, east of ``u_slice7``
     - 5.84 um, 5.89 um
   * - North rows, above the slices
     - 0.54 um clear, then 4 rows (1.08 um, y 156.06 to 157.14 um) for the
       port buffers, then the die margin of 1.08 um

Slice origins are snapped to 0.432 um, the common multiple of the placement
site (0.054 um) and the M5 track pitch (0.048 um), so the slices' M5 pins stay
on the top's tracks. Slice s is placed at x = 31.968 + 107.136 s um.

.. list-table:: Slice positions
   :header-rows: 1

   * - Instance
     - x (um)
     - Instance
     - x (um)
   * - ``u_slice0``
     - 31.968
     - ``u_slice4``
     - 460.512
   * - ``u_slice1``
     - 139.104
     - ``u_slice5``
     - 567.648
   * - ``u_slice2``
     - 246.240
     - ``u_slice6``
     - 674.784
   * - ``u_slice3``
     - 353.376
     - ``u_slice7``
     - 781.920

Channels carry no cells. Rows are cut within one channel width of each slice
and within 0.54 um above and below it, which leaves rows only in the west
block, in the band and in four rows above the slices that hold the buffers of
the north ports. A placement blockage covers the slices and channels as well.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Area
     - Contents
   * - ``west``
     - the west block
     - ``eci_cfg``, ``eci_flag_arb``, ``eci_class_table``, ``eci_reset``
   * - ``band_0`` to ``band_7``
     - the band under slice s and half of each adjacent channel, y 3.24 to
       11.34 um
     - band stage ``eci_pipe`` of slice s
   * - trunk rows
     - the band's lowest 8 rows (y 1.08 to 3.24 um), no region
     - clock trunks, reset and ``scan_en`` trees, repair buffers

The regions are inclusive and hold during global placement only, where they
keep each stage under its slice and leave the trunk rows to cells of no
region. Registers are assigned to a region by instance name (``u_pipe<s>``
and the west units). Cells that synthesis left without a name from their
module follow the region of most of their neighbours. The regions are then
removed, because the legalizer keeps a cell of no region out of every region:
a repair buffer or clock buffer that serves the west block would otherwise be
moved to the trunk rows, up to 400 um from its net, as it was in a trial run.
Cells added after global placement are legalized next to the place that the
repair or the tree builder gave them.

Every cell of the west block keeps free sites on each side during
placement (``west_padding``), one by default and two in release 1.4's top
(``flow/eci_r14.tcl``). Packed, the block's upper part sent the detailed
route of the register read-back multiplexer up to M7 through via stacks
where the global route had kept it low, and those paths came out 30 to
42 ps slower extracted than estimated, over the wire fit's bound
(:doc:`rc_fit`, run 18). With one site and the band spacing of Routing,
release 1.4's top still read a wire fit of 25.8 ps on the read-back into
``u_cfg``, and with two sites 17.2 ps (run 37).

Band height
-----------

The band runs east-west, so its capacity is the horizontal tracks of M4 and
M6. M2 serves the cells' own wiring and is not counted.

.. list-table:: Horizontal tracks
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks per um
     - At 75% use
   * - M4
     - 0.048
     - 20.8
     - 15.6
   * - M6
     - 0.064
     - 15.6
     - 11.7
   * - Both
     -
     - 36.5
     - 27.3

.. list-table:: Demand at the busiest cut (west of ``u_slice0``)
   :header-rows: 1

   * - Path
     - Nets
   * - Flag stream
     - 15
   * - Class broadcast
     - 18
   * - Configuration bus
     - 46
   * - Response bus
     - 33
   * - Resets (four) and ``scan_en``
     - 5
   * - Clock trunks, two at double spacing
     - 4 tracks
   * - Total
     - 121 tracks

The wires along the strip alone need 121 / 27.3 = 4.4 um. Under each slice
the band also carries the stage's own nets to the slice: about 120 band-facing
slice pins, spread over the slice's south edge, reached along the band from a
stage that lies anywhere in its 106 um segment. With these the demand under a
slice is about 240 tracks, or 8.8 um at 75%. One VDD and VSS pair of M6 straps
runs in the band (about 18 M6 tracks, 0.7 um), and the rows stop 0.54 um
below the slices for pin access. The band is therefore 10.8 um, 40 rows, of
which 38 hold cells.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``req_valid``, ``req_data``, ``req_ready``, ``gnt_*`` of ports 4s to
       4s+3
     - north
     - M5
     - directly above the matching pin of slice s, in port order
   * - ``ack_valid``, ``ack_data``, ``ack_ready`` of ports 4s to 4s+3
     - south
     - M5
     - directly below the matching pin of slice s
   * - ``scan_in``, ``scan_out`` 5s to 5s+4
     - south
     - M5
     - directly below the matching pin of slice s
   * - ``clk``, ``egr_clk``
     - south
     - M5
     - the channel between ``u_slice3`` and ``u_slice4``, x 456.828 and
       458.172 um
   * - ``cfg_*``, ``rsp_*``, ``rst_n``, ``egr_rst_n``, ``scan_en``,
       ``scan_in`` and ``scan_out`` 40 to 42
     - west
     - M4
     - from the north end down, 1.344 um apart, in that order

A north or south port and its slice pin share one x. The port's buffer is
placed next to the port, in the north rows or in the band's lowest rows, and a
straight vertical wire of about 2 um (north) or 11 um (south, across the band)
joins it to the slice pin. The pin script takes each x from the placed slice's pin, so the
plan follows the slice's own pin plan.

Power
-----

Power comes down from M8 and M9 straps through M7 to the slices' M6 supply
pins. The band and the west block have rails of their own, joined to M7 by M5
straps and M6 pairs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows of the band and west block
     - 0.018
     - 0.54
   * - M5
     - straps, band and west block
     - 0.12
     - 10.8
   * - M6
     - VDD and VSS pairs 0.5 um apart, one in the band
     - 0.288
     - 10.8
   * - M7
     - VSS and VDD pairs 0.5 um apart over the whole strip, one pair over
       the middle of every slice
     - 0.544
     - 5.952
   * - M8
     - straps
     - 1.6
     - 5.4
   * - M9
     - straps, the top's supply pins
     - 1.6
     - 43.2

Each slice is joined by a macro grid that places V6 cuts where the top's M7
straps cross the slice's M6 supply pins. Cuts between M6 and M7 use a pitch of
0.34 by 0.08 um and cuts between M8 and M9 a pitch of 0.114 um, because the
default via arrays break the cut spacing rules on ASAP7. Core grid straps on
M5 and M6 stop 1.0 um short of a slice's sides and 0.27 um short of its top
and bottom edges (the halo of the slice grid), because a strap that ends on
the slice's obstruction breaks the M6 spacing rule.

Sign-off's drop analysis takes a slice's current from the middle of each of
its 27 M6 supply pins, and each pin carries it along its 0.288 um width to the
nearest M7 strap of its net. With M7 at a pitch of 5.4 um, which does not
divide the slice pitch of 107.136 um, the distance from a slice's middle to
its nearest VDD strap varied from 0.05 to 2.5 um between slices, and the
slice's drop with it, from 7.9 to 15.3 mV. The M7 pitch is therefore 5.952 um,
18 to a slice pitch, with a VSS and VDD pair 0.5 um apart straddling the
middle of every slice, so each net's nearest strap is 0.52 um from it. The
grid stage computes the offset from the slices' placement and stops if the
slice pitch is not a whole number of M7 pitches.

The north rows have an M6 pair of their own. Where a pair of the regular
pitch reaches into those rows, pdngen cuts the VDD strap of one pair, and a
trial with a slice of 530 rows left the north rows with a drop of 69%. The
grid stage therefore stops when a regular pair comes within a strap width
of the north rows' pair, and the regular offset must then move.

The static IR drop budget of 3% of the supply per rail is split into 1% inside
a slice, from its M6 pins to its rails, and 2% at the top, from the bumps on
the M9 straps to the slice pins and to the rails of the band and west block.
Sign-off holds the top to 2%. The M6 pairs are 10.8 um apart because the west
block's M5 straps, 0.12 um wide, carry its current between pairs: at 21.6 um
the drop there was 2.6%, against 1.8% at the slices' pins.

Feed points
~~~~~~~~~~~

The top is fed from micro-bumps of 16 um on its M9 straps. C4 bumps, at a
pitch of 150 um or more, would leave a die 158 um tall a single row, with the
bumps of one net 300 um or more apart along it, so the unit is taken to be
mounted on micro-bumps, as a die on an interposer or in a stack is. The bumps
stand in eight rows 19.44 um apart, centred on the die height (y 10.53 to
146.61 um). The nets take turns by row, VSS in the lowest, and each row has a
bump on every M9 strap of its net. The bumps of one net thus form a lattice of
43.2 um along the strip by 38.88 um across it, and those of the other net sit
at the centres of that lattice, 29.1 um from their nearest neighbours, which
leaves 13 um between pads. Feeding the grid over all of its top straps would
show almost no drop, so sign-off is given the bumps as ``power.sources``. Each
bump is modelled as the points of its strap under the pad, 2 um apart, since
a single point per bump overstates the drop in the thin M9 straps. The
``ir`` stage writes these points (720 on VDD, 756 on VSS) as a ``[power]``
table in ``build/eci/power_sources.toml``.

A run of the top's power check with no slice run under ``build/signoff`` on
the slice's current GDS counted the slices at no power at all (2.8 mW for the
whole top), so each slice is given its power as ``power.macro_mw``. It takes
``power_mw`` of the slice's whole sign-off run, 62.98 mW in run 16. That run
simulates ``u_slice0`` on the top's workload, and ``power_mw`` is its total
with the register files, which ``macro_power_mw`` (56.55 mW) gives alone. The
top adds the figure to each slice as it stands, so all eight draw the power of
``u_slice0``.

``make top-power-settings`` writes the slice power and the feed points into
``signoff/eci.power.toml`` (``eci_r14.power.toml`` and ``eci_850.power.toml``
with ``GRADE``), which is committed and which the top's configuration
includes. ``make signoff`` runs ``make check-top-power`` between the slice's
sign-off and the top's. It fails when the slice's report is not of a whole
run on the slice's current GDS, when the slice's power is more than 0.01%
off the committed figure, or when the feed points of the ``ir`` stage differ
from the committed ones. The copy that the configuration held before was
taken on a die 1.08 um taller and lay 0.54 um above the present points. Run 16
used that copy and 62.95 mW a slice (1.91% on VDD, 1.80% on VSS). Sign-off
``--only power,ir`` on the build of run 16 read 1.91% and 1.80% with the old
copy at 62.98 mW, and 1.92% and 1.78% with the generated file, so the moved
points make the difference.

.. list-table:: Static drop at TT, 0.7 V, trial runs with a slice of 101.088 by 119.07 um
   :header-rows: 1

   * - Bumps
     - M6 pitch (um)
     - VDD
     - VSS
     - Worst place
   * - two rows
     - 21.6
     - 2.62%
     - 1.73%
     - west block rails
   * - three rows
     - 21.6
     - 2.35%
     - 1.33%
     - west block rails
   * - three rows
     - 10.8
     - 1.40%
     - 1.28%
     - west block rails (VDD), ``u_slice0`` pins (VSS)

These trial figures are the flow's own estimate of the drop, since removed,
at 30 mW for each slice.

The slice of 143.640 um at its sign-off power of 62.8 mW left the earlier
grid (M7 and M8 at 10.8 and 21.6 um, bumps on every M9 strap in three rows)
at 2.69% and 2.90%. The grid was solved again on the routed top with each
slice at 62.8 mW and sign-off's layer resistances, the top's own cells left
out:

.. list-table:: Static drop at TT, 0.7 V, trial solutions on the routed top, 62.8 mW a slice
   :header-rows: 1

   * - Bumps
     - M7, M8 pitch (um)
     - VDD
     - VSS
   * - every M9 strap, three rows
     - 10.8, 21.6
     - 2.69%
     - 2.90%
   * - eight rows, VDD lowest
     - 10.8, 5.4
     - 1.44%
     - 0.84%
   * - eight rows, VSS lowest
     - 10.8, 5.4
     - 0.97%
     - 1.27%
   * - eight rows, VDD lowest
     - 5.4, 5.4
     - 0.89%
     - 0.43%
   * - eight rows, VSS lowest
     - 5.4, 5.4
     - 0.60%
     - 0.72%

M8 and M9 carry the grid alone, so the closer M8 pitch costs no tracks. M7 is
the only signal layer over the slices, but the top routes about 3 mm of wire on
it in all, so its pitch was halved too. Widening the straps instead is
barred by the M8 and M9 width limit of 2.0 um and their minimum cut rule
above 1.8 um. The M9 straps of VSS end 11.9 and 14.1 um from the west and east die
edges, those of VDD 33.5 and 35.7 um. VDD is therefore weakest at the ends
of the strip, under the end slices and, once the top's own cells draw current,
at the west edge of the west block, which no VDD strap of M9 crosses. Giving
VDD the four rows in the middle of the die balances the two rails best.

.. list-table:: Static drop at TT, 0.7 V, before and after
   :header-rows: 1

   * - Run
     - Slice power
     - VDD
     - VSS
     - Worst place
   * - flow ``ir`` stage, earlier grid and bumps, slice of 143.640 um
     - 78.7 mW, typical view at the default activity
     - 3.30%
     - 3.68%
     - centre of the slices' pins (``u_slice7`` for VDD, ``u_slice0`` for
       VSS)
   * - flow ``ir`` stage, present grid and bumps, 2026-12-20 19:07
     - 78.6 mW, typical view at the default activity
     - 1.25%
     - 0.86%
     - west edge of the west block (VDD), ``u_slice6`` pins (VSS)
   * - flow ``ir`` stage, present grid and bumps, 2026-12-20 19:21
     - 63.0 mW, slice sign-off
     - 1.23%
     - 0.81%
     - west block, its west edge (VDD) and rails at x 19 um (VSS)
   * - sign-off ``--only power,ir``, present grid and bumps, 2026-12-20 19:21,
       slices at no power
     - none counted (2.8 mW for the top)
     - 0.54%
     - 0.48%
     - band clock buffers under the slices, ``clkbuf_3_2__f_clk`` (251.4,
       11.1 um) and ``clkbuf_3_0__f_egr_clk`` (690.2, 11.3 um)

The flow's ``ir`` stage of 19:21 took the slice's power from the slice's
``--only power,ir`` run on its current layout. Its worst places lie in the west
block, whose cells draw at the default activity there, and the slices' pins
read at most 0.55% on VDD (``u_slice7``) and 0.69% on VSS (``u_slice6``).
With the slices at 62.95 mW each (``power.macro_mw``), sign-off read 2.19%
and 2.10% on this grid, over the top's 2%, and 1.91% and 1.80% once M7 was
laid in pairs over the slices' middles (clean-checkout run of 4f96f91). The run with the
slices at no power shows the top's own part. Its worst places are cells in
the band's top rows, just under the slices, where 2.8 mW for the whole top
already gives 3.8 mV, so the rails there are fed poorly and will add to the
slices' share.

In release 1.4's sign-off (run 37) each slice draws 62.77 mW, of which
56.55 mW is in its register files, because sign-off adds the specification's
macro power to the register files' own Liberty power. With the register files at the specification's 1.5
and 0.8 mW alone (``make ir-spec-power``, run 21) each slice draws 18.7 mW and
the unit 152.5 mW. The top's drop is then 0.79% on VDD and 0.53% on VSS, and
with the slice's own the levels add to 1.14% and 0.92% (release 1.0's
layouts). Sign-off judges release 1.4's figures of run 37, 1.91% and 1.78%
at the top and 2.35% and 2.28% added, and the grid is sized and kept for
them.

The ``ir`` stage now writes the feed points only, and the drop is sign-off's
alone. The flow's estimate gave each slice its power as an instance power, and
the router's grid analysis spreads that current over the slice's M6 pins,
wherever a strap of the top meets them. Sign-off feeds it in at the middle of
each M6 pin, from where it runs along the pin to the nearest M7 strap of its
net, as the branch currents of its ``ir`` check show. On the routed top of run
16, with the feed points and 62.95 mW a slice that sign-off took, the estimate
read 1.56% on VDD and 0.81% on VSS, against sign-off's 1.91% and 1.80%. A trial on the same top
that shrank each slice pin to its middle and laid the rest of the pin as the
top's own metal read 1.99% and 2.08% with sign-off's layer resistances. Its
worst places were sign-off's (``u_slice7`` and ``u_slice6``), but VSS stayed
0.28 points above, so the estimate was dropped rather than kept beside a
figure that it does not match.

The top built with this grid (``make eci-top``, 2026-12-20 19:06) routed with
no violation and no global route overflow. At the band's busiest cut M4
carried 92 of its 247 tracks (37.2%) and M6 53 of 185 (28.6%), and M7 took
2.9 mm of wire. At the finish stage ``clk`` had 145.7 ps of setup at SS and
15.5 ps of hold at FF, and ``egr_clk`` 311.0 and 19.9 ps. Release 1.4's
top is given under `Results`_.

Scan
----

Scan flops replace the top's flops after the pins are placed, each in the
region of the flop it replaces, and a first global placement orders the
chains. The top's own chains are 40 and 41 on ``clk`` and 42 on ``egr_clk``;
the slices' chains pass through the slices' scan pins to the south ports below
them. The two ``clk`` chains share the domain's flops by x. A chain runs from
its west-edge port down through the west block in rows 5.4 um tall, then east
along the band on every other flop and back west on the rest, so it ends at
the west edge, where its output port is. No hop is then longer than the west
block is tall, and a chain never runs the length of the strip in one hop,
which the function-mode timing of the scan input and output ports would not
allow. Each synchronizer's first stage is stitched into its second, so no
chain ends on a first stage. Each chain's last flop drives the output buffer
that synthesis left on its ``scan_out`` port. The layout stages leave
``scan_en`` free of its case analysis, so that its buffer tree is repaired for
slew and the shift paths for hold. The routed stages and sign-off time the
function mode with ``scan_en`` held low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 40
     - ``clk``
     - 794
   * - 41
     - ``clk``
     - 793
   * - 42
     - ``egr_clk``
     - 26

Clock tree
----------

The clock ports stand in the channel between ``u_slice3`` and ``u_slice4``,
and the tree builder runs the trunks east and west along the band. Each
slice's Liberty view gives its own clock insertion delay (its minimum and
maximum clock tree path), and the tree is balanced against it, so the slices'
registers and the top's registers are clocked at the same time. Core-clock
skew is measured flat, with each slice's netlist and extracted parasitics, and
must stay within 100 ps over the top and all slices. The project's own clock
skew check (``make check-clock-skew``) measures it, and the layout flow does
not repeat it.

Every top port has a buffer of its own, which the slices' port budgets count
on (about 40 ps with up to 15 um of wire). The buffers of the north ports sit
in four rows above the slices, those of the south ports in the band's lowest
rows, and those of the west ports in the west block. Hold from a slice to a
north output port is the tightest check at FF: a slice's view gives its
earliest clock-to-output, while the port's minimum output delay counts from
the mean arrival at the top's registers. Hold repair pads these outputs in the
north rows.

Routing
-------

Signals route on M2 to M7 and the clock tree on M4 to M7, with every layer
held to 75% of its tracks at global route. M8 and M9 carry the grid alone.
Global route is judged before detailed routing: a band layer over 75% at its
busiest cut, or overflow that the router reports on a named layer, stops the
flow. Overflow that the router reports without a layer is not counted, and
release 1.4's top ended global route with 4 tracks of it, all in the band (y
9.1 to 11.4 um), and the 850 MHz grade's top with 7 (run 37). Repair at the
global-route parasitics follows, then fillers of all three threshold flavours
fill every row ahead of the detailed route, so that the router sees the final
rows.

Nets longer than 50 um along the band take twice the layer's spacing
(``band_net_spacing``) in release 1.4's top and in the 850 MHz grade's.
Packed, the band's wires couple more than the per-layer rc holds, and on the
layer's own spacing release 1.4's top read a wire fit of 83.2 ps at the reset
broadcast's far end (:doc:`rc_fit`, run 37).

ASAP7's technology LEF has no antenna rules, so the antenna check runs and
must find nothing. An ECO round on the extracted routed layout repairs what is
left and routes the touched nets again, and is skipped when nothing fails.

Spare cells
-----------

Release 1.4's top carries groups of the slice's mix, tied and placed as in the
slice (:doc:`floorplan`, Spare cells), on tiles of 40 um, and so does release
1.3's. Releases 1.0.1, 1.1 and 1.2 and the 850 MHz grade have none. The groups
are created once the placement regions are removed, because the legalizer
would keep a cell of no region out of every region. The north rows hold port
buffers only and take their groups for the distance alone. The configuration
block ``u_cfg`` takes 4 more groups, four register bits with their read-back
as in the slice's configuration block. The flag arbiter ``u_flag_arb`` takes 2
for terms in its request and release conditions, where release 1.1's ECO put
the mask's term into ``req_valid``.

.. list-table:: Spare settings of the top, ``flow/eci_r14.tcl``
   :header-rows: 1

   * - Setting
     - Value
   * - ``spare_mix``
     - the slice's
   * - ``spare_pitch``
     - 40 um
   * - ``spare_dense``, region ``cfg``
     - 4 groups at ``u_cfg``
   * - ``spare_dense``, region ``flag``
     - 2 groups at ``u_flag_arb``
   * - ``spare_distance``
     - 40 um
   * - ``spare_tie_loads``
     - 8

In release 1.4's build of run 37 the 48 groups of the grid stand 22 along
the band, 22 in the north rows and 4 in the west block. The west block thus
holds 10 groups, with 10 flops and 90 logic cells, more than the 8 flops and
63 logic cells of release 1.1's ECO. ``make GRADE=r14 check-spares`` gave
the figures below for the top.

.. list-table:: Spares of the top, release 1.4, run 37
   :header-rows: 1

   * - Item
     - Value
   * - Groups
     - 54, of which 48 on the grid, 4 ``cfg`` and 2 ``flag``
   * - Cells
     - 756, of which 54 flops, 486 logic cells and 216 tie cells
   * - Area
     - 78.7 um2, 0.06% of the top's core of 137,593.4 um2
   * - Spare inputs
     - 1,350, on 216 tie nets of at most 8 loads
   * - Farthest cell from its nearest group, of 12,057
     - 30.7 um (``input11466``, group 24)

With the 23 groups of each of the eight slices, the unit holds 238 groups and
347.0 um2 of spares.

Results
-------

The figures below come from release 1.4's top in the working build of
run 37, ``make GRADE=r14 top`` on the synthesized top netlist (6,639 cells)
with the slice's views at 101.088 by 142.560 um. Setup is read at SS and
hold at SS after placement and at FF from the tree on, in function mode.
Placement is timed with ideal clocks, the tree and global route on
estimated wires, and the later stages on extracted parasitics.

.. list-table:: Worst slack by stage (ps), release 1.4, run 37
   :header-rows: 1

   * - Stage
     - ``clk`` setup
     - ``clk`` hold
     - ``egr_clk`` setup
     - ``egr_clk`` hold
   * - place
     - 257.1
     - 37.0 (SS)
     - 381.0
     - 43.2 (SS)
   * - cts
     - 199.5
     - 20.0
     - 364.1
     - 20.4
   * - groute
     - 198.2
     - 2.6
     - 349.9
     - 10.4
   * - route
     - 199.3
     - 10.9
     - 360.7
     - 8.0
   * - eco, finish
     - 217.1
     - 20.0
     - 358.4
     - 20.1

The ECO round repaired hold at FF on extraction to the top's 20 ps floor.
At the busiest cut of the band M4 carried 87 of its 247 tracks (35.2%) and
M6 57 of 185 (30.8%). The detailed route ended with no violation, and
sign-off found none.

The project's own checks on this layout and the slice's
(``make GRADE=r14 checks``) timed the unit flat at +72.6 ps of setup at SS
and +9.7 ps of hold at FF, with a core-clock skew over the top and all eight
slices of 65.2 ps at SS and 40.8 ps at FF (:doc:`checks`, Results).

Before the slice's abstract opened its edges, the detailed route of the top
left 6,583 violations, all but a few dozen on the slices' south edges: every
south pin of the slice (0 to 0.084 um) lay inside an obstruction that
reached 0.042 um below the slice on M1 to M6, so no wire could reach a pin
from the band without touching it.
