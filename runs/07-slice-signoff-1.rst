First whole sign-off of the slice
=================================

``signoff run signoff/eci_slice.toml -j 4`` on 2026-12-20, started 17:35
on the layout of d9e6201, 64 minutes. It ended SIGNOFF FAIL with 21 checks
passed. The RTL changed during the run (f05fffe), so the ``rtl`` item
compared a newer RTL with the older layout.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed, 586 s
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  structure    fail unread_input: 36 unread inputs not listed
   FAIL  crossings    fail unlisted/func: 1057 crossings with no [[crossing]] entry
   FAIL  ir           fail drop/VDD: 1.1913 % (at most 1), 8.34 mV at
                      gen_lane[0].u_lane.u_throttle.u_macro (21.362, 115.44)
   FAIL  gatesim      0 of 20 items passed ... ack_ready ffff0fff 40 egr_clk
                      cycles after the sweep
   FAIL  mutants      21 of 30 caught
   ERROR record       runs/signoff.csv has no row for eci_slice
   figures: synth_cells=26034 die_area_um2=14411 power_mw=62.83
            setup_slack_ns=0.085068 hold_slack_ns=0.009622

Causes and fixes:

- structure: the upper 16 bits of the bus data and the reserved bits of
  the request words are unread by design. They are listed under
  ``[[allow]]`` with that reason.
- crossings: the FIFOs' Gray pointers, their words and the slice state seen
  in the egress domain had no entries. Each now has one: synchronizers for
  the pointers (cleared by the other side's flush) and the state, and a
  qualified crossing for the words.
- gatesim: from a random start the reset sequencer could sit in its drain
  state with a tick count far above its end, and left one slice's
  ``ack_ready`` low for thousands of cycles. A reset held for 16 cycles now
  clears the sequencer from any state (f05fffe). The same change made the
  four-state reset check pass.
- ir: the drop is over the slice's 1% at the north-west macro; the grid is
  being strengthened.
- mutants: the draw over the slice's own modules caught 21 of 30 with the
  bench of that time; see the mutant record.
- record: the figures are recorded once the run passes.
