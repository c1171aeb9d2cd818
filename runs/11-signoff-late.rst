Sign-off runs on the frozen layouts
===================================

Runs on 2026-12-20 on the layouts of 82e1281 (slice) and f57499c (top,
with 20 ps of hold in hand), at four and eight cores.

Top, ``signoff run signoff/eci.toml --only`` placement, macros, grid,
routing, power, ir, structure, crossings, slack, electrical, clocks, sdc,
constrained, exceptions, corners, parasitics, size and equiv, 29 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 59 s
   PASS  crossings    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed, 1535 s
           fail drop/VDD: 2.1851 % (at most 2), 15.3 mV at u_slice5 (618.192, 83.517)
           fail drop/VSS: 2.0996 % (at most 2), 14.7 mV at u_slice2 (296.784, 83.133)
   figures: synth_cells=6536 die_area_um2=1.3985e+05 power_mw=506.42
            setup_slack_ns=0.11122 hold_slack_ns=0.009956

The top's drop is 0.19 points over its share. It peaks at the middle of the
slices, where the current of each slice (62.95 mW, lumped at its supply
pins) meets the top's M7 straps, which are the only path between the M8
and M9 grid and the slices' M6 pins. The flow's own estimate read 1.23%;
sign-off's via resistances and M9 sheet resistance are higher. The project's
IR split adds the slice's 0.43% and 0.50% (run of 19:20, on the 528-row
layout before the ECO) to these: 2.62% and 2.60%, inside the chip's 3%. The
next grid step is more M7 over the slices' middle, or bump rows over it.

Slice, a whole ``signoff run signoff/eci_slice.toml -j 8``, started at 20:08
on the frozen layout. By 21:27 it had passed 26 checks and failed one:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 123 s
   PASS  slack        36 of 36 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 157 s
   PASS  routing      6 of 6 items passed, 1647 s
   PASS  rtl          6 of 6 items passed, 1687 s
   PASS  coverage     3 of 3 items passed, 3355 s
   PASS  drc          3 of 3 items passed, 4222 s
   PASS  bench        16 of 16 items passed, 4318 s
   PASS  power        4 of 4 items passed, 4364 s
   PASS  ir           2 of 2 items passed, 4436 s   (drop 0.43 % VDD, 0.50 % VSS)
   FAIL  mutants      1 of 2 items passed, 4628 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The gate-level check was still running when this record was written, and
its result is not in it. A Verilator build of the grown testbench takes about
20 minutes, which set the pace of the bench, coverage, gate-level and mutant
checks. The whole run of the top was not started, because its ``levels``
check needs the slice's whole run to have ended.
