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

Resistance is in kilohm and capacitance in fF per um. The table is the refit
on the frozen slice (82e1281, routed 20:08) and the top rebuilt on it with
the M7 pairs over the slices (22:29), ``make rc-fit`` of 2026-12-20 at 22:44.

.. list-table:: Fitted values in ``kit/layer_rc_fit.tcl``
   :header-rows: 1

   * - Layer
     - Resistance scale
     - Capacitance scale
     - Resistance
     - Capacitance
   * - M2
     - 0.500
     - 0.600
     - 2.312E-02
     - 1.107E-01
   * - M3
     - 0.709
     - 0.862
     - 2.576E-02
     - 1.327E-01
   * - M4
     - 0.554
     - 0.838
     - 1.125E-02
     - 1.588E-01
   * - M5
     - 0.830
     - 1.555
     - 1.601E-02
     - 2.668E-01
   * - M6
     - 1.078
     - 0.625
     - 1.279E-02
     - 1.100E-01
   * - M7
     - 1.055
     - 1.049
     - 1.322E-02
     - 1.542E-01
   * - V1 to V8
     - 0.834
     -
     - 1.43E-02 (V1 to V3) to 5.25E-03 (V8)
     -

M2 sits at the lower bound of both of its scales, and M5 capacitance is half
again the platform's value. The scales are not a physical model of each
layer. The layers trade against each other, since most nets use several, and
the fit uses them to take out offsets that belong to particular nets.

Results
-------

Each fit was checked on the layouts it was fitted on and then on layouts
built with it, since the estimate steers repair and so moves the layout.

.. list-table:: Worst difference on the 1,000 worst setup endpoints at SS (ps), limit 25
   :header-rows: 1

   * - Fit
     - Fitted on
     - On those layouts, slice and top
     - On layouts built with it, slice and top
   * - Platform values
     - none
     - 58.4 and 63.8 (17:09 and 17:29)
     - 66.7 and 248.2 (frozen slice, top of 22:29)
   * - 1. one table, both levels
     - slice of 17:09, top of 17:29
     - 23.5 and 20.6
     - 47.5 and 49.7 (frozen layouts of 82e1281 and f57499c)
   * - 2. one table, both levels
     - frozen slice, top of 22:29
     - 25.7 (best of both)
     - 53.1 and 104.4 (layouts of this flow)
   * - 3. a table for each level
     - the layouts of fits 2 and its rebuild, two a level
     - 24.9 and 36.3
     - 51.1 and 53.1

The flow keeps fit 2, whose layouts also meet every stage margin (below).
Fit 3 gave the slice and the top a table each, fitted on two layouts of the
level at once so that it could not follow one layout's detours. It met 25 ps
on the slice's two layouts, but missed on the layouts built with it, and the
stage margins then failed on four stage drifts, so it was not kept.

Three causes limit every fit, seen in the paths that set the worst figure:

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
ECO stage, which cost ``egr_clk`` up to 55 ps, so it keeps 60 ps. Placement
adds the macros' clock advance of about 60 ps, which lands on the paths into
the macros once the tree is built, so it keeps 90 ps. The first margins, 60,
30 and 15 ps, were set before any layout and seven of the twelve drifts on
the frozen layouts exceeded them. Margins of 120, 90 and 50 ps, from the
largest drift seen in any build, were also tried: the top's placement and
tree stages then did not reach their own margin (78.4 and 88.8 ps on
``clk``), so they were not kept.

.. list-table:: Margins and drift at SS on the layouts of this flow (ps), ``make check-margins``
   :header-rows: 1

   * - Level
     - Stage
     - Clock
     - Margin
     - Stage slack
     - Extracted slack
     - Drift
   * - Slice
     - placement
     - ``clk``
     - 90
     - 131.4
     - 74.2
     - -57.2
   * - Slice
     - placement
     - ``egr_clk``
     - 90
     - 411.0
     - 330.7
     - -80.3
   * - Slice
     - clock tree
     - ``clk``
     - 60
     - 116.7
     - 74.2
     - -42.5
   * - Slice
     - clock tree
     - ``egr_clk``
     - 60
     - 336.1
     - 330.7
     - -5.4
   * - Slice
     - routing
     - ``clk``
     - 25
     - 69.3
     - 74.2
     - +4.9
   * - Slice
     - routing
     - ``egr_clk``
     - 25
     - 347.6
     - 330.7
     - -16.9
   * - Top
     - placement
     - ``clk``
     - 90
     - 183.9
     - 168.6
     - -15.3
   * - Top
     - placement
     - ``egr_clk``
     - 90
     - 324.5
     - 304.3
     - -20.2
   * - Top
     - clock tree
     - ``clk``
     - 60
     - 96.2
     - 168.6
     - +72.4
   * - Top
     - clock tree
     - ``egr_clk``
     - 60
     - 270.5
     - 304.3
     - +33.8
   * - Top
     - routing
     - ``clk``
     - 25
     - 178.6
     - 168.6
     - -10.0
   * - Top
     - routing
     - ``egr_clk``
     - 25
     - 324.0
     - 304.3
     - -19.7

Every stage meets its margin and every drift stays inside it. The top's clock
tree stage gains 72.4 ps on ``clk`` because its routing stage repairs again on
the global routes. Drift on ``egr_clk`` changes from build to build by tens of
picoseconds, because its worst path moves between stages among paths with
about 300 ps of slack.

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

The fit misses 25 ps on the layouts built with it: 53.1 ps on the slice and
104.4 ps on the top, for the three causes above. Three fits were tried, and
none carried over. The item stands open with these figures.
