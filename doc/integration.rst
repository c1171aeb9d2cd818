Integration notes
=================

The unit is delivered as one hard block, ``eci``, with its eight slices
already placed inside it. Chip integration places the strip between the port
schedulers to the north and the egress pipes to the south, connects the
ports on their edges, and feeds the grid from M9.

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``eci.gds`` (slices merged), ``eci.lef`` (supply pins on M9)
   * - timing
     - ``eci_slow.lib``, ``eci_typical.lib``, ``eci_fast.lib`` (function
       mode)
   * - netlist
     - ``eci.v`` and ``eci_slice.v``, with scan
   * - parasitics
     - ``eci_CORNER.spef`` and ``eci_slice_CORNER.spef``
   * - constraints
     - ``eci_func.sdc``, ``eci_shift.sdc``
   * - record
     - ``manifest.txt`` (size and SHA-256 of each file)

Each level is extracted once with the platform's rules, so its three SPEF
files have the same content. Bits 27 to 31 of each ``req_data`` word have no
timing arc, because the unit does not use them.

The SRAM macros have a typical timing view only. Slow and fast figures that
involve them are estimates, and sign-off derates them by 10%.

Clocks and resets
-----------------

``clk`` (800 MHz) and ``egr_clk`` (750 MHz) enter at the middle of the south
edge and are asynchronous to each other. Every path between them inside the
block ends in a synchronizer or a FIFO whose pointer is synchronized, and is
bounded to 1,000 ps. No path of the block's ports crosses between them, so
the chip needs no exception for the block's ports beyond its own clock
groups.

``rst_n`` and ``egr_rst_n`` may be asserted and released asynchronously, but
both clocks must run while a reset is low, for at least 4 cycles of each.
After ``rst_n`` the block needs 128 cycles for its table sweep and 4,096
cycles of quiet time before it accepts requests (:doc:`interface`, Resets).
Power-on sequencing must allow about 5.3 us after ``rst_n`` rises before
traffic is expected.

Configuration
-------------

The configuration stream has no framing signals. After every core reset, the
sender must send three sync words (``0xFFFFFFFF``) before its first packet,
and the receiver of the response stream must skip the three sync words that
precede the first response. Every packet gets a two-word response, and one
packet is in flight at a time.

Software sets the limits and the bucket registers of all slices with writes
to target 8, and keeps ``RENEW`` at most half of ``LEASE``. After an egress
reset alone it issues a count clear to every slice, because the
acknowledgments lost in the FIFOs leave counts too high.

Test
----

Scan chains are stitched by location in each slice and in the top. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains of each slice enter
and leave on the south edge below that slice; the top's chains 40 to 42
enter at the west end. No chain crosses a clock domain, and clock gates are
transparent while ``scan_en`` is high. Chains invert where the scan flops
have only an inverted output. Their lengths and polarity are in the scan
report of each level.

Power
-----

Power and ground enter on the M9 straps. The block's static drop limit is
2% at the top and 1% inside each slice, so the 3% per rail of the chip's
budget for the block is met when the chip grid delivers the nominal supply to
the M9 feed points named in :doc:`top_floorplan`.
