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
from the slice's LEF. The figures below are for a slice of 100.032 by
136.08 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 879.822 by 149.040 um, aspect ratio 5.9:1
   * - Core
     - die less 1.08 um on every side
   * - West block
     - x 1.08 to 26.13 um, full core height (25.05 um wide)
   * - Band
     - y 1.08 to 11.88 um (10.8 um, 40 rows) along the whole strip
   * - Slices
     - ``u_slice0`` to ``u_slice7`` at y 11.88 um, west to east
   * - Slice pitch
     - 105.84 um
   * - Channel between slices
     - 5.808 um
   * - Channel west of ``u_slice0``, east of ``u_slice7``
     - 5.84 um, 5.86 um
   * - Margin north of the slices
     - 1.08 um

Slice origins are snapped to 0.432 um, the common multiple of the placement
site (0.054 um) and the M5 track pitch (0.048 um), so the slices' M5 pins stay
on the top's tracks. Slice s is placed at x = 31.968 + 105.84 s um.

.. list-table:: Slice positions
   :header-rows: 1

   * - Instance
     - x (um)
     - Instance
     - x (um)
   * - ``u_slice0``
     - 31.968
     - ``u_slice4``
     - 455.328
   * - ``u_slice1``
     - 137.808
     - ``u_slice5``
     - 561.168
   * - ``u_slice2``
     - 243.648
     - ``u_slice6``
     - 667.008
   * - ``u_slice3``
     - 349.488
     - ``u_slice7``
     - 772.848

Channels carry no cells. Rows are cut within one channel width of each slice
and within 0.54 um below it, which leaves rows only in the west block and in
the band, and a placement blockage covers the slices and channels as well.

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

The regions are inclusive. The placer keeps every cell of no region out of all
regions, so the trunk rows are the only free rows and are kept free of
regions. Registers are assigned to a region by instance name (``u_pipe<s>``
and the west units). Cells that synthesis left without a name from their
module follow the region of most of their neighbours.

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
     - the channel between ``u_slice3`` and ``u_slice4``, x 451.75 and
       453.10 um
   * - ``cfg_*``, ``rsp_*``, ``rst_n``, ``egr_rst_n``, ``scan_en``,
       ``scan_in`` and ``scan_out`` 40 to 42
     - west
     - M4
     - from the north end down, 1.344 um apart, in that order

A north or south port and its slice pin share one x, so each joins its slice
with a straight vertical wire of about 1 um (north) or 12 um (south, across
the band). The pin script takes each x from the placed slice's pin, so the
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
     - 21.6
   * - M7
     - straps over the whole strip, slices included
     - 0.544
     - 10.8
   * - M8
     - straps
     - 1.6
     - 21.6
   * - M9
     - straps, the top's supply pins
     - 1.6
     - 43.2

Each slice is joined by a macro grid that places V6 cuts where the top's M7
straps cross the slice's M6 supply pins. Cuts between M6 and M7 use a pitch of
0.34 by 0.08 um and cuts between M8 and M9 a pitch of 0.114 um, because the
default via arrays break the cut spacing rules on ASAP7. Core grid straps on
M5 and M6 stop at the slices' obstructions.

The static IR drop budget of 3% of the supply per rail is split into 1% inside
a slice, from its M6 pins to its rails, and 2% at the top, from the M9 straps
to the slice pins and to the rails of the band and west block. Sign-off holds
the top to 2%.

Early results
-------------

The floorplan, grid, pins, placement and one global route were run on a
provisional abstract of the slice and a stand-in netlist of the top (the
``eci_pipe`` stages as written, a reduced west block), at 4 threads. The
global route held every layer to 75% of its tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Overflow after global route, whole die and band
     - 0 on every layer
   * - Band, busiest cut, M4
     - 61 of 247 tracks (24.7%)
   * - Band, busiest cut, M6
     - 44 of 185 tracks (23.8%)
   * - Placed setup slack, ideal clocks, SS
     - -91 ps, one path (reset pipeline to ``u_pipe7``)
   * - Setup slack after global route
     - met
   * - Hold slack, ideal clocks
     - 51 ps

Slice timing and insertion delay were not modelled in this run, so these
figures cover only the top's own paths.
