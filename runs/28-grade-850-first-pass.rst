850 MHz grade: first full pass
==============================

Both levels of the grade were built with ``make GRADE=850 slice top`` in the
working build on 2026-12-21 and 22, the slice at commit 155ff87 (its layout
has not changed since) and the top first at 7c08e5a (layout A) and then at
8b3750d (layout B). Every sign-off run used 8 jobs. The own checks ran with
``GRADE=850`` on the same layouts.

The slice
---------

``signoff run signoff/eci_slice_850.toml`` gave 27 passes and failed only
``record``, because ``runs/signoff.csv`` had no row for the grade yet. The
second run, with ``--record``, passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.089948 ns, u_pacer.tokens[264] to u_pacer.tokens[238]
         hold/func/FF:  0.016373 ns, u_pacer.tokens[204] to u_regs.headroom[213]/SI
   PASS  ir           drop/VDD 0.45986 % (at most 1), drop/VSS 0.53286 %
   PASS  mutants      27 of 30 caught; control 20 of 20
   PASS  coverage     lines 446 of 446, branches 219 of 219
   PASS  drc          0 violations; 17521 markers in 11 rules that stock blocks break too
   figures: bench_slice_gevents_per_s=3.401 bench_grant_latency_cycles=4 power_mw=66.886
   SIGNOFF PASS eci_slice_850: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bench ran at 1.176 ns and printed 3.401 G events/s a slice with a
grant latency of 4 cycles. The three surviving mutants are release 1.1's
three (the slice's RTL is the same).

.. list-table:: Slice, worst ``clk`` path of each group at SS (ps), from ``make GRADE=850 pnr-path-groups``
   :header-rows: 1

   * - Group
     - After placement
     - After the tree
   * - bucket loop
     - 104.0
     - 86.1
   * - bucket settings into the bucket
     - 94.3
     - 87.2
   * - throttle read into the bucket
     - 90.4
     - 121.3
   * - count loop
     - 302.5
     - 352.0
   * - delay loop
     - 207.7
     - 235.3
   * - macro write paths
     - 338.8
     - 248.6
   * - input ports
     - 330.8
     - 300.7
   * - output ports
     - 195.3
     - 165.5

After extraction the bucket loop sets the slice's worst setup slack,
+89.9 ps at sign-off.

The top, layout A
-----------------

Layout A has release 1.1's top flow with the grade's M8 straps (run 27).
``signoff run signoff/eci_850.toml`` passed 28 checks and failed ``levels``:

.. code-block:: text

   PASS  slack        setup/func/SS: 0.09347 ns, u_reset.egr_pipe_clk[2] to u_pipe7.egr_rst_clk_n
                      hold/func/FF:  0.022027 ns
   PASS  ir           drop/VDD 1.8706 % (at most 2), 13.1 mV at u_slice7;
                      drop/VSS 1.89 %, 13.2 mV at u_slice6
   PASS  mutants      30 of 30 caught; control 20 of 20
   PASS  coverage     lines 99.348 %, branches 99.433 %
   PASS  drc          0 violations; 349675 markers in 14 rules that stock blocks break too
   FAIL  levels       fail eci_slice: no run of its own has judged this GDS
   SIGNOFF FAIL eci_850 (not signed off): 28 passed; failed: levels

The slice's run is named ``eci_slice_850``, so the top's check found no run
of ``eci_slice`` on that GDS. The top's configuration now names the slice's
report in its ``[[macro]]`` entry. The wider M8 straps passed DRC.

The own checks on layout A:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 5 chains of the slice and 43 of the top, 256 bits each, no mismatch
   * - four-state reset
     - no control output unknown, synthesized and final netlists of both levels
   * - flat timing
     - setup +78.8 ps at SS, hold +33.5 ps at SS and +17.0 ps at FF
   * - flat ``clk`` skew
     - 60.4 ps at SS, 46.2 ps at FF (limit 100 ps)
   * - slice utilization and SLVT
     - 52.31%, 24.4%
   * - channels, pin edges, top SLVT
     - 6.048 um; 1,984 north, 1,170 south, 77 west; 0.9%
   * - port timing
     - every port of both levels and modes met; grants +124.0 ps at
       ``gnt_stamp[413]``, configuration +115.2 ps, responses +112.6 ps
   * - IR split
     - 2.330% on ``VDD``, 2.423% on ``VSS`` (limit 3%)
   * - wire fit
     - slice 17.0 ps, pass; top 110.0 ps, FAIL, 81 endpoints over 25 ps
   * - stage margins
     - 9 of 12; FAIL on ``egr_clk`` at the slice's routing (-38.3 ps
       against 25) and the top's placement and tree (-97.6 against 90,
       -111.5 against 60)

The top's worst path was the reset broadcast along the band, from
``u_reset.egr_pipe_clk[2]`` in the west block to ``u_pipe7``, 800 um away,
through 15 buffers. Its extracted delay came out 110 ps over the global-route
estimate, each 55 um stage 3 to 15 ps slower, on wires that run mostly on M6
in the band among the other band nets. The same chain on ``egr_clk`` was
behind the top's two ``egr_clk`` margin faults, and about 30 ps of the output
ports' misfit came from the port budgets' reference register, which in this
layout sits behind ``u_bank_gate``'s clock gate, whose gated clock net the
estimate put 17 ps late. Trials on copies of the top (``build/850/eci_*``):

.. list-table:: Top wire fit, 1,000 worst endpoints
   :header-rows: 1

   * - Trial
     - Worst difference
     - Over 25 ps
   * - layout A
     - 110.0 ps, ``u_pipe7.egr_rst_clk_n``
     - 81
   * - the reset broadcast's last common stage placed in the middle of the
       band
     - 81.2 ps, ``u_pipe7.core_rst_egr_n``
     - 1
   * - band nets over 50 um at twice the spacing
     - 21.4 ps, ``scan_out[40]``
     - 0
   * - both
     - 23.9 ps, ``gnt_stamp[360]``
     - 0

Moving the stage halved the broadcast's longest hop but left the error per
um, and the stage margins then failed in five places (``clk`` after
placement by 7.3 ps among them). Spacing the band's
long nets brought the chain's extracted delay down to the estimate: its paths
left the 1,000 worst and the worst difference fell to 21.4 ps. That setting
(``band_net_spacing``) went into the grade's top settings. Release 1.0.1's
and 1.1's DEF files were rebuilt unchanged with the new code in the flow.

The top, layout B
-----------------

Layout B is the trial with the band spacing, rebuilt byte for byte by ``make
GRADE=850 top`` at 8b3750d. The own checks without sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, four-state reset
     - as layout A, passed
   * - flat timing
     - setup +76.8 ps at SS, hold +17.0 ps at FF
   * - flat ``clk`` skew
     - 56.6 ps at SS, 45.4 ps at FF
   * - channels, pin edges, top SLVT
     - 6.048 um; 1,984 north, 1,170 south, 77 west; 0.2%
   * - wire fit
     - slice 17.0 ps, top 21.4 ps, both pass
   * - stage margins
     - 10 of 12; FAIL on ``egr_clk`` at the slice's routing (-38.3 ps
       against 25) and the top's tree (-93.3 ps against 60)

The two margin faults are on ``egr_clk``, whose worst paths keep 269 to
327 ps, and both come from scan ports timed in function mode. In the slice
the ECO stage's hold repair made ``scan_in[4]``'s port buffer an HB1xp67 and
added an HB3xp67, which took 38 ps from the path to the first flop of the
egress chain. At the top, the ``egr_clk`` path of the tree stage was
``scan_in[9]`` into ``u_slice1`` (362.3 ps) and after extraction
``u_slice6``'s ``scan_out`` to ``scan_out[34]`` (269.0 ps). Both stand in
``signoff/pending``.

Sign-off of layout B
--------------------

Both levels were rebuilt at 2192880 with ``make GRADE=850 kit synth slice
top`` into an empty build folder. Every stage report of both levels came out
as in the runs above (the slice's finish stage +78.6 ps, the top's +87.2 ps on
``clk`` and +269.0 ps on ``egr_clk``), and the own checks read the same
figures. ``signoff run signoff/eci_slice_850.toml -j 8`` passed again, with
the figures of its first run and the record of them:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS eci_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``signoff run signoff/eci_850.toml -j 8 --record`` on layout B:

.. code-block:: text

   PASS  slack        setup/func/SS: 0.093172 ns, cfg_data[14] to u_cfg.cfg_ready$_SDFFE_PP0P_/D
                      output_setup/func/SS: 0.14706 ns, u_slice1/gnt_stamp[13] to gnt_stamp[77]
                      hold/func/FF: 0.02198 ns, u_pipe1.slice_bus_valid$_SDFF_PP0_/QN to u_pipe1.slice_cast_own$_SDFF_PP0_/SI
   PASS  ir           drop/VDD 1.8706 % (at most 2), 13.1 mV at u_slice7;
                      drop/VSS 1.89 %, 13.2 mV at u_slice6
   PASS  mutants      30 of 30 caught; control 20 of 20
   PASS  coverage     lines 99.348 %, branches 99.433 %
   PASS  drc          0 violations; 348651 markers in 14 rules that stock blocks break too;
                      the deck ran on 285 of the die's 1424 windows
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS eci_850: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The supply grid is layout A's, so the drop on both rails is the same. The
own checks on layout B with sign-off's parasitics, ``make GRADE=850
signoff-checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - port timing
     - every port of both levels and modes met; at SS grants +89.3 ps at
       ``gnt_stamp[435]``, configuration +93.1 ps at ``cfg_data[14]``,
       responses +97.7 ps at ``rsp_ready``; least hold at FF +29.4 ps at
       ``ack_data[17]``
   * - IR split
     - 2.330% on ``VDD``, 2.423% on ``VSS`` (limit 3%)
   * - stage margins
     - 10 of 12, the two ``egr_clk`` faults above

The grants read 34.7 ps less than on layout A (+124.0 ps) and below the
plan's estimate of about +134 ps. Layout A's port tables were not kept, so
the cause was not traced. The sign-off command's own
output figure for ``gnt_stamp[435]`` is +148.3 ps, 59.0 ps looser than the
project's port check, which is the fault that the ``check-port-timing`` row
of ``signoff/pending`` describes; retried here with sign-off 1.6d, the row
stands.

From a clean checkout
---------------------

``make signoff-850`` on a fresh clone of 8c58c19, with an empty build folder
and outside the folder of the locked limits (so sign-off's ``lock`` check did
not apply), took 3,519 s. Both levels' final DEF files were byte for byte
those above (slice ``d6943136...``, top ``1db47ff8...``), both sign-off runs
passed with the same figures (``eci_slice_850`` 27 checks, ``eci_850`` 29,
``record`` included), and every own check passed except the stage margins,
which failed with the two faults above.

With the stage-margin check failing, the grade is not signed off.
