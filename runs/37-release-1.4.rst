Release 1.4: two functional mends, both grades laid out again
=============================================================

Release 1.3 and the 850 MHz grade carried two faults of the delivered
function. A core reset shorter than about 16 cycles during flag traffic left
entries and counts in the class table, and a ``BURST`` or ``RATE`` write let
a bucket at its cap take the new cap at once. The mends change the slice's
RTL, too much for the spare cells of release 1.3 (twelve clock gates and a
shared subtractor for the headroom alone), so both levels of both grades
were built again from synthesis on a new run, in the working build on
2026-12-23.

Causes and mends
----------------

Short core reset. A slice drains for 12 cycles after it sees the core reset
and only then clears. The top's class table, flag arbiter, band stages and
counters are reset for as long as the pulse lasts, so after a short pulse the
top ran again while the slices still sent flag requests from samples taken
before the reset and took the fresh table's broadcasts. The first mend held
the top's core reset for 20 cycles. The bench's ``cfg_ready`` monitor then
failed at 157 cycles after a 4-cycle pulse, over the specification's 150, so
it was dropped. The kept mend holds each slice's verdict unit clear from the
first cycle that it sees the reset until its clear state ends (``flag_clear
= clear | ~core_ok | (state == DRAIN)``). The band's flag stages are in reset
for at least three edges after the slice clears its slot register, so no
request from before the reset reaches the table, and every ready rises as
before.

Bucket headroom. ``BURST[k] * 256 - RATE[k]`` was registered a cycle after
``RATE[k]`` and ``BURST[k]``, so the pacer read a new ``BURST`` with an old
headroom for one cycle. It is now loaded on the edge that loads either
register, from one shared subtractor and a clock gate per bucket. The bucket
loop itself is unchanged.

Same cause in the delay unit. Stage D1 shifted the sample by ``SHIFT`` and
D2 shifted the average by the ``SHIFT`` of a cycle later. The sample now
carries its ``SHIFT`` into D2.

Tests
-----

Sign-off allows at most 12 bench runs, so the tests run inside existing
runs: ``corerst`` adds pulses of 4, 5, 7, 10 and 14 cycles with every port
applying flagging acknowledgments up to the reset, then reads every
``CT_ENTRY``, ``FLAGS``, ``FLAG_FULL`` and ``CASTS`` and flags new
destinations; ``pacing`` adds ``BURST`` raises, a lower-then-raise and a
``RATE`` raise at a full bucket, judged at the levels that the Buckets rule
allows; ``delay`` adds ``SHIFT`` writes under continuous samples. With the
new bench, sign-off's bench on the unmended sources (``--only bench``)
failed these three runs and passed the other nine:

.. code-block:: text

   fail run/test=corerst,verilator+rand+reset+2: BENCH FAIL, after: ERROR 24417:
     CT_ENTRY 0 reads valid, destination 407 mask 01, after a core reset of 4 cycles
   fail run/test=pacing: BENCH FAIL, after: ERROR 19495: port 0 length 405 granted
     18 cycles after the write's response, with the bucket at 328 to 404 bytes
   fail run/test=delay: BENCH FAIL, after: ERROR 36442: slice 0 sent 2 flags across
     a write of SHIFT from 1 to 8, while samples of about 7fff cycles kept the
     average of destination 341 below AVG_ON a000

On the mended sources all twelve runs pass. The first slice sign-off left a
mutant of ``flag_clear`` without its drain term alive (26 of 30 caught):
the short-reset test had let the lanes go idle before each pulse, so no
sample left the pipelines during the drain. The test now keeps two
flagging acknowledgments waiting on every port into the reset, and the mutant
fails it on every seed tried (30 runs). A review of the mends worked
cycle-level cases through the RTL and found no fault in them; its other
findings are rows F5, F6, F10 and F11 of the design review. The ``delay`` and
``corerst`` runs failed falsely with the register-file pin checker bound; the
bench now issues the ``delay`` run's limit write before the sample flood and
counts the delay-bank writes still owed when it resets its table counts, and
all twelve runs pass with the checker at both grades' periods (simulations
outside sign-off, on release 1.4's sources).

Layout
------

Release 1.3's settings built release 1.4's slice at +72.6 ps after its ECO
stage and 52.45% utilization (release 1.3: +67.7 ps, 52.10%); the 12 clock
gates of the headroom added 102 clock buffers and 299 scan-link hold cells.
The top's netlist is release 1.3's, yet on the new slice views its wire fit
failed. The trials, each judged by ``check-rc-fit`` and ``check-margins``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Top wire fit
     - Result
   * - 1
     - first mend (top hold), release 1.3's settings
     - 69.1 ps, reset broadcast
     - stage losses on ``egr_clk`` of 144 and 112 ps: placement's repair
       rebuilt the broadcast as a chain of small inverters
   * - 2
     - 1, broadcast keeps its planned repeaters through every repair
     - 294.8 ps
     - global routes read the repeater chains 300 ps late; FF hold 8.3 ps on
       scan links from the broadcast; not kept
   * - 3
     - 1, long band nets at twice the spacing
     - 31.3 ps, read-back into ``u_cfg``
     - stage margins met
   * - 4
     - kept mend, release 1.3's settings
     - 83.2 ps broadcast, 47.3 ps read-back
     - stage margins met
   * - 5
     - 4, long band nets at twice the spacing
     - 25.8 ps, read-back
     - stage margins met
   * - 6
     - 5, two free sites beside each west-block cell
     - 17.2 ps
     - kept

The 850 MHz grade on its own settings met every own check but one: its
slice reaches 87.0 ps on ``clk`` at the placement stage against a margin of
90 ps. Synthesis now builds the lanes' delay-sample subtract as a ripple of
16 full adders, and placement repair stops at its own area-for-period
trade-off. Three attempts met the margin only by breaking another target,
and none was kept:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placement stage
     - Utilization
     - SLVT
   * - as built
     - 87.0 ps
     - 52.03%
     - 27.6%
   * - repair's area price raised tenfold
     - 94.8 ps
     - 52.49%
     - 32.4%
   * - synthesis aimed at 93% of the period
     - 122.3 ps
     - 52.78%
     - 29.2%
   * - synthesis aimed at 97% of the period
     - 87.3 ps
     - 52.13%
     - 28.5%

``check-margins-850`` stands in ``signoff/pending`` with the best figure.

Sign-off in the working build
-----------------------------

.. code-block:: text

   SIGNOFF PASS eci_slice_r14: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_r14: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eci_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_850: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.4
     - Top 1.4
     - Slice 1.4, 850 MHz
     - Top 1.4, 850 MHz
   * - setup at SS
     - +84.5 ps
     - +219.6 ps
     - +63.1 ps
     - +191.0 ps
   * - hold at FF
     - +14.3 ps
     - +16.1 ps
     - +14.0 ps
     - +15.3 ps
   * - ``cell_area_um2``
     - 4,706.2
     - 1,630.2
     - 4,647.4
     - 1,633.2
   * - power
     - 62.77 mW
     - 505.01 mW
     - 66.62 mW
     - 535.75 mW
   * - static IR, worst rail
     - 0.50%
     - 1.91%
     - 0.53%
     - 1.88%
   * - mutants
     - 26 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 26 of 30, 20 of 20
     - 30 of 30, 20 of 20

These runs used the bench before its last two changes (the mutant's test
and the pin-checker fix); the release run repeats every level on the final
bench. The own checks of release 1.4 at 800 MHz all passed: flat timing
+72.6 ps setup and +9.7 ps hold at FF, flat ``clk`` skew 65.2 and 40.8 ps,
slice utilization 52.45% and SLVT 26.5%, top SLVT 2.2%, channels 6.048 um,
IR split 2.346% and 2.280%, wire fits 12.6 and 17.2 ps, stage margins 12 of
12, spares 23 groups and 54 groups with every cell within 34.0 and 30.7 um of one, port timing.
Sign-off's port table reads the grants at +321.6 ps (``gnt_valid[19]``)
where the project's port timing reads +268.5 ps (``gnt_pace[31]``), so the
``tool:`` row ``check-port-timing`` stays.
