850 MHz grade
=============

The 850 MHz grade is a faster build of release 1.4 for switches whose port
schedulers run at 850 MHz. It implements release 1.4's function, the frozen
RTL with the flag-mask and release 1.4 patches, from synthesis to sign-off at
both levels. Every register, every port cycle and the testbench stay as they
are, and the modules keep their names ``eci_slice`` and ``eci``. Only ``clk``
in function mode changes, from 1.25 to 1.176 ns.

``make GRADE=850`` builds the grade in ``build/850``. The variable selects the
grade's constraint files (``constraints/eci_slice_func_850.sdc`` and
``constraints/eci_func_850.sdc``), its flow settings
(``flow/eci_slice_850.tcl`` and ``flow/eci_850.tcl``, read over the
settings of each level) and its synthesis effort. The grade has its own design
descriptions (``designs/eci_slice_850.json``, ``designs/eci_850.json``), so
the testbench runs at 1.176 ns and prints its figures for 850 MHz, and its own
sign-off configurations (``signoff/eci_slice_850.toml``,
``signoff/eci_850.toml``) on the specification's limits of the grade.
``make signoff`` builds and signs off release 1.4 at 800 MHz
(``GRADE=r14``) and then the grade, and ``make signoff-850`` the grade
alone.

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
     - the SLVT share of the routed slice is 27.6% (run 37), inside the 28%
       limit, so no threshold voltage is barred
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

At the grade's slice power, 66.89 mW from release 1.2's slice sign-off
(66.62 mW in release 1.4's, run 37), release 1.1's grid put the top's drop
at about 2.04% on ``VDD``, over the top's 2% share (design review S3). The M8 straps therefore widen from 1.6 to 1.8 um, and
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

The grade's layouts are release 1.4's, built at both levels from synthesis
in the working build of run 37 (668fee1) with the hold mend of
`Hold repair`_. ``eco/grade_850_def.sha256`` holds their DEF checksums
(slice ``78336a1e...``, top ``20c2de11...``). The slice gave ``SIGNOFF PASS``
on ``signoff/eci_slice_850.toml`` (28 checks) and the top on
``signoff/eci_850.toml`` (29 checks). Every one of the project's own checks
passed but the stage margins: the slice's placement stage reaches 87.0 ps
on ``clk`` against its margin of 90 ps, and ``check-margins-850`` stands in
``signoff/pending``. The grade is therefore not signed off.

.. list-table:: Release 1.4 at 850 MHz, run 37
   :header-rows: 1

   * - Quantity
     - Slice
     - Top
   * - ``clk`` setup at SS, sign-off
     - +63.1 ps
     - +191.0 ps
   * - Hold at FF, sign-off
     - +14.0 ps
     - +15.3 ps
   * - Stage slack after placement, tree, routing, ``clk``
     - +87.0, +63.8, +47.7 ps
     - +187.8, +168.9, +179.8 ps
   * - the same, ``egr_clk``
     - +382.9, +359.2, +362.0 ps
     - +358.9, +332.2, +357.3 ps
   * - Extracted slack of the finish stage, ``clk`` and ``egr_clk``
     - +51.5, +359.8 ps
     - +180.1, +360.8 ps
   * - Stage margins
     - 5 of 6
     - 6 of 6
   * - Wire fit, 1,000 worst endpoints
     - 12.7 ps
     - 23.2 ps
   * - Static drop, ``VDD`` and ``VSS``
     - 0.48%, 0.53%
     - 1.86%, 1.88%
   * - Utilization, SLVT share
     - 52.03%, 27.6%
     - 1.5% SLVT
   * - Power at TT on the bench workload
     - 66.62 mW
     - 535.75 mW, the unit
   * - Flat timing of the unit
     - setup +51.5 ps at SS, hold +6.8 ps at FF
     -
   * - Flat ``clk`` skew
     - 58.8 ps at SS, 54.2 ps at FF
     -

The slice's placement stage misses its margin because synthesis of release
1.4's slice builds the lanes' delay-sample subtract as a ripple of 16 full
adders, and placement repair stops at 87.0 ps by its own area-for-period
trade-off. A tenfold area price for the repair reached 94.8 ps at 32.4%
SLVT, synthesis aimed at 93% of the period 122.3 ps at 52.78% utilization
and 29.2% SLVT, and at 97% it gave 87.3 ps, so none of them was kept
(run 37).

The top's ports, by the project's port check on sign-off's extraction, keep
+215.6 ps on the grants (``gnt_valid[16]``), +190.9 ps on the configuration
input (``cfg_data[0]``) and +221.5 ps on ``rsp_ready`` at SS, and at least
+16.9 ps of hold at FF (``gnt_stamp[193]``).

Flat hold at FF is 6.8 ps. Hold is mended to each level's own margin on
that level's extraction, and flat timing of the whole unit reads some ends
lower (design review P3), so the flat check's target is met with a small
margin inside it. Flat ``clk`` skew depends on the top's clock tree as
the tree stage builds it on each placement: builds of the grade have given
56.6 to 76.5 ps at SS (runs 28 to 34) and 58.8 ps in run 37, against the
check's limit of 100 ps.

Release 1.2 is the grade's layout C of run 30 on release 1.1's function,
rebuilt byte for byte in run 32 and built by ``make signoff`` at commit
6f58fc4. It gave +86.5 and +140.3 ps of setup and +14.4 and +18.1 ps of hold
at sign-off, and met all twelve stage margins, with a flat hold of 3.9 ps and
a flat skew of 76.5 ps. The sections below that name layouts B and C
describe release 1.2.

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
Release 1.4's grade keeps +215.6 ps (`Results`_).
