Release 1.3: sign-off of both levels
====================================

Release 1.3's levels of run 33 (slice DEF ``5d761c4b...``, top DEF
``f6e5d3ed...``, held in ``eco/release_1.3_def.sha256``) were signed off in
the working build on their own configurations, ``signoff/eci_slice_r13.toml``
and ``signoff/eci_r13.toml``, on the locked limits ``eci_slice`` and ``eci``,
with ``--record``, and every own check ran on them.

First run of the slice
----------------------

The first run failed eight checks with one cause:

.. code-block:: text

   gatesim error: final.v:157149: ERROR: Cannot add cell `\spare_grid_0_tiehi_0'
     because a signal with the same name was already created
   parasitics fail: 92 of 34452 loaded nets have no or partial parasitics
     (unrouted or open?): spare_grid_0_tiehi_0, spare_grid_0_tielo_0, ...
   SIGNOFF FAIL eci_slice_r13 (not signed off): 20 passed; failed: gatesim,
     equiv, rtl, structure, crossings, power, ir, parasitics, record

Each spare tie net carried the name of its tie cell, so the routed netlist
held a wire and a cell of one name. A copy of the DEF with the 92 nets
renamed passed ``parasitics`` alone. The nets now end in ``_net``, the
layouts were rebuilt with the same figures, and ``check-spares`` fails on a
tie net named as a cell (case ``spares_net_named``). ``record`` failed because
``runs/signoff.csv`` had no rows for the new configuration yet.

Results
-------

.. code-block:: text

   SIGNOFF PASS eci_slice_r13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_r13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures against release 1.1's
   :header-rows: 1

   * - Figure
     - Slice 1.1 (run 22)
     - Slice 1.3
     - Top 1.1 (run 24, ECO'd)
     - Top 1.3
   * - setup at SS
     - +91.9 ps
     - +80.6 ps
     - +179.1 ps
     - +242.4 ps
   * - hold at FF
     - +15.5 ps
     - +13.9 ps
     - +21.3 ps
     - +15.8 ps
   * - ``cell_area_um2``
     - 4,679.2
     - 4,657.6
     - 1,800.2
     - 1,638.0
   * - ``power_mw``
     - 63.05
     - 63.07
     - 507.32
     - 507.32
   * - drop, VDD and VSS
     - 0.43%, 0.50%
     - 0.43%, 0.50%
     - 1.92%, 1.79%
     - 1.92%, 1.79%
   * - mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The top's power settings (``signoff/eci_r13.power.toml``) were written by
``make GRADE=r13 top-power-settings`` from this slice run (63.07 mW).

Own checks (``make GRADE=r13 checks check-rc-fit check-margins check-spares
check-top-power``) all passed: scan shift through every chain of both levels
(the 23 spare flops of each slice outside the chains), the four-state reset,
flat timing +67.7 ps setup at SS and +4.2 ps hold at FF, flat ``clk`` skew
63.5 and 51.9 ps, utilization 52.10% and SLVT 23.6% in the slice, SLVT 1.4%
at the top, channels 6.048 um, the IR split 2.355% and 2.288%, the table
enables, port timing of both levels, wire fits 22.9 and 19.9 ps, stage
margins 12 of 12, spares of both levels, and the top power settings. The
worst port figures at the top are +243.9 ps of setup (``cfg_data[7]``) and
+16.6 ps of hold (``rsp_ready``); the grants read +285.0 ps, where release
1.1 read +208.3 ps. Sign-off's own table reads the grants at +331.6 ps
(``gnt_valid[25]``), so the ``tool:`` row ``check-port-timing`` stays.

``make GRADE=r13 handoff`` gathered the views into ``build/r13/handoff``, and
its check agreed with the constraints to 0.000 ps in all eight comparisons.
The pins of both DEF files stand where release 1.1's stand, pin for pin.
