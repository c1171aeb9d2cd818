Wire RC fit and stage margins
=============================

Before the detailed route the flow times the layout on parasitics that it
estimates from the global routes, with one resistance and one capacitance per
unit length for each routing layer and one resistance for each via
(``set_layer_rc``). Sign-off times the routed layout on parasitics extracted
with the platform's rules. The per-layer values are fitted so that the
global-route estimate tracks the extracted timing, and each stage of the
layout keeps a setup margin for the drift that is still to come. Both are
measured on the routed slice ``eci_slice`` and on the routed top ``eci``.

Fitted values are the flow's estimate of the wires and no rule of the kit.
The kit set-up otherwise only removes cells and tightens rules, but the fit
may move a value either way, because it follows extraction and not a limit.
Sign-off never reads these values.

Method
------

The fit works on the routed database of each level. Its reference is the
setup slack at SS of the 1,000 worst endpoints with extracted parasitics
(``extract_parasitics`` with the platform's rules, written as SPEF and read
back). The same endpoints are then timed on parasitics from a fresh global
route (``estimate_parasitics -global_routing``), with the routing layers of
the level's routing stage (M2 to M6 on the slice, M2 to M7 on the top, 25% of
every layer held back). The constraints are read after the parasitics in
both cases, because the port budgets count from the mean clock arrival. The
difference is the global-route slack less the extracted slack.

The quantities fitted are the resistance and capacitance scales of M2 to M7
and one resistance scale for all vias, each over the platform's value. M1
keeps its value, because the global route does not use it and no endpoint
moves with it. M8 and M9 carry no signal. The global route is redone for every
trial of the scales, since the router's choice of layers follows them, and
the extraction is repeated at the centre of every round, since this
extraction also moves a little with the values set in the session (0.4 ps on
the worst top endpoint).

Slack is not linear in the scales, so the fit runs in rounds on both levels
at once, one table serving both:

#. Ten rounds of a linear model. Each scale is stepped by 15% around the
   centre, and Lawson's reweighted least squares finds the scales with the
   smallest worst difference on the model, each within 0.2 of the centre
   (0.1 after the third round).
#. Six rounds of random search around the best measured scales, 40
   candidates a round, each scale within 8%. Candidates are screened on the
   extraction of the round's centre, and the chosen one is measured on its
   own extraction in the next round.

The table takes the best scales that were measured, never a prediction of
the model.

Kit
---

``make rc-fit`` writes ``kit/layer_rc_fit.tcl``, whose first line names the
commit and the routed databases of the run and the worst difference measured.
The file is committed with its generator (``flow/rc_fit.tcl`` for the timing,
``flow/rc_fit.py`` for the model, the search and the table). The kit set-up
writes two files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``layer_rc.tcl``
     - the flow's estimate: the platform's values, with the layers and vias
       of ``kit/layer_rc_fit.tcl`` replaced by the fitted values
   * - ``layer_rc_platform.tcl``
     - the platform's values alone, the base of the fit

Without ``kit/layer_rc_fit.tcl`` every layer keeps the platform's value, and
the check below fails. The estimate of the clock tree before routing takes
the M4 and M5 values (``set_wire_rc -clock -layers {M4 M5}``), so the fit
moves the clock tree stage's estimate as well.

Fitted values
-------------

Resistance is in kilohm and capacitance in fF per um.

.. list-table:: Fitted values, ``make rc-fit`` on the routed databases below
   :header-rows: 1

   * - Layer
     - Resistance scale
     - Capacitance scale
     - Resistance
     - Capacitance
   * - M2
     - 1.094
     - 1.182
     - 5.058E-02
     - 2.181E-01
   * - M3
     - 0.857
     - 0.775
     - 3.113E-02
     - 1.193E-01
   * - M4
     - 0.599
     - 0.800
     - 1.216E-02
     - 1.516E-01
   * - M5
     - 1.141
     - 0.921
     - 2.201E-02
     - 1.581E-01
   * - M6
     - 1.201
     - 0.736
     - 1.425E-02
     - 1.297E-01
   * - M7
     - 1.093
     - 0.728
     - 1.370E-02
     - 1.070E-01
   * - V1 to V8
     - 0.897
     -
     - 1.54E-02 (V1 to V3) to 5.65E-03 (V8)
     -

Capacitance comes down on every layer but M2, by 20 to 27% on M3, M4, M6 and
M7. With the platform's values the global route was pessimistic on the slice
by 24.8 ps on average, and the fit takes that offset out. The scales are not
a physical model of each layer. The layers trade against each other, since
most nets use several, and M4 resistance at 0.60 is the largest move.

Results
-------

The routed databases are those of the layout runs of 2026-12-20 at commit
5fae8b3 with the flow's uncommitted changes of that day: the slice routed at
17:09 (``BUCKETS`` = 12) and the top finished at 17:29 on that slice's views.
The fit was run on copies of them at 4 threads. A second routed slice, from a
later trial run of the slice flow (18:15) that the fit never saw, shows how
the values carry over to a new layout.

.. list-table:: Global-route slack less extracted slack, 1,000 worst setup endpoints at SS (ps)
   :header-rows: 1

   * - Level
     - Platform values, max
     - Platform values, mean of magnitude
     - Platform values, mean
     - Fitted values, max
     - Fitted values, mean of magnitude
     - Fitted values, mean
   * - Slice, 17:09
     - 58.4
     - 24.8
     - -24.8
     - 23.5
     - 5.0
     - -0.1
   * - Top, 17:29
     - 63.8
     - 20.1
     - +13.1
     - 20.6
     - 7.3
     - +5.5
   * - Slice, 18:15, not fitted
     - 40.7
     - 20.2
     - -20.2
     - 18.3
     - 4.8
     - +0.9

The limit is 25 ps on every endpoint. Of the top's 1,000 worst endpoints
about 830 are output ports, and they carry the largest differences (up to
43 ps in some rounds of the fit). Their budgets follow the mean clock
arrival, and their long wires to the die edge are likely to change layers
from one global route to the next. This was not traced further. The top
therefore sets the limit of the fit.

Stage margins
-------------

Each stage keeps a setup margin at SS for the drift to extracted timing that
is still to come. The drift is the extracted worst slack of the finished
level less the stage's own worst slack, per clock. A loss larger than the
margin fails, and so does a stage whose own slack is below its margin. A gain
larger than the margin (the stage was pessimistic) is shown but does not
fail. The slice's margins are ``stage_margin_place``, ``stage_margin_cts``
and ``stage_margin_route`` in its settings. The top has a single
``setup_margin`` of 0 ps, which every stage repairs to. The top is timed on
the global routes in its ``groute`` stage, and its ``route`` stage is already
extracted.

.. list-table:: Margins and drift at SS, same runs as above (ps)
   :header-rows: 1

   * - Level
     - Stage
     - Clock
     - Margin
     - Stage slack
     - Extracted slack
     - Drift
     - Verdict
   * - Slice
     - placement
     - ``clk``
     - 60
     - 115.9
     - 70.7
     - -45.2
     - met
   * - Slice
     - placement
     - ``egr_clk``
     - 60
     - 347.6
     - 336.4
     - -11.2
     - met
   * - Slice
     - clock tree
     - ``clk``
     - 30
     - 87.6
     - 70.7
     - -16.9
     - met
   * - Slice
     - clock tree
     - ``egr_clk``
     - 30
     - 319.9
     - 336.4
     - +16.5
     - met
   * - Slice
     - routing
     - ``clk``
     - 15
     - 36.3
     - 70.7
     - +34.4
     - met, gain over the margin
   * - Slice
     - routing
     - ``egr_clk``
     - 15
     - 332.2
     - 336.4
     - +4.2
     - met
   * - Top
     - placement
     - ``clk``
     - 0
     - 260.6
     - 157.0
     - -103.6
     - failed
   * - Top
     - placement
     - ``egr_clk``
     - 0
     - 339.0
     - 338.4
     - -0.6
     - failed
   * - Top
     - clock tree
     - ``clk``
     - 0
     - 154.0
     - 157.0
     - +3.0
     - met
   * - Top
     - clock tree
     - ``egr_clk``
     - 0
     - 285.4
     - 338.4
     - +53.0
     - met, gain over the margin
   * - Top
     - routing
     - ``clk``
     - 0
     - 151.8
     - 157.0
     - +5.2
     - met
   * - Top
     - routing
     - ``egr_clk``
     - 0
     - 146.6
     - 338.4
     - +191.8
     - met, gain over the margin

These runs were made with the platform's values. The slice's routing stage
was 34.4 ps pessimistic on ``clk``, which matches the 24.8 ps mean offset of
the global route above. The top's placement is timed with ideal clocks, and
the clock tree takes 103.6 ps from ``clk``, so the top needs a placement
margin of its own of at least that much. Its routing stage on ``egr_clk`` was
191.8 ps pessimistic before its own repair.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Passes when
     - Seen to fail on
   * - ``make check-rc-fit``
     - both levels' routed databases time within 25 ps of extraction on
       every one of the 1,000 worst endpoints, with the kit's
       ``layer_rc.tcl``
     - ``RC_FIT_RC=tests/cases/rc_fit_platform.tcl`` (the platform's values,
       58.4 and 63.8 ps), and a missing database
   * - ``make check-margins``
     - every stage of both levels meets its margin and no loss exceeds it;
       a missing report or margin fails
     - the top as it stands, and the slice with
       ``tests/cases/margins_slice_tight.tcl`` (10 ps at every stage)

``make rc-fit`` refits the table in about 11 minutes (650 s for the table
above) and fails when the best scales it measured are over 25 ps. Its
databases are ``RC_FIT_SLICE_DB`` and ``RC_FIT_TOP_DB``, by default the
levels' own ``final.odb``.

Open points
-----------

The fit leaves 1.5 ps of room on the slice and 4.4 ps on the top. It was
made on one layout of each level, and a new route can move the top's output
ports by 10 ps or more. The check must be run again on every routed layout.

On the frozen layouts of 82e1281 (slice, 524 rows) and f57499c (top), built
with the fitted kit, the check reads 47.5 ps on the slice and 49.7 ps on the
top, with mean differences of +11.7 and +5.5 ps, so the fit does not carry
over and stands open. Changes since the fit, the macros' own M5 straps, the
ECO's port buffers and hold cells, and the top's M7 straps at half their
pitch, are the likely cause; a refit on the frozen layouts has not been
made.

The top now keeps the slice's stage margins of 60, 30 and 15 ps. On the same
layouts seven of the twelve stage drifts exceed their margin: on ``clk`` only
the slice's placement (-65.8 ps against 60 ps); on ``egr_clk``, which keeps
about 300 ps of slack at every stage, the worst path changes between stages
and loses 19 to 86 ps.
