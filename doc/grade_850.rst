850 MHz grade
=============

The 850 MHz grade is a faster build of release 1.1 for switches whose port
schedulers run at 850 MHz. It implements release 1.1's function, the frozen
RTL with the flag-mask patch, from synthesis to sign-off at both levels. Every
register, every port cycle and the testbench stay as they are, and the modules
keep their names ``eci_slice`` and ``eci``. Only ``clk`` in function mode
changes, from 1.25 to 1.176 ns.

``make GRADE=850`` builds the grade in ``build/850``. The variable selects the
grade's constraint files (``constraints/eci_slice_func_850.sdc`` and
``constraints/eci_func_850.sdc``), its flow settings
(``flow/eci_slice_850.tcl`` and ``flow/eci_850.tcl``, read over the
settings of each level) and its synthesis effort. The grade has its own design
descriptions (``designs/eci_slice_850.json``, ``designs/eci_850.json``), so
the testbench runs at 1.176 ns and prints its figures for 850 MHz, and its own
sign-off configurations (``signoff/eci_slice_850.toml``,
``signoff/eci_850.toml``) on the specification's limits of the grade. Release
1.1 builds as before, and ``make signoff`` rebuilds both releases and then the
grade.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - 35 ps
     - 8 ps
   * - ``egr_clk``
     - 1.333 ns
     - 10 ns
     - 40 ps
     - 8 ps

The egress pipes keep their clock, so ``egr_clk`` is unchanged. Uncertainty,
OCV, corners and the port budgets outside the block are the same in ps as in
release 1.1, so every ``clk`` budget inside the block is 74 ps shorter. With
four events a cycle a slice handles 3.4 G events/s, and a grant still takes at
most 5 cycles.

Budgets
-------

.. list-table:: Budgets at SS, ``clk`` paths
   :header-rows: 1

   * - Path
     - 800 MHz
     - 850 MHz
   * - Register to register (count, throttle and delay loops), less
       uncertainty and about 60 ps of OCV and setup
     - about 1155 ps
     - about 1081 ps
   * - Request input to first register, 1176 - 500 - 35
     - 715 ps
     - 641 ps
   * - Grant register to output, 1176 - 625 - 35
     - 590 ps
     - 516 ps
   * - Configuration input and response output, 1176 - 550 - 35
     - 665 ps
     - 591 ps
   * - Acknowledgment input to first register (``egr_clk``)
     - 693 ps
     - 693 ps

The delay loop needs about 985 ps in carry-save form (design review R9), so it
keeps about 96 ps on this basis. Its placed path in the grade's build has
207.7 ps of slack (run 26).

A slice port that faces a top port keeps the top's budget plus 100 ps, as in
:doc:`constraints`. A port that faces a band register splits the cycle with
it, so the ``clk`` band ports of the slice (``bus_*``, ``flag_*``,
``cast_*``, ``core_rst_clk_n``, ``egr_rst_clk_n``) take 588 ps on each side.
The egress band resets keep 625 ps.

Stage margins and wire fit
--------------------------

The grade keeps release 1.1's rule. Each stage repairs to its own margin, 90 ps
of setup after placement, 60 ps after the clock tree and 25 ps after routing,
and the drift from each stage to extracted timing must stay inside it. The
per-layer RC must track extraction within 25 ps on the 1,000 worst endpoints
of each level. The margins were set for the drift still to come, which does
not scale with the clock, so they stay in ps. At 1.176 ns the slice's stages
of release 1.1 would have come about 45, 45 and 25 ps short (design review
S1), and the grade's synthesis and placement settings below make that up.

Macro clock lead
----------------

A read launches at a register file's clock pin, so a lead of L gains L on
every read path and costs L of setup on the address, data and enable paths
into the macro while giving them L of hold (design review S2). The lead stays
at 60 ps. After the tree the grade's throttle read into the bucket select has
121.3 ps of slack and its worst macro write path 248.6 ps, while the slice's
worst path, the bucket loop, has no macro (run 26). A larger lead would
therefore gain nothing, and a smaller one would add hold cells on the 1,432
macro inputs.

Settings by stage
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Release 1.1
     - Grade
     - Reason
   * - Synthesis
     - effort
     - default (medium)
     - high
     - at the default the bucket loops came out as ripple adders, 38 cells
       deep, that met 1.176 ns by synthesis's own estimate with no slack, and
       placement bought the margin with larger cells
   * - Placement and later repair
     - sizing limit (``set_opt_config -limit_sizing_area``)
     - none
     - 1.2 times a cell's area
     - repair sized the heads of the bucket paths from SDFHx1 to SDFHx4
       (1.24 times the area) on about 150 more flops than at 800 MHz and
       took the routed slice over 52.5%; held to 1.2 the paths take x2 and
       x3 flops and faster threshold voltages
   * - Placement
     - threshold voltages
     - all three
     - all three
     - the SLVT share of the routed slice is 25.0% (run 30), inside the 28% limit, so
       no threshold voltage is barred
   * - Clock tree
     - macro clock lead
     - 60 ps
     - 60 ps
     - see above
   * - Top power grid
     - M8 straps
     - 1.6 um at 5.4 um
     - 1.8 um at 5.6 um
     - release 1.1's grid left ``VDD`` at 2.04% under ``u_slice7`` at the
       grade's power, and M9 stays (run 27); see Power
   * - Top global route
     - spacing of band nets longer than 50 um
     - the layer's own
     - twice the layer's own
     - the top's worst path, the reset broadcast along the band (800 um in
       15 buffers), came out 110 ps slower extracted than the global-route
       estimate, because the band's packed wires couple more than the
       per-layer rc holds, and the top's wire fit failed (run 28)
   * - Clock tree, routing and ECO
     - hold floor, slice and top
     - 15 and 20 ps
     - 15 and 20 ps
     - the floors cover the flat-to-level difference, the flow's extraction
       against sign-off's and the spread between builds (design review P3);
       the grade's measured figures are under `Results`_
   * - Every stage that repairs hold, both levels
     - hold mend ahead of hold repair (``hold_mend_stages``, limit 10 ps in
       the slice and 100 ps at the top)
     - none
     - placement, tree, routing or global route, ECO
     - hold repair mended misses of 1 to 18 ps with delay cells of 60 to
       190 ps at SS, which took 38.3 ps from the slice's worst ``egr_clk``
       path after routing and 93.3 ps from the top's after the tree, and
       about 35 ps from the grants (runs 29 to 31); the mend takes the change
       of least setup cost and hold repair acts on what is left alone
       (`Hold repair`_, run 30)
   * - Top clock tree
     - output ports' hold (``output_hold_allowance``)
     - none
     - 20 ps over the margin, on placement wires
     - placement wires read the egress outputs' hold up to 18 ps above
       extraction, so the outputs get their hold before the tree stage's
       figures are taken (run 30)
   * - Top global route
     - output ports in hold repair
     - repaired
     - left to the ECO stage, which mends them on extraction
     - the global routes clock the band's registers, which the outputs'
       budgets count from, 20 to 30 ps later at FF than extraction (runs 30
       and 31)
   * - Top global route
     - reset broadcast (``reset_broadcast_kept``)
     - repaired
     - kept as placed
     - the stage's electrical repair sized its buffers down and split its
       wires though no limit was broken, and its far end lost 400 ps on
       ``egr_clk`` (run 30)

Hold repair
-----------

In the grade every stage that repairs hold first runs the hold mend
(``flow/hold_mend.tcl``). For each end under the stage's hold margin, by at
most the setting's limit, the mend times each change alone: a cell of the
end's worst hold path that drives a single load taken to another threshold
voltage or drive of the same function, up to 1.5 times its area, and each of
the kit's hold buffers (``BUFx2`` and ``HB1`` to ``HB4``) before the end. A
change is taken only if every path through it keeps its clock's worst setup
slack of the stage, so that the stage's own figures stay, and of the changes
that cover the miss the one that leaves the most setup stands. A miss that no
single change covers takes up to three, or none. Hold repair then runs on the
ends that remain, alone, with every other end within 100 ps of the margin
held out of it for that call, because it would otherwise pad ends that meet
the margin. Cells with several loads are not changed, because slowing a
broadcast's buffers slows its far end too.

At the top, two more settings keep hold work out of the stages after the
tree. The tree stage mends the output ports' hold to 20 ps over the margin
on placement wires, which read the egress outputs' hold up to 18 ps above
extraction. The global-route stage leaves the outputs out of its hold
repair, because the global routes clock the band's registers, from which
the outputs' budgets count, 20 to 30 ps later at FF than extraction does,
and the ECO stage mends what extraction still finds. The global-route
stage also keeps the reset broadcast's nets and buffers as placed.

Power
-----

Dynamic power on ``clk`` rises by 850/800. For the drop analysis each
``fakeregfile_128x64`` takes 1.6 mW and each ``fakeregfile_64x64`` 0.85 mW,
the specification's figures scaled by the same ratio with the access rate.
The 3% static IR limit keeps its split, 1% in a slice and 2% at the top, on
each rail. The M9 straps are the block's supply pins and the chip's bump
plan (:doc:`integration`, section Power), so they do not move.

At the grade's slice power, 66.89 mW from the slice's sign-off, release 1.1's
grid put the top's drop at about 2.04% on ``VDD``, over the top's 2% share
(design review S3). The M8 straps therefore widen from 1.6 to 1.8 um, and
their pair pitch grows from 5.4 to 5.6 um to keep the 1.0 um that the
technology asks between straps over 1 um wide. Straps of 1.805 um and more
would need two cuts in every nearby via, so the width stops at 1.8 um. The
M7 to M8 vias already fill each crossing, and the M8 to M9 vias keep the cut
pitch of 0.114 um that the GDS check needs. Run 27 gives the trials.

Outline
-------

The grade keeps release 1.1's outlines, because the routed slice stays inside
the utilization target: ``eci_slice`` 101.088 by 142.560 um (524 rows) and
``eci`` 889.974 by 157.140 um, with the same pin plan and supply pins.

Results
-------

Layout C (run 30) is the grade's layout: both levels built at commit afb7c96
with the hold mend of `Hold repair`_ (slice DEF ``e49ebf53...``, top DEF
``497f09a9...``, as ``eco/grade_850_def.sha256`` holds them). The slice gave
``SIGNOFF PASS`` on ``signoff/eci_slice_850.toml`` (28 checks) and the top on
``signoff/eci_850.toml`` (29 checks), both with ``--record``, and every one
of the project's own checks passed, the stage margins included. Layout B,
the first full pass (run 28), had missed two ``egr_clk`` stage margins.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slice
     - Top
   * - ``clk`` setup at SS, sign-off
     - +86.5 ps
     - +140.3 ps
   * - Hold at FF, sign-off
     - +14.4 ps
     - +18.1 ps
   * - Stage slack after placement, tree, routing, ``clk``
     - +90.4, +86.2, +76.3 ps
     - +172.3, +112.7, +129.4 ps
   * - the same, ``egr_clk``
     - +387.1, +363.0, +366.0 ps
     - +351.0, +298.4, +349.7 ps
   * - Extracted slack of the finish stage, ``clk`` and ``egr_clk``
     - +74.2, +361.2 ps
     - +137.3, +335.1 ps
   * - Stage margins
     - 6 of 6
     - 6 of 6
   * - Wire fit, 1,000 worst endpoints
     - 21.5 ps
     - 16.8 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 0.46%, 0.53%
     - 1.87%, 1.89%
   * - Utilization, SLVT share
     - 52.10%, 25.0%
     - 1.7% SLVT
   * - Power at TT on the bench workload
     - 66.88 mW
     - 538.0 mW, the unit
   * - Flat timing of the unit
     - setup +74.5 ps at SS, hold +3.9 ps at FF
     -
   * - Flat ``clk`` skew
     - 76.5 ps at SS, 62.8 ps at FF
     -

The top's ports, by the project's port check on sign-off's extraction, keep
+231.2 ps on the grants (``gnt_pace[10]``), +140.3 ps on the configuration
input (``cfg_data[0]``) and +160.2 ps on ``rsp_ready`` at SS, and at least
+16.5 ps of hold at FF (``scan_out[14]``).

Flat hold at FF is 3.9 ps, on two input ports of the top (``scan_in[42]``
into the egress reset synchronizer in ``u_reset``, and ``cfg_data[7]`` into
``u_cfg.wdata[7]`` at 4.0 ps), which the mend takes to the top's 20 ps margin
and flat timing reads about 16 ps lower (design review P3). Before the mend,
hold repair left most ends well above the margins and flat timing kept that
excess (17.0 ps on layout B). The flat check's target is met, with a small
margin inside it.

Flat ``clk`` skew rose from 56.6 ps at SS on layout B to the 76.5 ps above
(run 34). Almost all of the rise is at the late end. Layout C clocks the top's
west block and ``u_pipe0`` about 25 ps later, and its latest register is
``u_cfg.header[14]``. The cause is the top's clock tree, which the tree stage
built on layout C's placement and no later stage changed. It reaches the west
block through three hops of 138 to 158 um along the band, which extraction
reads 31 ps slower than the placement estimate on which the tree was balanced.
The hold mend put no cell on the clock. Through the top's placement stage and
the slice's new views it moved 1,735 of the top's 1,745 flip-flops, by 1.7 um
at the median, and the tree builder made a different tree on them. Top builds
that crossed the two layouts' flows and slice views gave 56.6 to 76.5 ps, so
the figure can move by about 20 ps with any change that moves the top's
placement. Layout C keeps 23.5 ps to the check's limit of 100 ps.

Grants
------

The grants (``gnt_*``) keep the least setup of the top's outputs: +89.3 ps
at SS on layout B by the port check (``gnt_stamp[435]``), where release
1.1's +208.3 ps less the 74 ps of period would give about +134 ps. A grant
launches at the slice's clock pin, runs through the slice's arc, the hold
cells that the top's repair puts in against the port's hold budget, and the
port buffer, and is captured at the budget's reference register.

.. list-table:: Worst grant at SS on the router's extraction (ps), run 31
   :header-rows: 1

   * - Term
     - Release 1.1, ``gnt_stamp[145]``
     - Grade, ``gnt_stamp[77]``
   * - clock at the slice's pin
     - 222.9
     - 230.2
   * - slice arc
     - 330.5
     - 336.8
   * - hold cells
     - 180.0 (five)
     - 209.6 (four)
   * - port buffer
     - 47.3
     - 45.7
   * - reference register's clock, and credit
     - 384.7, +5.7
     - 388.0, +5.3
   * - slack
     - +199.6
     - +87.0

About 35 ps of the shortfall are hold cells. With the band's long nets at
twice the spacing, the global-route estimate clocks the band's registers,
the reference register among them, about 22 ps later at FF than extraction
of the routed top does. The global-route stage repairs the grants' hold
against that late edge and gives their paths 2,296 hold cells, 471 of them
HB3 and HB4, where the same stage without the spacing gives 1,903 and 89.
The routed top then keeps at least 54.2 ps of hold at FF on every grant
on the router's extraction, far over the 20 ps margin. The other 10 ps come from the slices' clock. The
grade slice's insertion delay is 14.1 ps shorter than release 1.1's, so the
top's tree clocks the slices' pins later, while the grant registers behind
the answer gate stay about 200 ps after the pin in both slices.

No setting mends the grants on its own, because the spacing keeps the
top's wire fit (`Settings by stage`_) and one hold margin serves the tree,
global-route and ECO stages. The mend belongs to the global-route stage's
script, which would repair the output ports' hold on routes without the
band rule or leave it to the ECO stage, which repairs on extraction. It was
expected to give back up to the 35 ps, and at least the 21.7 ps that the
stage gains on its own estimate when it runs without the spacing (run 31).

Run 30 made that change with the hold mend (`Hold repair`_): the tree stage
puts in the outputs' hold on placement wires with the change of least setup
cost, and the global-route stage leaves the outputs to the ECO stage, which
mends them on extraction. On layout C the grants keep +231.2 ps at SS
(``gnt_pace[10]``), 23 ps over release 1.1's +208.3 ps, though the period is
74 ps shorter, and at least +20.6 ps of hold at FF (``gnt_stamp[286]``).
