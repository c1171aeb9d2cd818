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
extracted session writes the register that each budget counts from, the one
nearest the mean arrival, and the global-route sessions read the constraints
with those registers written in, so that both time the ports against the
same register. The difference is the global-route slack less the extracted
slack.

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

"This flow" first meant the layouts of run 16: the frozen outline, the top's
M7 pairs over the slices' middles and the stage margins below. On them fit 1
tracked extraction within 19.9 ps on the slice, and within 26.0 ps on the
top, where a single endpoint was over 25 ps (``u_cfg.rdata[9]``). Fits 2 and 3
did better on the layouts they were fitted on, but not on the layouts built
with them, and with fit 2 the routed slice grew to 52.87% utilization, so the
flow keeps fit 1. Fit 3 gave the slice and the top a table each, fitted on two
layouts of the level at once so that it could not follow one layout's
detours.

The top's misses were then traced to their cause rather than refitted (run
18). The worst endpoints were always the top's register read-back
(``u_cfg.rdata``), a wide multiplexer in the upper part of the west block.
There the cells stood packed, and the detailed route took some of its nets up
to M7 through via stacks where the global route had kept them on M3 to M5.
The net from ``_09119_`` to ``_09124_``, for example, carried 5.2 fF
extracted against 3.8 fF estimated, with 8.6 um of M7. One free site on each
side of every west-block cell lets those nets route low, as the estimate
assumes. The table was not changed.

.. list-table:: Fit 1 on the layouts of this session's flow (ps), ``make check-rc-fit``
   :header-rows: 1

   * - Layout
     - Slice
     - Top
     - Worst top endpoint
   * - new slice flow, top as before (run 18, build 1)
     - 10.8
     - 41.8
     - ``u_cfg.rdata[7]``
   * - west block spread (build 2)
     - 10.8
     - 21.5
     - ``u_cfg.rdata``
   * - top stages repaired to their margins, ECO hold floor (build 3)
     - 10.8
     - 14.8
     - none over 15 ps

On build 3 the slice keeps 14.2 ps and the top 10.2 ps below the 25 ps
bound. Between builds of the same flow the worst endpoint of a level has moved
by up to 10 ps, so the top's margin is about one build's variation.

Release 1.4's layouts read 12.6 ps on the slice and 17.2 ps on the top, and
the 850 MHz grade's 12.7 and 23.2 ps (run 37). The top's figure rests on two
settings of ``flow/eci_r14.tcl``: nets longer than 50 um along the band at
twice the layer's spacing, and two free sites beside each west-block cell
(:doc:`top_floorplan`, Regions and Routing). On release 1.3's top settings
the same top read 83.2 ps at the reset broadcast's far end and 47.3 ps on
the register read-back into ``u_cfg``, from coupling that the per-layer rc
does not hold (run 37). Release 1.3's layouts read 22.9 ps on the slice and
19.9 ps on the top (run 35). Spare cells move the top's figure too: with
eight spare groups at the configuration block the class table's lease paths
through the west block came out up to 27 ps slower extracted, about 10% more
load on every net of those paths (run 33), so the block takes four. The
table was not changed, since it serves every release.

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

Each margin is the sum of the contributors that are still to come after its
stage, with the sizes measured on the worst path of each clock on build 3 of
run 18 (slice) and the top built on it, and the fit's bound of 25 ps for the
step from global routes to extraction. A negative size is a loss of slack.

.. list-table:: Contributors to the drift after each stage (ps)
   :header-rows: 1

   * - Level, clock
     - Clock tree (skew, derated port budgets, hold delay the tree adds)
     - Wires, placement estimate to global routes
     - Global routes to extraction (bound)
     - Sum after placement
     - Sum after the tree
   * - slice, ``clk``
     - -31.0
     - -12.9
     - -25
     - -68.9
     - -37.9
   * - slice, ``egr_clk``
     - -88.7
     - +27.5
     - -25
     - -86.2
     - +2.5
   * - top, ``clk``
     - -21.3
     - +32.1
     - -25
     - -14.2
     - +7.1
   * - top, ``egr_clk``
     - -32.8
     - -30.8
     - -25
     - -88.6
     - -55.8

The margins are therefore 90 ps after placement (the largest sum, 88.6 ps),
60 ps after the tree (55.8 ps) and 25 ps after routing (the bound), at both
levels. On the slice's ``egr_clk`` the tree's part is mostly hold delay on the
scan input ``scan_in[4]`` (about 59 ps) and the late-derated mean arrival
against the early capture edge (about 30 ps). The global route reads the port
paths there about 28 ps more pessimistically than the placement estimate, so
part of that comes back.

Three causes had made the slice's ``egr_clk`` drift more than this, and each
was removed in run 18 rather than covered by a wider margin:

* Repair took the buffers of some acknowledgment ports away and the ECO stage
  put them back after routing, so no earlier stage timed them. Every port net
  is now dont-touch from the placement stage on, so repair sizes the buffer
  but keeps it, and the ECO stage inserts none (0 on this flow's build).
* The FIFO write registers stood 65 to 90 um north of their pins. They are now
  held in the rows above their pins from the scan stage on. Their clock
  arrives within -3.0 to -0.1 ps of the mean that the port budget counts from
  (the tree stage's report ``cts_port_clock.rpt``; -2.2 to 4.3 ps for the
  request registers on ``clk``).
* The hold delay that input ports with a minimum delay of 0 need came only
  with the tree. Placement now repairs hold on the input paths alone, with
  ideal clocks carrying 35 ps of extra hold uncertainty, the 27 ps measured
  between a port register's capture edge at FF and the launch edge of its
  budget and 8 ps for the later estimates.

Two other changes keep the stages' slack from moving for reasons that are no
drift. Setup repair at the routing stage no longer resizes cells on paths
that meet, which had given 50 ps of ``clk`` slack away for area after the
tree stage measured it. Setup repair at placement and at the tree rebuilds no
logic, which had grown the cell area by up to 2% in one step. Holding the
FIFO registers at their pins costs area (hold delay on short input paths and
longer wires to the FIFO words): 52.69% against 52.27% without, both with the
other changes but before the remap change. With no logic rebuilt at placement
and the tree, the routed slice is at 52.26%.

.. list-table:: Margins and drift at SS on build 3 of run 18 (ps), ``make check-margins``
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
     - 120.3
     - 79.2
     - -41.1
     - met
   * - Slice
     - placement
     - ``egr_clk``
     - 90
     - 375.4
     - 314.5
     - -60.9
     - met
   * - Slice
     - clock tree
     - ``clk``
     - 60
     - 89.3
     - 79.2
     - -10.1
     - met
   * - Slice
     - clock tree
     - ``egr_clk``
     - 60
     - 286.7
     - 314.5
     - +27.8
     - met
   * - Slice
     - routing
     - ``clk``
     - 25
     - 76.4
     - 79.2
     - +2.8
     - met
   * - Slice
     - routing
     - ``egr_clk``
     - 25
     - 314.2
     - 314.5
     - +0.3
     - met
   * - Top
     - placement
     - ``clk``
     - 90
     - 177.0
     - 176.5
     - -0.5
     - met
   * - Top
     - placement
     - ``egr_clk``
     - 90
     - 372.6
     - 305.9
     - -66.7
     - met
   * - Top
     - clock tree
     - ``clk``
     - 60
     - 155.7
     - 176.5
     - +20.8
     - met
   * - Top
     - clock tree
     - ``egr_clk``
     - 60
     - 339.8
     - 305.9
     - -33.9
     - met
   * - Top
     - routing
     - ``clk``
     - 25
     - 187.8
     - 176.5
     - -11.3
     - met
   * - Top
     - routing
     - ``egr_clk``
     - 25
     - 309.0
     - 305.9
     - -3.1
     - met

Every stage meets its own margin and every drift stays inside it. The figures
of the run that signs off are in the README. The drift of a clock with
hundreds of picoseconds of slack changes from build to build by tens of
picoseconds, because its worst path moves among many paths of similar slack.

Before run 18 three sets of margins were tried against the causes above,
which they could not remove:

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
     - two of twelve over on the layouts of run 16, both on the slice's
       ``egr_clk``
   * - 120, 90, 50
     - the largest drift of any build
     - the top's placement and tree stages short of their own margin (78.4
       and 88.8 ps on ``clk``)

The fit on release 1.1's ECO'd top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until run 23 each session picked its own reference register. On release
1.0.1's top the two picks were close (``u_pipe2.bus_out_addr[0]`` and
``[4]``), but on the ECO'd top the eight new registers on ``u_bank_gate``'s
clock moved the mean arrival, the extraction took ``u_cfg.errors_count[30]``
and the global route ``u_pipe2.bus_out_addr[1]``, and every output's budget
differed by up to 20 ps between the two sessions with no wire at fault. The
check now gives the global-route sessions the extraction's registers.

.. list-table:: Fit 1, worst difference (ps)
   :header-rows: 1

   * - Layout
     - Each session its own register
     - The extraction's register
   * - release 1.0.1, slice
     - 10.8
     - 10.8
   * - release 1.0.1, top
     - 14.8
     - 17.2
   * - release 1.1, ECO'd top (run 24)
     - 27.9
     - 13.0

Before that change, two layouts of the ECO failed the fit on their own
wires: the one that rebuilt the read-back multiplexer (29.7 ps at
``u_cfg.rdata[7]``) and the one whose terms loaded shared nets with eight new
gates each (26.0 ps at ``u_cfg.rdata[17]``). Run 23 gives all seven.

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

Both results hold on release 1.4's layouts (run 37: slice 12.6 ps, top
17.2 ps, stage margins 12 of 12), on the layouts of run 18 and on release
1.1's ECO'd top (run 24: top 13.0 ps, stage margins 6 of 6, the frozen top's
stages against the ECO'd top's extracted slack). In the 850 MHz grade the
wire fit holds (slice 12.7 ps, top 23.2 ps) and the slice's placement stage
reaches 87.0 ps on ``clk`` against its margin of 90 ps, the one stage of
twelve that misses (run 37, :doc:`grade_850`). The fit is checked again on every routed
layout, since a new layout can move single endpoints by 10 ps or more, and
the top's margin to the bound is about that.
