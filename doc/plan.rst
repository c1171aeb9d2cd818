Plan
====

The unit ``eci`` is one block on ASAP7. It holds eight identical hardened
slices (``eci_slice``, instances ``u_slice0`` to ``u_slice7``) of four ports
each, and the shared logic of the top level. The ports, registers and
behaviour that a user sees are in :doc:`interface`; this chapter gives the
structure behind them, the clocking and the sizes. The floorplan is in
:doc:`floorplan`.

The RTL is frozen at commit f05fffe. A later change to it needs a reason
from a report, a review or a failing test, and is kept as a patch in
``eco/`` that make applies to a copy. The delivered function, release 1.4,
is the frozen RTL with the ``FLAG_MASK`` patch of release 1.1 and the patch
of release 1.4 (the flag path held clear through a core reset, the bucket
headroom and the delay update's ``SHIFT`` described below). The outline is frozen with it and
locked as a limit of each level: at most 14,412 um2 for the slice die
(101.088 by 142.560 um) and 139,851 um2 for the top die (889.974 by
157.140 um). Sign-off's goals check holds each die to it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Synthesized cells
     - Placed cells
   * - slice
     - ``eci_slice``
     - 8
     - 26,380 and 10 register files
     - 33,304
   * - top
     - ``eci``
     - 1
     - 6,536 of its own
     - 16,370 of its own

Placed cells leave out taps, fill and macros. The sizes are those of release
1.0 (run 19, commit b3ea555), counted by ``make instance-counts`` from each
level's synthesized netlist and routed layout. Logic is every synthesized
cell still in the layout (26,380 less 478 that repair removed in the slice,
6,536 less 136 at the top) and the gates that repair remapped. The product
plan estimated 212,000 placed instances for the unit (eight slices of 25,000
and 12,000 at the top). The synthesized logic of the unit is 2.6% over that
estimate, and its placed cells are 33% over it.

.. list-table:: Instances by kind, run 19
   :header-rows: 1

   * - Kind
     - Slice
     - Top, own
     - Unit (8 slices and the top)
   * - synthesized cells
     - 26,380
     - 6,536
     - 217,576
   * - placed logic
     - 25,902
     - 6,482
     - 213,698
   * - repair buffers
     - 4,657
     - 5,355
     - 42,611
   * - hold cells
     - 2,481
     - 4,299
     - 24,147
   * - clock cells
     - 264
     - 234
     - 2,346
   * - placed cells
     - 33,304
     - 16,370
     - 282,802
   * - taps
     - 3,182
     - 1,953
     - 27,409
   * - fill and decap
     - 45,727
     - 52,060
     - 417,876
   * - register files
     - 10
     - 0
     - 80

The top's hold cells grew from 2,558 in run 16 to 4,299. Its ECO stage now
repairs the routed top up to the 20 ps hold floor on extracted parasitics,
which added 1,822 of them, and placement's repair of the input paths added
39.

Repair cells by cause
~~~~~~~~~~~~~~~~~~~~~

Every stage of the flow that adds cells writes a census of them, naming the
step that put each cell in and its cause (``make instance-census``). A buffer
of electrical repair is put down to the net it serves: a port's net, a net
longer than 60 um in the slice or 50 um at the top (at the top these all run
along the band), a net over its fanout, capacitance or slew limit before the
repair, or else the margin that the router keeps for routing still to come.
A hold cell is put down to the kind of path it delays. The table counts the
cells that stand in the routed layouts of release 1.1 (release 1.0.1's slice
and the ECO'd top, rebuilt with the census) and of release 1.3 (run 33).

.. list-table:: Repair buffers and hold cells by cause, run 33
   :header-rows: 1

   * - Cause
     - Slice 1.1
     - Slice 1.3
     - Top 1.1
     - Top 1.3
   * - input ports
     - 545
     - 461
     - 2,312
     - 2,192
   * - output ports
     - 222
     - 170
     - 1,041
     - 1,037
   * - long nets (top: the band's)
     - 1,551
     - 692
     - 2,044
     - 1,181
   * - fanout
     - 62
     - 14
     - 38
     - 3
   * - slew
     - 1
     - 351
     - 0
     - 39
   * - routing margin
     - 9
     - 219
     - 303
     - 28
   * - slew or capacitance at global placement
     - 1,493
     - 0
     - 261
     - 0
   * - setup
     - 838
     - 1,609
     - 118
     - 189
   * - **repair buffers**
     - **4,721**
     - **3,516**
     - **6,117**
     - **4,669**
   * - hold, input ports
     - 439
     - 453
     - 515
     - 24
   * - hold, output ports
     - 0
     - 0
     - 2,561
     - 463
   * - hold, register files
     - 35
     - 0
     - 0
     - 0
   * - hold, scan chains
     - 1,872
     - 1,112
     - 455
     - 221
   * - hold, other registers
     - 71
     - 14
     - 88
     - 84
   * - **hold cells**
     - **2,417**
     - **1,579**
     - **3,619**
     - **792**

Over the unit (eight slices and the top) the repair buffers fall from 43,885
to 32,797 and the hold cells from 22,955 to 13,424, so release 1.3 has
20,619 fewer added cells than release 1.1. Its placed cells, spares
included, come to 268,391 (``make instance-counts``), 26.6% over the plan's
estimate of 212,000 against 33% before.

The classes were removed at their cause, as follows.

* The slice's timing-driven global placement kept 3,400 buffers of its own
  (7.3% of the cell area), most of them on nets that met every limit; the
  electrical repair after it then found 22 nets to mend. In release 1.3 the
  placement keeps none, and electrical and setup repair put buffers only
  where a limit or a path needs one. Setup repair now buffers more (1,609
  against 838), and the slow nets that the placement had buffered show up
  as slew and routing-margin repairs.
* At the top, the global-route stage of release 1.1 added 1,045 buffers on
  nets into or over the slices, one a net, for the router's own repair
  against crosstalk, which sharpens those edges to about 70 ps. No limit of
  the constraints asks for it and sign-off times no crosstalk, so release
  1.3 ends it (a weakness that the README lists).
* The band's long nets, hops of about 110 um between pipe stages, took one
  to three buffers each (1,199 nets, 1,971 buffers in a trial with the old
  repair). Release 1.3 plans their repeaters at placement, one every 60 um
  towards the loads with the driver sized up to three times its area
  (``band_repeater_spacing``), which leaves 1,181.
* Hold is mended first by the change of least setup cost at every stage that
  repairs it (``hold_mend_stages``), as in the 850 MHz grade, and the top's
  outputs get their hold at the tree stage.

Three classes stay, each limited as stated.

* Port buffers: every top port wired straight to a slice pin keeps its
  buffer, because that buffer is the port's hold delay. A trial without them
  (run 33, trial 1) took out 3,152 buffers and needed 1,528 delay cells at
  the inputs and 1,334 at the outputs instead.
* Scan chains: 1,112 hold cells in each slice delay scan inputs fed straight
  by the neighbouring flop's output, which also drives logic, so only a cell
  before the scan input mends the 15 ps hold margin. Stitching the chains by
  clock-tree leaf after the tree would remove most of them; it was not tried.
* Setup buffers in the slice's bucket and table loops, which the stage
  margins need.

Sign-off's cell area and power of each level:

.. list-table:: Cell area and power at sign-off
   :header-rows: 1

   * - Level
     - ``cell_area_um2``, release 1.1
     - ``cell_area_um2``, release 1.3
     - ``power_mw``, release 1.1
     - ``power_mw``, release 1.3
   * - slice
     - 4,679.2
     - 4,657.6
     - 63.05
     - 63.07
   * - top, own cells
     - 1,800.2
     - 1,638.0
     - 507.32 (with eight slices)
     - 507.32 (with eight slices)

Release 1.1's figures are those of its sign-off runs (runs 22 and 24),
release 1.3's those of run 35. Release 1.3's cell area includes its spares
(33.5 um2 in the slice, 78.7 um2 at the top): without them the slice's cells
take 55 um2 (1.2%) less than release 1.1's and the top's 240 um2 (13%) less.
Power barely moves, because the cells that went are buffers and delay cells
on nets that switch little, and the spares leak. The unit's power is
dominated by the slices' register files, as sign-off prices them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - 35 ps
     - 8 ps
   * - ``egr_clk``
     - 1.333 ns
     - 10 ns
     - 40 ps
     - 8 ps

The clocks are asynchronous. The ``egr_clk`` logic is the write side of each
acknowledgment FIFO, the egress reset synchronizers and pipelines, and the
synchronizers that carry core state into the egress domain. The modes are
``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1). Capture uses the
function mode timing. Setup is timed at SS (0.63 V, 100 C), hold at SS and
FF, with 5% OCV on cells and nets and 10% on the macros, which have a typical
view only.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Per slice
     - Organization
   * - Count
     - ``fakeregfile_128x64``
     - 4, one per lane
     - word ``D[9:3]``, byte ``D[2:0]``, 8-bit count
   * - Delay
     - ``fakeregfile_128x64``
     - 2
     - bank ``D[9]``, word ``D[8:2]``, slot ``D[1:0]``, 16-bit average
   * - Throttle
     - ``fakeregfile_64x64``
     - 4, one per lane
     - word ``D[9:4]``, nibble ``D[3:0]``, 4-bit class

Each macro is used through its wrapper (``eci_ram_128x64``,
``eci_ram_64x64``) with both clock pins on ``clk``. Every write is masked to
the field that changes, except the clearing sweeps, which write whole words.
The project's own model of each macro reads synchronously: the address is
taken on an edge and the word appears after it. A read and a write of the
same word on one edge return X for the bits being written and the stored
value elsewhere, so any use of such data shows in four-state simulation.
The design never uses it, because each read-modify-write loop has a bypass.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Function
   * - ``eci_lane``
     - 4
     - request queue, event selection, throttle lookup, pacer, count update,
       answer register
   * - ``eci_pacer``
     - 1 per lane
     - ``BUCKETS`` token buckets of the lane's port
   * - ``eci_ack_fifo``
     - 4
     - acknowledgment FIFO from ``egr_clk`` to ``clk``
   * - ``eci_delay``
     - 1
     - sampler and delay averages
   * - ``eci_verdict``
     - 1
     - limit comparison, local class table, slot register
   * - ``eci_slice_regs``
     - 1
     - slice registers, counters, reset and sweep sequencer
   * - ``eci_stamp``
     - 1
     - 16-bit stamp counter

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - request taken into the two-entry request queue; FIFO head ready
   * - 1
     - event selected; throttle read address presented
   * - 2
     - class from the throttle word, class bypass, bucket check, decision
       registered; count read address presented
   * - 3
     - count from the count word, count bypass, +1 on a grant (saturating at
       255) or minus the acknowledged count (floor 0), result registered;
       answer registered; delay sample computed
   * - 4
     - masked write of the count

The count read of an event is taken on the edge that writes the result of the
event two ahead of it, so the count bypass holds the last two results, with
their full destinations, and the newer one wins. The throttle table has the
same two-deep bypass for class writes: a lookup compares its destination with
the write being presented in its decision cycle and the write taken on the
edge of its read. The bucket update is a one-cycle loop in stage 2. To keep
an adder out of that loop, ``eci_slice_regs`` holds ``BURST[k] * 256 -
RATE[k]`` of every bucket in a register of its own, loaded on the edge that
loads ``RATE[k]`` or ``BURST[k]`` from the value that the write leaves, so
the pacer always reads the three together.

Delay pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - D1
     - sample chosen among the lanes' applied acknowledgments; read address
       of the bank presented
   * - D2
     - slot select, two-deep bypass, carry-save update, new average
       registered
   * - D3
     - masked write of the average; sample, average and count passed to the
       verdict

The update ``a - (a >> SHIFT) + (x >> SHIFT)`` is one three-input addition,
``a + ~(a >> SHIFT) + (x >> SHIFT) + 1``, reduced by one row of full adders
and one 17-bit carry-propagate adder, whose carry-out is dropped. A
subtraction, shift and addition in series would not fit the cycle (design
review R9). D1 shifts the sample and registers the ``SHIFT`` it used beside
it, and D2 shifts the average by that registered value, so a ``SHIFT`` write
that lands between the two stages cannot split one update.

Resets
------

At the top, ``eci_reset`` synchronizes each reset into both clock domains
with two-flop synchronizers and sends the four results through four pipeline
flops to every slice, so all slices see them on the same cycle:

.. list-table::
   :header-rows: 1

   * - Slice input
     - Source
     - Domain
   * - ``core_rst_clk_n``
     - ``rst_n``
     - clk
   * - ``core_rst_egr_n``
     - ``rst_n``
     - egr_clk
   * - ``egr_rst_clk_n``
     - ``egr_rst_n``
     - clk
   * - ``egr_rst_egr_n``
     - ``egr_rst_n``
     - egr_clk

Every other flop has a synchronous reset, because ASAP7 scan flops have none.
In the slice, the sequencer in ``eci_slice_regs`` runs the core reset through
these states:

.. list-table::
   :header-rows: 1

   * - State
     - Length
     - Effect
   * - drain
     - 12 cycles
     - ``req_ready`` low, no new event selected but those queued, answers of
       accepted requests still sent; the verdict unit held clear
   * - clear
     - while ``core_rst_clk_n`` is low, at least 1 cycle
     - all core state of the slice reset
   * - sweep
     - 128 cycles
     - every word of the count, throttle and delay tables written with 0
   * - quiet
     - 4,096 cycles
     - acknowledgments taken and discarded, ``req_ready`` low
   * - run
     -
     - normal operation

The verdict unit (slot register, local class table, renewals) is held clear
from the first cycle in which the slice sees the core reset until the clear
state ends. After a pulse shorter than the drain the top leaves reset while
the lanes still drain, and the band's flag and broadcast stages have been
reset meanwhile, so no flag request and no broadcast from before the reset
reaches the class table or a local table after it.

Each side of an acknowledgment FIFO stops moving its pointer as soon as it
sees either reset in its own clock, waits 16 cycles, so that the other side
has seen the reset too, then clears its pointers and synchronizers, and
leaves reset 16 cycles later or when both resets are released, whichever is
later. The Gray pointers therefore never jump while the other side reads them
(design review R1). ``ack_ready`` rises only when the write side is out of
reset and a synchronizer in the ``egr_clk`` domain shows that the slice is in
the quiet or run state.

Slice boundary
--------------

Every slice port is registered inside the slice next to its pin. The top's
band stages at each slice decode selection, so a slice needs no index.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``, ``egr_clk``
     - 1
     - in
     -
     - clocks
   * - ``core_rst_clk_n``, ``core_rst_egr_n``, ``egr_rst_clk_n``,
       ``egr_rst_egr_n``
     - 1
     - in
     - as named
     - synchronized resets
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 5
     - in, out
     -
     - chains 0 to 3 on ``clk``, 4 on ``egr_clk``
   * - ``req_valid``, ``req_data``, ``req_ready``
     - 4, 128, 4
     - in, in, out
     - clk
     - requests of the slice's four ports
   * - ``gnt_valid``, ``gnt_pace``, ``gnt_dest``, ``gnt_stamp``
     - 4, 4, 40, 64
     - out
     - clk
     - answers
   * - ``ack_valid``, ``ack_data``, ``ack_ready``
     - 4, 128, 4
     - in, in, out
     - egr_clk
     - acknowledgments
   * - ``bus_valid``, ``bus_write``, ``bus_addr``, ``bus_wdata``
     - 1, 1, 8, 32
     - in
     - clk
     - register access for this slice, one cycle
   * - ``bus_rvalid``, ``bus_rdata``
     - 1, 32
     - out
     - clk
     - read data, one cycle, a fixed 3 cycles after ``bus_valid``
   * - ``flag_valid``, ``flag_release``, ``flag_dest``
     - 1, 1, 10
     - out
     - clk
     - the slot register
   * - ``flag_taken``
     - 1
     - in
     - clk
     - the slot register was taken into the stream; empties it
   * - ``cast_valid``, ``cast_dest``, ``cast_class``, ``cast_own``
     - 1, 10, 4, 1
     - in
     - clk
     - class broadcast; ``cast_own`` is 1 when it names this slice

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``eci_cfg``
     - packet decoder, top registers, bus master, response encoder
   * - ``eci_flag_arb``
     - end of the flag stream, one request per cycle into the class table
   * - ``eci_class_table``
     - ``BUCKETS`` entries of valid, destination, slice mask and lease;
       allocation and broadcast
   * - ``eci_reset``
     - reset synchronizers and reset pipelines
   * - ``eci_pipe``
     - band stage at one slice position: flag, broadcast, bus, response and
       reset flops

Flag stream
~~~~~~~~~~~

The flag path is one stream of 15 wires (valid, release, destination and a
3-bit slot owner) that runs along the band from east to west, one stage per
slice and one slot per cycle. A counter at the east end names the owner of
each slot in turn. The stage at slice s fills an empty slot that names s with
the slice's slot register, and returns ``flag_taken`` to the slice. The stream
delivers at most one request per cycle to ``eci_flag_arb`` at the west end,
which passes it to the class table. Each slice can send one request every
eight cycles, and no ready is needed.

From release 1.1 the arbiter takes a request only when it is a release or
its owner's bit of ``FLAG_MASK`` is set, so a masked slice's flags stop at the
west end while its releases still pass (:doc:`interface`, Flag mask). The
register sits in ``eci_cfg`` beside ``LEASE`` and ``CT_INDEX``, in the bank
that ``u_bank_gate`` clocks, so its flops load only on a top write or a reset
and their next-state logic needs no enable of its own.

Broadcast and bus
~~~~~~~~~~~~~~~~~

The broadcast (valid, destination, class, slice: 18 wires) runs from west to
east, one stage per slice, valid only, so every slice sees the broadcasts in
the table's order. The bus (valid, write, target, address, data: 46 wires)
runs the same way, and each stage passes an access to its slice when the
target is that slice, or 8 for a write. The read data returns on a response
bus of 33 wires that runs from east to west, where each stage ORs its slice's
data into the stream. Only one access is in flight, so the OR never mixes two
answers.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Size
     - Derivation
   * - Count
     - 8 bits, saturating at 255
     - a 200G port sends 390 Mpps of 64-byte packets, so a 2 us round trip
       leaves about 780 outstanding to one destination; the count only has
       to reach the on-limit, which is at most 255 (design review R3)
   * - Delay average and sample
     - 16 bits of ``clk`` cycles
     - the stamp wraps at 65,536 cycles (82 us), far above any round trip
       that the limits act on
   * - ``RATE``
     - 16 bits, bytes per cycle in 8.8 fixed point
     - line rate is 25 GB/s, 31.25 bytes per cycle, so 8 integer bits cover
       eight times line rate and 8 fraction bits set a rate to 0.4%
   * - ``BURST`` and tokens
     - 16 bits of bytes; tokens 24 bits (16.8)
     - a burst of up to 64 KB covers four maximal requests (16,383 bytes);
       the tokens add the rate's 8 fraction bits
   * - Request length
     - 14 bits
     - the request word's field
   * - Acknowledgment FIFO
     - 8 entries of 32 bits
     - a write is seen by the read side after the write register and two
       synchronizer flops, and a read frees the entry for the writer after
       two more, about 6 cycles of each clock; 8 entries let the writer keep
       one acknowledgment per ``egr_clk`` cycle while the lane drains at
       full rate, and hold what arrives while the lane alternates
   * - Lease and renewal
     - 12 bits in units of 1,024 cycles
     - up to 5.2 ms; the reset value of 64 (82 us) is several round trips
   * - Delay-average update
     - 16 bits exact
     - ``a - (a >> s)`` is at most ``65535 - (65535 >> s)``, so adding
       ``x >> s`` never passes 65,535; one full-adder row and one 16-bit
       adder give the result, with the ``+1`` of the two's complement in
       the free low carry bit
   * - Band
     - 10.8 um
     - see :doc:`top_floorplan`
   * - Slice outline
     - from the synthesized area and its measured growth
     - see :doc:`floorplan`

``BUCKETS`` is 12, the largest allowed value. The first synthesis gave
18,335 slice cells at 8 buckets and about 1,250 cells per bucket, and 12 came
nearest the product plan's first estimate of 25,000 cells a slice. At 12 the
slice synthesizes to 26,380 cells with registers kept, and the top's own logic
to 6,536 (runs 16 and 19). Nothing was added or removed to meet an estimate.

Speed grades
------------

Release 1.4 runs ``clk`` at 800 MHz (``GRADE=r14``, with release 1.3's flow
settings). The 850 MHz grade builds the same function at 1.176 ns with its own constraints, flow settings and sign-off
configurations, and keeps every register, port cycle and outline. Its
outlines were fixed at its first full pass (run 28): ``eci_slice`` 101.088 by
142.560 um and ``eci`` 889.974 by 157.140 um, release 1.1's. It is described
in :doc:`grade_850`.
