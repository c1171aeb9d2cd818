Output budgets and the reference register's arrival
===================================================

Release 1.0's notes gave two sets of figures for the top's outputs. Sign-off's
per-port table gave the grants +259.9 ps of setup at SS and the responses
+59.5 ps of hold at FF. A timing of the same routed top in the router, on the
flow's own extraction, gave +198.6 and +28.0 ps, with the inputs within 5 ps
of sign-off's. This run took one path of each kind apart in three sessions on
release 1.0's layouts (b3ea555) and found two terms.

.. list-table:: Sessions
   :header-rows: 1

   * - Session
     - Timer
     - Parasitics
   * - A
     - the router's
     - the flow's extraction (``results/final.spef``)
   * - B
     - sign-off's own session (its ``sta.tcl``, OpenSTA)
     - sign-off's extraction (``parasitics/SS.spef``, ``FF.spef``)
   * - C
     - the router's
     - sign-off's extraction

All three read ``constraints/eci_func.sdc`` with the clocks propagated, the
SS or FF libraries and the slice's Liberty view of the corner, a load of
5 fF and 5% derates on cells and nets.

Setup of ``gnt_stamp[145]`` at SS
---------------------------------

The path starts at ``u_slice2/clk`` and runs through the slice's arc to
``gnt_stamp[17]``, five hold buffers and the output buffer.

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - A
     - C
     - B
   * - clock at ``u_slice2/clk``, late
     - 222.9
     - 232.8
     - 232.7
   * - slice arc ``clk`` to ``gnt_stamp[17]``
     - 330.5
     - 330.6
     - 330.6
   * - top wires and buffers to the port
     - 227.3
     - 225.2
     - 225.1
   * - data arrival
     - 780.7
     - 788.5
     - 788.4
   * - reference register
     - ``u_pipe2.bus_out_addr[0]``
     - ``u_pipe3.slice_cast_own``
     - ``u_pipe3.cast_out_dest[4]``
   * - its clock arrival as used, and which
     - 383.7, early
     - 401.1, early
     - 458.3, late
   * - reconvergence credit
     - +5.7
     - +5.6
     - 0
   * - uncertainty, output delay
     - -35, -625
     - -35, -625
     - -35, -625
   * - slack
     - 198.6
     - 208.2
     - 259.9

Hold of ``rsp_data[7]`` at FF
-----------------------------

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - A
     - C
     - B
   * - data arrival (launch ``u_cfg.rsp_data[7]``)
     - 312.1
     - 326.1
     - 326.1
   * - reference register
     - ``u_pipe2.cast_out_dest[1]``
     - ``u_cfg.errors_count[26]``
     - ``u_cfg.errors_count[26]``
   * - its clock arrival as used, and which
     - 278.8, late
     - 297.5, late
     - 258.5, early
   * - reconvergence credit
     - -2.8
     - -28.3
     - 0
   * - uncertainty
     - +8
     - +8
     - +8
   * - slack
     - 28.0
     - 48.9
     - 59.5

Parasitics of each net
----------------------

The table gives each net of the setup path's launch clock and data path in
sessions A and C, as the router's full clock report prints them on the same
routed top (a rebuild on bed4d1d whose DEF is release 1.0's byte for byte):
the driver's load in fF and the wire's delay to the next pin in ps. The
derates (5% on cells and nets) and the load (5 fF) are the same in all
sessions.

.. list-table:: ``gnt_stamp[145]`` at SS, A and C
   :header-rows: 1

   * - Net, by its driver
     - Load A
     - Load C
     - Wire A
     - Wire C
   * - ``clk`` port
     - 3.8
     - 3.8
     - 0.8
     - 0.8
   * - ``clkbuf_0_clk/Y``
     - 39.5
     - 41.7
     - 17.3
     - 20.7
   * - ``clkbuf_1_0_0_clk/Y``
     - 27.9
     - 30.4
     - 6.0
     - 6.5
   * - ``clkbuf_2_1_0_clk/Y``
     - 8.1
     - 9.0
     - 4.5
     - 5.7
   * - ``clkbuf_3_1__f_clk/Y``
     - 19.4
     - 20.8
     - 6.2
     - 8.1
   * - ``clkbuf_leaf_2_clk/Y``
     - 19.6
     - 19.6
     - 1.7
     - 1.9
   * - ``u_slice2/gnt_stamp[17]``
     - 0.7
     - 0.7
     - 0.0
     - 0.0
   * - five hold buffers' outputs
     - 0.4 to 1.0
     - 0.4 to 0.9
     - 0.0 to 0.1
     - 0.0 to 0.1
   * - ``output4536/Y`` (with the 5 fF load)
     - 5.3
     - 5.2
     - 0.5
     - 0.6

The launch clock's nets carry 1 to 3 fF more and up to 3.4 ps more wire
delay in sign-off's extraction, which makes the 9.9 ps between the clock
arrivals of A and C at ``u_slice2/clk``; the data path's nets differ by
under 0.5 ps in all. On the hold path of ``rsp_data[7]`` at FF the launch
clock's wires are likewise slower in C (``clkbuf_2_0_0_clk`` to its load 20.2
against 26.4 ps), and the data nets agree within 0.1 fF.

Cause
-----

From A to C only the parasitics change. The flow extracts in the router with
the kit's fitted via resistances (V1 15.4 ohm), and sign-off extracts afresh
with the platform's (V1 17.2 ohm) in another extractor. Over the top's 19,924
nets the median net has 9% less capacitance and 8% more resistance in
sign-off's extraction. The clock arrives about 10 ps later in sign-off's at
SS, and the data about 14 ps later at FF. This term is 9.6 ps of the setup
difference and 20.9 ps of the hold difference.

From C to B the parasitics are the same and the reference register of the
output budget is used differently. Every budget counts from the register
that the constraints pick as nearest the mean clock arrival (the sign-off
command's ``at_mean_arrival``). On the capture side of an output the router's
timer takes that register's early arrival for setup and its late arrival for
hold, and credits the clock path that it shares with the launch, as for any
capture clock. Sign-off's timer takes the late arrival for setup and the
early one for hold, the same side as the data path, with no credit. The
register's early-to-late spread is 57.3 ps at SS and 39.0 ps at FF, so this
term is 51.7 ps of the setup difference and 10.7 ps of the hold difference.
The choice of register adds under 1 ps. The inputs agree because there the
reference register is the launch clock, which both timers take on the same
side.

The stated rule is that a budget counts from the mean arrival, the midpoint
of early and late. Sign-off's table counts an output's setup from half the
spread after it and its hold from half the spread before it, about 29 ps
and 20 ps past the rule on the top. Its output figures are therefore
optimistic by half the reference register's spread against the rule, and
by the whole spread less the shared-path credit against a timer that treats
the reference as a capture clock. The plain timer ``sta`` 3.1.0 does the
same as sign-off's session (+262.2 ps on the same setup path).

Fix
---

Sign-off's timer can't be changed by the project, so its port figures stay
as it reports them and an open row in ``signoff/pending`` says why
(``check-port-timing``, reason starting ``tool:``). The project's own port
timing stands in: ``make check-port-timing`` times every port of both levels
in the router, which treats the reference register as a capture clock, on
sign-off's own extraction of the layout (session C), and fails on a
negative slack, an untimed port or a missing file. Inputs read within 1 ps
of sign-off's table and outputs are the lower figures. The hand-off's SPEF
is now sign-off's extraction, so chip timing on the hand-off reads the same
parasitics as sign-off.

.. list-table:: The top's ports by interface, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Interface
     - A, before
     - B, sign-off
     - C, own port timing, after
   * - ``req_valid``, ``req_data``
     - 346.7 / 30.2
     - 342.3 / 28.4
     - 342.2 / 29.0
   * - ``req_ready``
     - 338.8 / 51.1
     - 399.9 / 76.3
     - 348.2 / 44.8
   * - ``gnt_*``
     - 198.6 / 51.9
     - 259.9 / 73.1
     - 208.2 / 36.9
   * - ``ack_valid``, ``ack_data``
     - 337.0 / 28.7
     - 338.0 / 32.9
     - 337.9 / 32.9
   * - ``ack_ready``
     - 336.0 / 33.4
     - 387.4 / 57.8
     - 350.6 / 26.8
   * - ``cfg_valid``, ``cfg_data``, ``rsp_ready``
     - 180.0 / 54.5
     - 179.0 / 51.7
     - 178.9 / 51.5
   * - ``cfg_ready``, ``rsp_valid``, ``rsp_data``
     - 379.6 / 28.0
     - 433.0 / 59.5
     - 381.3 / 48.9
   * - ``scan_in``, ``scan_out``
     - 227.9 / 31.2
     - 229.0 / 29.1
     - 229.0 / 29.7

On the slice the same check gives the outputs' setup as +213.6 ps
(``gnt_valid[3]``) against sign-off's +242.4 ps, and the least output hold as
+24.9 ps (``scan_out[4]``) against +37.9 ps. The check times shift mode as
well: its budgets of 5 ns leave over 4.4 ns of setup slack at every port, and
its least hold slack is that of function mode, 26.8 ps at the top and 23.9 ps
on the slice (``ack_data[0]``). Every port of both levels keeps positive
slack under both treatments.

Not done
--------

The flow's own stages still time the router's extraction, and the wire fit
and the stage margins are measured against it. Its capacitance is the
higher of the two, so those figures lean to the safe side, but they are not
sign-off's parasitics. The register files' timing is typical only, as
everywhere else.
