Table enables and the power-up reset
====================================

``signoff run signoff/eci_slice.toml --only lock,design,bench,mutants -j 8``
and then ``signoff run signoff/eci.toml --only
lock,design,bench,coverage,mutants -j 8``, on 2026-12-21 from 02:35 to 02:46
on the working tree of 28e39b0 with this run's bench changes. The RTL is that
of run 16, so both draws are the same.

Run 16 left four survivors in the slice's draw. Two hold a register file's
read enable high, one lets a pace write the count table as a grant does, and
one cuts the path by which a long reset ends the reset sequence of lane 0's
acknowledgment FIFO. The bench gained the following, for every run:

* Both resets are held at the power-up for 40 edges of each clock, the
  specification's minimum, and ``gnt_valid``, ``gnt_pace`` and ``rsp_valid``
  must be known from the 30th edge. The ``corerst`` and ``egrrst`` runs start
  from random flop and memory contents (``+verilator+rand+reset+2`` in
  ``designs/eci.json`` and ``designs/eci_slice.json``).
* After the power-up, ``corerst`` sends twelve grants and three
  acknowledgments on every port and checks ``ACKS``, ``EVENTS`` and each
  lane's count through flags at ``COUNT_ON`` 10 and 9.
* ``incast2`` ends with lanes of slices 0 to 6 pacing a destination that
  slice 7 owns, back to back and in turn with acknowledgments of long delay
  and count 0. None of these slices may flag it, since their counts stay 0.
* A checker of the enables at the register file pins, after Interface,
  Table accesses. On every edge each table's reads and writes since the last
  core reset stay within the requests, acknowledgments, samples, broadcasts,
  count clears and sweep that the ports have seen so far, and no enable is
  high in a core reset from its 31st edge on. When requests may first be
  taken, the sweep has written every table at least 128 times, and every
  throttle table exactly 128 times with no read. At each quiet point
  (``check_counters`` and the end of every run) the totals are exact, with a
  range where the reference model cannot tell whether an acknowledgment was
  applied or sampled.

The sign-off's design check fails a bench that binds anything into the
design (``bench/inside``), so the checker's binding stands in a file of its
own, ``tb/eci_table_pins.sv``, which the sign-off bench does not compile.
There the bench prints that the table enables are unchecked. ``tb/run_pins.sh``
builds the bench with that file and runs the twelve runs; all twelve pass, in
Verilator and in the simulator, and in the simulator also without the file.

.. list-table::
   :header-rows: 1

   * - Draw
     - Run 16
     - This run (sign-off bench)
     - Bench with the pins bound (own runs)
   * - slice, all modules
     - 27 of 30 (survivors 3, 6, 10)
     - 27 of 30 (survivors 3, 6, 10)
     - 29 of 30 (survivor 3)
   * - slice, control
     - 19 of 20 (survivor 98)
     - 20 of 20
     - 20 of 20
   * - top, all modules
     - 29 of 30 (survivor 28)
     - 29 of 30 (survivor 28)
     - 29 of 30 (survivor 28)
   * - top, control
     - 20 of 20
     - 20 of 20
     - 20 of 20

.. code-block:: text

   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        16 of 16 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 229 s     (27 of 30; control 20 of 20)
   SIGNOFF PARTIAL eci_slice (not signed off): 4 passed

   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 91 s      (lines 99.346%, branches 99.43%)
   PASS  mutants      2 of 2 items passed, 424 s     (29 of 30; control 20 of 20)
   SIGNOFF PARTIAL eci (not signed off): 5 passed

The last column comes from the sign-off's mutated netlists of both draws,
every mutant rerun with ``+signoff_mutant=N`` on the bench with the pins
bound. Mutants 6 and 10 fail all twelve runs, at the first edge of the core
reset that checks the enables, and mutant 98 fails nine. Slice mutant 3 and
top mutant 28 pass all twelve. The top's coverage rose from 97.4% to 99.3% of the lines and from
97.2% to 99.4% of the branches; the lines newly reached are those of the
acknowledgment FIFO and the slice registers that run 16 had left.

The twelve runs take 25.3 s one after another (20.2 s before), and the
bench builds in 48 s at four jobs (37 s before, measured in the same hour).
``bench_cycles`` grows from 8,253 to 8,277 with the longer power-up reset.

The new checks were each seen to fail on a copy of the RTL damaged by a file
of ``tests/cases`` (``tb/run_pins.sh WORK CASE FILE TEST PATTERN``):

.. list-table::
   :header-rows: 1

   * - Case and file
     - Test
     - First error
   * - ``read_enable_forced.sed``, ``eci_ram_64x64.v``
     - ``b2b``
     - slice 0 lane 0 throttle table enables 10 on edge 31 after rst_n fell
   * - ``read_enable_late.sed``, ``eci_ram_128x64.v``
     - ``b2b``
     - count table read in 95 and written in 222 cycles, 94 and 223 allowed
   * - ``write_enable_late.sed``, ``eci_ram_64x64.v``
     - ``b2b``
     - throttle table read in 87 and written in 133 cycles, 87 and 132
       allowed
   * - ``pace_writes_count.sed``, ``eci_lane.v``
     - ``b2b``
     - count table written in 229 cycles at a quiet point, 226 expected
   * - ``pace_writes_count.sed``, ``eci_lane.v``
     - ``incast2``
     - slice 0 sent 1 flags for samples of destination 695, which its lanes
       only paced

What stays uncaught
-------------------

Mutants 6 and 10 change nothing but reads that no output uses. Only the
register file pins show them, and the sign-off bench may not look there.

Mutant 3 passed 96 runs of ``corerst``, ``egrrst``, ``workload`` and ``b2b``
from random two-state starts (seeds 1 to 24), and the sign-off's runs from
all ones and from seed 1. The specification's minimum power-up reset of 40
cycles is long enough for the short form of the FIFO's reset to end the
sequence from any two-state start, which run 14 found to take 17 cycles at
most, so the long path changes no state that a two-state simulator can hold.
The simulator, four-state from unknown flops, tells the mutant apart: the
``corerst``, ``egrrst`` and ``workload`` runs then fail with ``ack_ready``
unknown from cycle 183, when the sweep ends, while the unmutated design
passes. Started there from random two-state
values (``corerst`` with two seeds), the mutant passes too. The sign-off's mutant check runs in
Verilator, which has no unknown state, so the mutant stays a survivor there.

Top mutant 28 compares bit 4 of a broadcast's destination as 1 in slice 0's
local table. Two trial tests, a join of a destination that slice 0 owns with
no neighbour in bit 4 held, and a software release of such a destination
followed by a short sample there, left it alive and were not kept. It stays
a survivor.
