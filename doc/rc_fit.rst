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

Each fit was checked on the layouts it was fitted on and then on layouts
built with it, since the estimate steers repair and so moves the layout. The
table above is fit 1, made on the layouts of 2026-12-20 at commit 5fae8b3
with the flow's uncommitted changes of that day (the slice routed at 17:09,
the top finished at 17:29 on its views), and the flow keeps it.

.. list-table:: Worst difference on the 1,000 worst setup endpoints at SS (ps), limit 25
   :header-rows: 1

   * - Fit
     - Fitted on
     - On those layouts, slice and top
     - On layouts built with it, slice and top
   * - Platform values
     - none
     - 58.4 and 63.8 (17:09 and 17:29)
     - not built
   * - 1. one table, both levels
     - slice of 17:09, top of 17:29
     - 23.5 and 20.6
     - 47.5 and 49.7 (82e1281 and f57499c); 19.9 and 26.0 (this flow)
   * - 2. one table, both levels
     - the frozen slice, the top with its new M7 grid
     - 25.7 (worst of both)
     - 53.1 and 104.4
   * - 3. a table for each level
     - the layouts of fit 2 and those built with it, two a level
     - 24.9 and 36.3
     - 51.1 and 53.1

"This flow" is the layouts that ``make`` builds from this repository: the
frozen outline, the top's M7 pairs over the slices' middles and the stage
margins below. On them fit 1 tracks extraction within 19.9 ps on the slice,
and within 26.0 ps on the top, where a single endpoint is over 25 ps
(``u_cfg.rdata[9]``, the response bus that is ORed along the band). Fits 2
and 3 did better on the layouts they were fitted on, but not on the layouts
built with them, and with fit 2 the routed slice grew to 52.87% utilization,
so the flow keeps fit 1. Fit 3 gave the slice and the top a table each,
fitted on two layouts of the level at once so that it could not follow one
layout's detours.

Three causes limit the fits, seen in the paths that set the worst figures:

* The worst endpoints on the slice are the bucket update loops of the pacers.
  In one fit, lanes 0 and 2 were 25 ps optimistic and lane 3 was 24 ps
  pessimistic on paths of the same logic, because the detailed route takes
  other layers and detours than the global route net by net. A per-layer
  scale cannot follow a single net.
* On the top, the worst endpoint of fit 2 (104.4 ps) is the egress reset
  pipeline from the west block to ``u_pipe7``, a string of 12 buffers along
  the band. Every one of its nets has about 30% more capacitance extracted
  than estimated, because the band's tracks are about 75% used and each wire
  has neighbours on both sides over its whole length, where a per-layer value
  is an average over the die. The grant outputs of the slices (``gnt_stamp``,
  ``gnt_dest``) are 20 to 30 ps optimistic on the global route on the top.
* The flow repairs the paths that the estimate shows as slow. On a layout
  built with a fit, the worst extracted endpoints are therefore those on
  which the estimate was optimistic, so the check on a new layout selects the
  fit's largest errors.

Stage margins
-------------

Each stage keeps a setup margin at SS for the drift to extracted timing that
is still to come. The drift is the extracted worst slack of the finished
level less the stage's own worst slack, per clock. A loss larger than the
margin fails, and so does a stage whose own slack is below its margin. A gain
larger than the margin (the stage was pessimistic) is shown but does not
fail. The margins are ``stage_margin_place``, ``stage_margin_cts`` and
``stage_margin_route`` in each level's settings, and each stage repairs to its
own. The top is timed on the global routes in its ``groute`` stage.

The margins are 90, 60 and 25 ps at both levels. Routing keeps the fit's
bound of 25 ps. The clock tree adds its wires and skew, which cost the slice
30 ps of ``clk`` slack on the first full pass, and the port buffers of the
ECO stage, so it keeps 60 ps. Placement adds the macros' clock advance of
about 60 ps, which lands on the paths into the macros once the tree is built,
so it keeps 90 ps.

.. list-table:: Margins and drift at SS on the layouts of this flow (ps), ``make check-margins``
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
     - 90
     - 118.3
     - 63.5
     - -54.8
     - met
   * - Slice
     - placement
     - ``egr_clk``
     - 90
     - 429.0
     - 285.2
     - -143.8
     - loss over the margin
   * - Slice
     - clock tree
     - ``clk``
     - 60
     - 95.6
     - 63.5
     - -32.1
     - met
   * - Slice
     - clock tree
     - ``egr_clk``
     - 60
     - 330.4
     - 285.2
     - -45.2
     - met
   * - Slice
     - routing
     - ``clk``
     - 25
     - 48.4
     - 63.5
     - +15.1
     - met
   * - Slice
     - routing
     - ``egr_clk``
     - 25
     - 311.7
     - 285.2
     - -26.5
     - loss over the margin
   * - Top
     - placement
     - ``clk``
     - 90
     - 207.4
     - 162.6
     - -44.8
     - met
   * - Top
     - placement
     - ``egr_clk``
     - 90
     - 367.1
     - 309.0
     - -58.1
     - met
   * - Top
     - clock tree
     - ``clk``
     - 60
     - 159.9
     - 162.6
     - +2.7
     - met
   * - Top
     - clock tree
     - ``egr_clk``
     - 60
     - 323.2
     - 309.0
     - -14.2
     - met
   * - Top
     - routing
     - ``clk``
     - 25
     - 162.0
     - 162.6
     - +0.6
     - met
   * - Top
     - routing
     - ``egr_clk``
     - 25
     - 305.9
     - 309.0
     - +3.1
     - met

Every stage meets its own margin, and ten of the twelve drifts stay inside
it. The two that do not are on ``egr_clk`` in the slice, which keeps 285 ps of
slack at the end. Its worst path at the end runs from ``ack_valid[3]``
through the port buffer that the ECO stage puts back at the pin, which drives
16.7 fF of wire at a slew of 137 ps, and two hold buffers (77 ps) to the
FIFO's write register, whose clock arrives 35 ps before the mean arrival that
the port budget counts from. Placement sees neither the hold buffers nor the
skew, and neither placement nor routing sees the port buffer. Holding the
port registers under their pins removed the routing drift but not the
placement drift (run 13). The drift on ``egr_clk`` also changes from build to
build by tens of picoseconds, because its worst path moves among paths with
about 300 ps of slack.

Three sets of margins were tried:

.. list-table::
   :header-rows: 1

   * - Margins (ps)
     - Derived from
     - Result
   * - 60, 30, 15
     - set before any layout
     - seven of twelve drifts over on the frozen layouts
   * - 90, 60, 25
     - the drifts of the first full pass
     - two of twelve over on this flow's layouts (above); none over with
       fit 2, whose slice grew to 52.87%
   * - 120, 90, 50
     - the largest drift of any build
     - the top's placement and tree stages short of their own margin (78.4
       and 88.8 ps on ``clk``)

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
     - the frozen layouts of 82e1281 under the first margins (seven drifts),
       and the slice with ``tests/cases/margins_slice_tight.tcl`` (10 ps at
       every stage)

``make rc-fit`` refits the table in about 12 minutes and fails when the best
scales it measured are over 25 ps. Its databases are ``RC_FIT_SLICE_DB`` and ``RC_FIT_TOP_DB``, by default the
levels' own ``final.odb``.

Open points
-----------

On the top the fit misses 25 ps by one endpoint (26.0 ps), and the slice's
``egr_clk`` drifts 143.8 ps from placement and 26.5 ps from routing against
margins of 90 and 25 ps. Both items stand open with these figures, after
three attempts each. The fit is checked again on every routed layout, since a
new layout can move single endpoints by 10 ps or more.
