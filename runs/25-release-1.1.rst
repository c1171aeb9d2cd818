Release 1.1 from a clean checkout
=================================

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` on a fresh clone of
648793e beside the locked limits, with an empty build folder, on 2026-12-21
from 18:07 to 19:51 (104 minutes, alone on the machine).

A first start on a61499a was stopped after 11 minutes. It had rebuilt both
levels of release 1.0.1 byte for byte, but its ECO'd top differed from run
24's: one AND3 of the read terms had two inputs swapped. The patch derivation
read each gate's inputs in the order of a Python set of pin names, so the
walk of the netlist, the solver's terms, the care patterns and at last the
order of equal-cost term inputs followed the interpreter's string hashing.
648793e reads them in sorted order; three hash seeds then gave the edits of
run 24.

.. code-block:: text

   signoff: signoff-build passed
   signoff: check-release-defs passed
   SIGNOFF PASS eci_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: signoff-slice passed
   signoff: check-top-power passed
   SIGNOFF PASS eci_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: signoff-eci-eco passed
   signoff: signoff-checks-eco passed

.. list-table:: Final DEF files (SHA-256, first 16 digits)
   :header-rows: 1

   * - Level
     - This run
     - Reference
   * - ``eci_slice``
     - 9d24f46f7c7a10e4
     - release 1.0.1 (run 22)
   * - ``eci``, release 1.0.1's top, the ECO's start
     - 5bc71f74ab299c23
     - release 1.0.1 (run 22)
   * - ``eci``, ECO'd
     - fd79a0630fe5671a
     - run 24

Every figure of both sign-off reports equals run 24's and run 22's, but the
bench's simulation time (29.7 s here, 40.8 s in run 24 beside a CI run), and
``--record`` left ``runs/signoff.csv`` unchanged. The own checks gave the
figures of run 24: chain 40 of 864 flops shifted without a mismatch, flat
setup +79.2 ps and hold +12.8 ps, ``clk`` skew 58.3 ps, channels 6.048 um,
SLVT 23.5% and 1.2%, IR split 2.354% and 2.288%, port timing passed on both
levels and modes, and the wire fit 10.8 and 13.0 ps.

``signoff run --release`` then ran on the same build, each with its own
``--out``: ``eci_eco`` from 19:54 to 20:52, ``SIGNOFF PASS eci_eco: 31
passed`` with the record of 18 figures, and ``eci_slice`` from 20:53 to
21:18, ``SIGNOFF PASS eci_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. ``make handoff`` on the same build gathered
38 files and its check passed, all eight comparisons at 0.000 ps.
